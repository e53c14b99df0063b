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

  // PC HASH
  // The PCs are folded before capture, so only 18 bits of each cross to the partitions.
  logic [17:0] pc0_hash;
  logic [17:0] pc1_hash;

  itp_pc_hash u_pc0_hash (
    .pc   (fetch_pc0),
    .hash (pc0_hash)
  );

  itp_pc_hash u_pc1_hash (
    .pc   (fetch_pc1),
    .hash (pc1_hash)
  );

  // LOOKUP PAYLOAD
  // The partitions read the payload only with a valid bit, so its clock runs only with one.
  logic payload_clk;

  itp_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    lookup_pc0 <= pc0_hash;
    lookup_pc1 <= pc1_hash;
    lookup_hist <= fetch_hist;
    lookup_fp_valid <= fetch_fp_valid;
    lookup_fp <= fetch_fp;
  end

endmodule
