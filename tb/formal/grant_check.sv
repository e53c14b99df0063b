// Second half of the property proof in victim_check.sv: itp_table grants a
// merge to a bank only where that bank's head matches a set register, which
// is the bank job's assumption.

module itp_table_grant_check (
  input logic [3:0] merge_grant,
  input logic [3:0] merge
);

  always_comb grant_has_match: assert ((merge_grant & ~merge) == 4'b0000);

endmodule

bind itp_table itp_table_grant_check u_grant_check (.*);
