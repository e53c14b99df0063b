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

  // SEARCH
  logic [31:0] match;

  always_comb begin
    search_index = 5'd0;
    for (int i = 0; i < 32; i++) begin
      match[i] = region_valid[i] & (region_upper[i] == search_upper);
      if (match[i]) begin
        search_index = search_index | 5'(i);
      end
    end
  end

  assign search_hit = |match;
  assign allocate_index = pointer;

  // ROUND-ROBIN POINTER AND VALID BITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 5'd0;
      region_valid <= 32'd0;
    end else if (allocate) begin
      pointer <= pointer + 5'd1;
      region_valid[pointer] <= 1'b1;
    end
  end

  // UPPER BITS
  // Only valid entries are searched, so the upper bits need no reset.
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic entry_clk;

    itp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (allocate && pointer == 5'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [31:0] upper;

    always_ff @(posedge entry_clk) begin
      upper <= search_upper;
    end

    assign region_upper[i] = upper;
  end

endmodule
