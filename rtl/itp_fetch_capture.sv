// Lookup capture next to the west pins, broadcast to every table partition.
module itp_fetch_capture (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [1:0]   fetch_valid,
  input  logic [46:0]  fetch_pc0,
  input  logic [46:0]  fetch_pc1,
  input  logic [511:0] fetch_hist,
  input  logic         fetch_fp_valid,
  input  logic [3:0]   fetch_fp,
  output logic [1:0]   lookup_valid,
  output logic [17:0]  lookup_pc0,
  output logic [17:0]  lookup_pc1,
  output logic [511:0] lookup_hist,
  output logic         lookup_fp_valid,
  output logic [3:0]   lookup_fp
);

  logic capture;

  assign capture = |fetch_valid;

  // LOOKUP VALID
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 2'b00;
    end else begin
      lookup_valid <= fetch_valid;
    end
  end

  // LOOKUP PAYLOAD
  // The partitions read the payload only with a valid bit, so its clock runs only with one.
  logic payload_clk;

  itp_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  logic [46:0] captured_pc0;
  logic [46:0] captured_pc1;

  always_ff @(posedge payload_clk) begin
    captured_pc0 <= fetch_pc0;
    captured_pc1 <= fetch_pc1;
    lookup_hist <= fetch_hist;
    lookup_fp_valid <= fetch_fp_valid;
    lookup_fp <= fetch_fp;
  end

  // PC HASH
  // The PCs are captured whole at the pins and folded behind the registers, because folding ahead of them drew
  // bits from across the pin field into one capture path. Only 18 bits of each cross to the partitions.
  itp_pc_hash u_pc0_hash (
    .pc   (captured_pc0),
    .hash (lookup_pc0)
  );

  itp_pc_hash u_pc1_hash (
    .pc   (captured_pc1),
    .hash (lookup_pc1)
  );

endmodule
