// Core side of the configuration transfer: the configuration in use by the hub and the tables.
module itp_config_receive (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            request,        // from the APB domain, unsynchronized
  input  logic [89:0]     snapshot,       // held stable while the request is high
  output logic            acknowledge,
  output logic            pred_enable,
  output logic            train_enable,
  output logic [7:0][9:0] hist_len,
  output logic [7:0]      table_disable
);

  localparam logic [7:0][9:0] RESET_LENGTH = {10'd512, 10'd320, 10'd192, 10'd128, 10'd64, 10'd32, 10'd16, 10'd8};

  // REQUEST SYNCHRONIZER
  logic request_seen;

  itp_sync u_request_sync (
    .clk       (clk),
    .clear_n   (1'b1),
    .test_mode (1'b0),
    .d         (request),
    .q         (request_seen)
  );

  // HANDSHAKE
  logic capture;

  assign capture = request_seen & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // CONFIGURATION IN USE
  logic config_clk;

  itp_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (capture | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      pred_enable <= 1'b1;
      train_enable <= 1'b1;
      hist_len <= RESET_LENGTH;
      table_disable <= 8'd0;
    end else begin
      pred_enable <= snapshot[0];
      train_enable <= snapshot[1];
      hist_len <= snapshot[81:2];
      table_disable <= snapshot[89:82];
    end
  end

endmodule
