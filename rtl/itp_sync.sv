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
    assign q = test_mode ? clear_n : stage[STAGES-1];
  end else begin : g_data
    // DATA SYNCHRONIZER
    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];
  end

endmodule
