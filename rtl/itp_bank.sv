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
  input  logic        apply_set,
  input  logic [63:0] apply_word,
  output logic        merge,
  output logic        match_set,
  output logic        victim,
  output logic        dirty,
  output logic [6:0]  write_row,
  output logic [63:0] write_data,
  output logic [1:0][63:0] set_data,
  output logic        due,             // blocked for long enough to take the bank unless served now
  output logic        due_write        // and a dirty register will be there to write
);

  localparam int STARVE_CYCLES = 32;

  logic [1:0]       valid_q;
  logic [1:0]       dirty_q;
  logic [1:0][6:0]  row_q;
  logic [1:0][63:0] data_q;
  logic             replace_q;       // set register to refill next
  logic             write_turn_q;    // set register to write back first when both are dirty
  logic [5:0]       blocked_q;       // consecutive cycles of waiting without access

  logic [1:0]       match;
  logic [1:0]       load;
  logic             write_set;
  logic             waiting;
  logic             blocked;

  // MERGE CHECK
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      match[k] = valid_q[k] && row_q[k] == head_row;
      load[k] = apply_valid && apply_set == 1'(k);
    end
  end

  assign merge = head_valid && |match;
  assign match_set = !match[0];
  assign dirty = |dirty_q;

  // The register that an operation is about to land in counts as taken, so a fill never replaces it.
  assign victim = valid_q[0] && (!valid_q[1] || load[0] || (!load[1] && replace_q));

  // WRITE-BACK SELECT
  assign write_set = &dirty_q ? write_turn_q : dirty_q[1];
  assign write_row = row_q[write_set];
  assign write_data = blank ? 64'd0 : data_q[write_set];
  assign set_data = data_q;

  // SET REGISTER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      dirty_q <= '0;
      row_q <= '0;
      replace_q <= 1'b0;
      write_turn_q <= 1'b0;
    end
    else begin
      for (int k = 0; k < 2; k++) begin
        if (fill && victim == 1'(k)) begin
          valid_q[k] <= 1'b1;
          row_q[k] <= head_row;
        end
        if (load[k])
          dirty_q[k] <= 1'b1;
        else if (write_back && write_set == 1'(k))
          dirty_q[k] <= 1'b0;
      end
      if (fill)
        replace_q <= !victim;
      else if (merge_grant)
        replace_q <= !match_set;
      if (write_back)
        write_turn_q <= !write_set;
    end
  end

  // SET REGISTER DATA
  for (genvar k = 0; k < 2; k++) begin : g_set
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
  assert property (@(posedge clk) !checks_armed || rst_n !== 1'b1 || !(&valid_q) || row_q[0] != row_q[1]);
  assert property (@(posedge clk) !checks_armed || rst_n !== 1'b1 || !fill || (!dirty && !write_back));

endmodule
