// APB side of the configuration transfer: four-phase request with a held snapshot.
module itp_config_send (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        core_alive,        // core reset seen in this domain, asserted asynchronously
  input  logic        config_changed,
  input  logic [89:0] config_value,
  input  logic        acknowledge,       // from the core domain, unsynchronized
  output logic        request,
  output logic [89:0] snapshot,
  output logic        pending
);

  // ACKNOWLEDGE SYNCHRONIZER
  logic acknowledge_seen;

  itp_sync u_acknowledge_sync (
    .clk       (clk),
    .clear_n   (1'b1),
    .test_mode (1'b0),
    .d         (acknowledge),
    .q         (acknowledge_seen)
  );

  // TRANSFER CONTROL
  // A transfer stays due through a core reset, and starts only when the core domain is out of reset
  // and the previous four phases have finished.
  logic due;
  logic start;

  assign start = due & core_alive & ~request & ~acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      due <= 1'b1;
      request <= 1'b0;
    end else begin
      due <= (due & ~start) | config_changed | ~core_alive;
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  // SNAPSHOT
  // The snapshot has no reset, so an APB reset that drops the request leaves the data stable
  // while the core may still be capturing it.
  logic snapshot_clk;

  itp_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= config_value;
  end

  assign pending = due | (request & ~acknowledge_seen);

endmodule
