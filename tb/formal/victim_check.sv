// Property proof of the refill victim's check of an empty set register 2.
//
// The top's mutant run leaves control mutant 103 alive: itp_bank's
// "else if (!valid_q[2]) victim = 2'd2;" with valid_q[2] stuck at 1, so that
// an empty register 2 is chosen only through the least-recently-used order.
// The checker below computes that mutant's victim beside the bank's own and
// asserts that the two agree in every state that reset reaches. The bank job
// proves it for every input sequence in which a merge is granted only to a
// bank whose head matches a set register; the table job proves that
// itp_table grants merges that way (grant_check.sv). Both run in
// scripts/prove_victim.py.

module itp_bank_victim_check (
  input logic       clk,
  input logic       rst_n,
  input logic       merge,
  input logic       merge_grant,
  input logic [2:0] valid_q,
  input logic [2:0] least_used,
  input logic [1:0] victim
);

  // VICTIM WITHOUT THE CHECK OF AN EMPTY REGISTER 2
  logic [1:0] mutant_victim;

  always_comb begin
    if (!valid_q[0])
      mutant_victim = 2'd0;
    else if (!valid_q[1])
      mutant_victim = 2'd1;
    else if (least_used[0])
      mutant_victim = 2'd0;
    else if (least_used[1])
      mutant_victim = 2'd1;
    else
      mutant_victim = 2'd2;
  end

  // The properties hold from the first edge in reset on, because a random
  // start state need not be reachable.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b1;
  end

  // The table grants a merge only where the head matches a set register.
  always_comb grant_needs_match: assume (!merge_grant || merge);

  always_comb begin
    if (armed && rst_n) begin
      victim_equal: assert (mutant_victim == victim);
      // Registers 0 and 1 filled and register 2 empty: the only state in
      // which the two victims could differ.
      two_filled: cover (valid_q == 3'b011);
    end
  end

endmodule

bind itp_bank itp_bank_victim_check u_victim_check (.*);
