// Four-state run of the top from its resets under random traffic, which fails on any unknown control output.
`timescale 1ns/1ps
module nikau_itp_unknown_tb;

  localparam real CORE_HALF_NS = 0.625;
  localparam real APB_HALF_NS = 5.0;
  localparam int RESET_APB_CYCLES = 4;
  localparam int RUN_CORE_CYCLES = 400;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic checking = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(APB_HALF_NS) apb_clk = ~apb_clk;

  // LOOKUP AND RETIRE TRAFFIC
  logic [1:0]   fetch_valid = '0;
  logic [46:0]  fetch_pc0 = '0;
  logic [46:0]  fetch_pc1 = '0;
  logic [511:0] fetch_hist = '0;
  logic         fetch_fp_valid = 1'b0;
  logic [3:0]   fetch_fp = '0;
  logic         retire_valid = 1'b0;
  logic [1:0]   retire_taken = '0;
  logic [3:0]   retire_fp0 = '0;
  logic [3:0]   retire_fp1 = '0;
  logic         retire_ijmp_valid = 1'b0;
  logic         retire_ijmp_slot = 1'b0;
  logic [46:0]  retire_pc = '0;
  logic [46:0]  retire_target = '0;
  logic         retire_mispredict = 1'b0;
  logic [11:0]  retire_meta = '0;

  always @(posedge core_clk) begin
    fetch_valid <= #0.1 2'($urandom);
    fetch_pc0 <= #0.1 {15'($urandom), 32'($urandom)};
    fetch_pc1 <= #0.1 {15'($urandom), 32'($urandom)};
    for (int word = 0; word < 16; word++)
      fetch_hist[32*word +: 32] <= #0.1 $urandom;
    fetch_fp_valid <= #0.1 1'($urandom);
    fetch_fp <= #0.1 4'($urandom);
    retire_valid <= #0.1 1'($urandom);
    retire_taken <= #0.1 2'($urandom);
    retire_fp0 <= #0.1 4'($urandom);
    retire_fp1 <= #0.1 4'($urandom);
    retire_ijmp_valid <= #0.1 1'($urandom);
    retire_ijmp_slot <= #0.1 1'($urandom);
    retire_pc <= #0.1 {15'($urandom), 32'($urandom)};
    retire_target <= #0.1 {15'($urandom), 32'($urandom)};
    retire_mispredict <= #0.1 1'($urandom);
    retire_meta <= #0.1 12'($urandom);
  end

  // APB TRAFFIC
  // Reads and writes go to CTRL, STATUS, the lengths and one unlisted offset, so that pslverr is exercised too.
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= #0.1 1'b1;
    apb_penable <= #0.1 1'b0;
    apb_pwrite <= #0.1 write;
    apb_paddr <= #0.1 address;
    apb_pwdata <= #0.1 data;
    apb_pstrb <= #0.1 4'hf;
    @(posedge apb_clk);
    apb_penable <= #0.1 1'b1;
    @(posedge apb_clk);
    apb_psel <= #0.1 1'b0;
    apb_penable <= #0.1 1'b0;
  endtask

  initial begin
    static logic [11:0] offsets [5] = '{12'h000, 12'h004, 12'h008, 12'h040, 12'h0fc};
    @(posedge checking);
    forever apb_access(1'($urandom), offsets[$urandom_range(4)], $urandom_range(600));
  end

  // DESIGN
  logic [16:0]  scan_out;
  logic [1:0]   pred_valid;
  logic [46:0]  pred_target0;
  logic [46:0]  pred_target1;
  logic [11:0]  pred_meta0;
  logic [11:0]  pred_meta1;
  logic         retire_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  nikau_itp dut (
    .core_clk, .apb_clk, .core_rst_n, .apb_rst_n, .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out,
    .fetch_valid, .fetch_pc0, .fetch_pc1, .fetch_hist, .fetch_fp_valid, .fetch_fp,
    .pred_valid, .pred_target0, .pred_target1, .pred_meta0, .pred_meta1,
    .retire_valid, .retire_taken, .retire_fp0, .retire_fp1, .retire_ijmp_valid, .retire_ijmp_slot,
    .retire_pc, .retire_target, .retire_mispredict, .retire_meta, .retire_ready,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_pstrb, .apb_pprot,
    .apb_prdata, .apb_pready, .apb_pslverr
  );

  // CHECKS
  int core_checks = 0;
  int apb_checks = 0;
  int unknowns = 0;

  task automatic judge(input string name, input logic unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 20) $error("%t: %s is unknown", $realtime, name);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      judge("pred_valid", $isunknown(pred_valid));
      judge("retire_ready", $isunknown(retire_ready));
      for (int t = 0; t < 8; t++) begin
        judge($sformatf("u_table%0d rs_hit", t), $isunknown(dut.table_hit[t]));
        judge($sformatf("u_table%0d rs_skip", t), $isunknown(dut.table_skip[t]));
        judge($sformatf("u_table%0d rs_ready", t), $isunknown(dut.table_ready[t]));
        judge($sformatf("u_table%0d up_credit", t), $isunknown(dut.table_credit[t]));
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      apb_checks++;
      judge("apb_pready", $isunknown(apb_pready));
      judge("apb_pslverr", $isunknown(apb_pslverr));
    end
  end

  // SEQUENCE
  // Both resets are held for their minimum length, then each is asserted alone in mid-traffic.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    #0.1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);

    #0.3;
    core_rst_n = 1'b0;
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);

    #0.3;
    apb_rst_n = 1'b0;
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    #0.1;
    apb_rst_n = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);

    $display("UNKNOWNS %0d in %0d core and %0d APB checks", unknowns, core_checks, apb_checks);
    if (unknowns == 0 && core_checks > 3 * RUN_CORE_CYCLES - 10 && apb_checks > 100)
      $display("UNKNOWN CHECK PASS");
    else
      $error("UNKNOWN CHECK FAIL");
    $finish;
  end

endmodule
