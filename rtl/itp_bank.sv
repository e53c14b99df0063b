// Set registers and starvation count of one table bank.
module itp_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        counting,        // initialization has finished
  input  logic        blank,           // initialization writes zeros
  input  logic        head_valid,
  input  logic [6:0]  head_row,
  input  logic        fill,            // the head reads its set this cycle
  input  logic        merge_grant,     // the head merges into a set register this cycle
  input  logic        write_back,      // a dirty set register is written this cycle
  input  logic        apply_valid,     // an operation lands in this bank at the edge
  input  logic [1:0]  apply_set,
  input  logic [63:0] apply_word,
  output logic        merge,
  output logic [1:0]  match_set,
  output logic [1:0]  victim,
  output logic        dirty,
  output logic [6:0]  write_row,
  output logic [63:0] write_data,
  output logic [2:0][63:0] set_data,
  output logic        due,             // blocked for long enough to take the bank unless served now
  output logic        due_write        // and a dirty register will be there to write
);

  localparam int STARVE_CYCLES = 32;

  logic [2:0]       valid_q;
  logic [2:0]       dirty_q;
  logic [2:0][6:0]  row_q;
  logic [2:0][63:0] data_q;
  logic [2:0]       older_q;         // 0 before 1, 0 before 2, 1 before 2 in use order
  logic [1:0]       write_last_q;    // set register that wrote back last
  logic [5:0]       blocked_q;       // consecutive cycles of waiting without access

  logic [2:0]       match;
  logic [2:0]       load;
  logic [2:0]       least_used;
  logic [2:0]       write_pick;
  logic [1:0]       write_set;
  logic [1:0]       use_set;
  logic             used;
  logic             waiting;
  logic             blocked;

  // MERGE CHECK
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      match[k] = valid_q[k] && row_q[k] == head_row;
      load[k] = apply_valid && apply_set == 2'(k);
    end
  end

  assign merge = head_valid && |match;
  assign match_set = match[0] ? 2'd0 : (match[1] ? 2'd1 : 2'd2);
  assign dirty = |dirty_q;

  // REFILL VICTIM
  // A read issues only with every register of the bank clean and takes the register used least
  // recently. The register that an operation lands in was used in the cycle before, so it is never
  // the oldest.
  assign least_used[0] = older_q[0] && older_q[1];
  assign least_used[1] = !older_q[0] && older_q[2];
  assign least_used[2] = !older_q[1] && !older_q[2];

  always_comb begin
    if (!valid_q[0])
      victim = 2'd0;
    else if (!valid_q[1])
      victim = 2'd1;
    else if (!valid_q[2])
      victim = 2'd2;
    else if (least_used[0])
      victim = 2'd0;
    else if (least_used[1])
      victim = 2'd1;
    else
      victim = 2'd2;
  end

  // WRITE-BACK SELECT
  // Dirty registers write back in turn, starting after the one that wrote last.
  always_comb begin
    case (write_last_q)
      2'd0: write_pick = {dirty_q[0], dirty_q[2], dirty_q[1]};
      2'd1: write_pick = {dirty_q[1], dirty_q[0], dirty_q[2]};
      default: write_pick = {dirty_q[2], dirty_q[1], dirty_q[0]};
    endcase
    if (write_pick[0])
      write_set = write_last_q == 2'd2 ? 2'd0 : write_last_q + 2'd1;
    else if (write_pick[1])
      write_set = write_last_q == 2'd0 ? 2'd2 : write_last_q - 2'd1;
    else
      write_set = write_last_q;
  end

  assign write_row = row_q[write_set];
  assign write_data = blank ? 64'd0 : data_q[write_set];
  assign set_data = data_q;

  // USE ORDER
  assign used = fill || merge_grant;
  assign use_set = fill ? victim : match_set;

  // SET REGISTER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      dirty_q <= '0;
      row_q <= '0;
      older_q <= 3'b111;
      write_last_q <= 2'd2;
    end
    else begin
      for (int k = 0; k < 3; k++) begin
        if (fill && victim == 2'(k)) begin
          valid_q[k] <= 1'b1;
          row_q[k] <= head_row;
        end
        if (load[k])
          dirty_q[k] <= 1'b1;
        else if (write_back && write_set == 2'(k))
          dirty_q[k] <= 1'b0;
      end
      if (used) begin
        case (use_set)
          2'd0: older_q <= {older_q[2], 2'b00};
          2'd1: older_q <= {1'b0, older_q[1], 1'b1};
          default: older_q <= {2'b11, older_q[0]};
        endcase
      end
      if (write_back)
        write_last_q <= write_set;
    end
  end

  // SET REGISTER DATA
  for (genvar k = 0; k < 3; k++) begin : g_set
    logic set_clk;

    itp_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[k]),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    logic [63:0] word;

    always_ff @(posedge set_clk) begin
      word <= apply_word;
    end

    assign data_q[k] = word;
  end

  // STARVATION COUNT
  assign waiting = (head_valid && !merge) || dirty;
  assign blocked = counting && waiting && !fill && !write_back;
  assign due = counting && waiting && blocked_q >= 6'(STARVE_CYCLES - 1);
  assign due_write = due && (dirty || apply_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      blocked_q <= '0;
    else if (blocked)
      blocked_q <= blocked_q + 6'd1;
    else
      blocked_q <= '0;
  end

  // CHECKS
  // The checks arm at the first edge in reset, because a random start state need not be reachable.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // A bank due for a read can be held off two cycles by each lower bank due for one.
  assert property (@(posedge clk) !checks_armed || rst_n !== 1'b1 || blocked_q <= 6'(STARVE_CYCLES + 6));
  assert property (@(posedge clk) !checks_armed || rst_n !== 1'b1 || !(valid_q[0] && valid_q[1]) || row_q[0] != row_q[1]);
  assert property (@(posedge clk) !checks_armed || rst_n !== 1'b1 || !(valid_q[0] && valid_q[2]) || row_q[0] != row_q[2]);
  assert property (@(posedge clk) !checks_armed || rst_n !== 1'b1 || !(valid_q[1] && valid_q[2]) || row_q[1] != row_q[2]);
  assert property (@(posedge clk) !checks_armed || rst_n !== 1'b1 || !fill || (!dirty && !write_back));

endmodule
