// Region table: 32 upper target parts in flops, searched associatively, replaced round robin.
module itp_region_table (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [31:0]       search_upper,
  output logic              search_hit,
  output logic [4:0]        search_index,
  input  logic              allocate,
  output logic [4:0]        allocate_index,
  output logic [31:0][31:0] region_upper
);

  logic [31:0] region_valid;
  logic [4:0]  pointer;

  // PENDING ALLOCATION
  // An allocation is written, and the pointer moved past it, a cycle after the search that missed,
  // to keep the search off the entries' clock gates and the pointer's adder. Until then the search
  // sees it through the pending register.
  logic        pending_valid;
  logic [4:0]  pending_index;
  logic [31:0] pending_upper;
  logic [31:0] pending_onehot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      pending_index <= allocate_index;
      pending_upper <= search_upper;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pending_onehot[i] = pending_valid && pending_index == 5'(i);
    end
  end

  // SEARCH
  logic [31:0] match;
  logic [4:0]  table_index;
  logic        pending_match;

  always_comb begin
    table_index = 5'd0;
    for (int i = 0; i < 32; i++) begin
      match[i] = region_valid[i] & (region_upper[i] == search_upper);
      if (match[i]) begin
        table_index = table_index | 5'(i);
      end
    end
  end

  // A match in the entry that the pending allocation replaces no longer counts.
  assign pending_match = pending_valid & (pending_upper == search_upper);
  assign search_hit = pending_match | (|(match & ~pending_onehot));
  assign search_index = pending_match ? pending_index : table_index;
  assign allocate_index = pointer + 5'(pending_valid);

  // ROUND-ROBIN POINTER AND VALID BITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 5'd0;
      region_valid <= 32'd0;
    end else begin
      if (pending_valid) begin
        pointer <= pointer + 5'd1;
        region_valid[pending_index] <= 1'b1;
      end
    end
  end

  // UPPER BITS
  // Only valid entries are searched, so the upper bits need no reset.
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic entry_clk;

    itp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (pending_onehot[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [31:0] upper;

    always_ff @(posedge entry_clk) begin
      upper <= pending_upper;
    end

    assign region_upper[i] = upper;
  end

  // CHECKS
  // The checks arm at the first edge in reset, because a random start state need not be reachable.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      checks_armed <= 1'b1;
  end

  single_match: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) (match & (match - 32'd1)) == 32'd0);

endmodule
