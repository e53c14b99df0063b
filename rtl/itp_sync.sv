// Two-flop synchronizer for one bit, in a reset or a data flavour.
module itp_sync #(
  parameter int STAGES = 2,
  parameter bit RESET  = 1'b0  // 1: asynchronously cleared reset synchronizer
) (
  input  logic clk,
  input  logic clear_n,        // reset flavour only
  input  logic test_mode,      // reset flavour only
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  if (RESET) begin : g_reset
    // RESET SYNCHRONIZER
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], d};
      end
    end

    // In scan test the pin drives the reset directly, so the chain flops stay controllable.
    // The pin clears the stages too, so an OR gives the bypass with no path from the pin
    // that test_mode at 0 leaves open, where a mux could be built with a consensus term.
    assign q = stage[STAGES-1] | (test_mode & clear_n);
  end else begin : g_data
    // DATA SYNCHRONIZER
    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];
  end

endmodule
