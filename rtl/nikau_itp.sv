// Nikau-ITP top level: the hub and eight table partitions.
module nikau_itp (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  input  logic [1:0]   fetch_valid,
  input  logic [46:0]  fetch_pc0,
  input  logic [46:0]  fetch_pc1,
  input  logic [511:0] fetch_hist,
  input  logic         fetch_fp_valid,
  input  logic [3:0]   fetch_fp,

  output logic [1:0]   pred_valid,
  output logic [46:0]  pred_target0,
  output logic [46:0]  pred_target1,
  output logic [11:0]  pred_meta0,
  output logic [11:0]  pred_meta1,

  input  logic         retire_valid,
  input  logic [1:0]   retire_taken,
  input  logic [3:0]   retire_fp0,
  input  logic [3:0]   retire_fp1,
  input  logic         retire_ijmp_valid,
  input  logic         retire_ijmp_slot,
  input  logic [46:0]  retire_pc,
  input  logic [46:0]  retire_target,
  input  logic         retire_mispredict,
  input  logic [11:0]  retire_meta,
  output logic         retire_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int UPDQ_DEPTH = 24;

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic apb_reset_n;
  logic core_alive;

  itp_sync #(.RESET(1'b1)) u_core_reset_sync (
    .clk       (core_clk),
    .clear_n   (core_rst_n),
    .test_mode (test_mode),
    .d         (1'b1),
    .q         (core_reset_n)
  );

  itp_sync #(.RESET(1'b1)) u_apb_reset_sync (
    .clk       (apb_clk),
    .clear_n   (apb_rst_n),
    .test_mode (test_mode),
    .d         (1'b1),
    .q         (apb_reset_n)
  );

  // The APB side sees the core reset through a synchronizer of its own, so that it can hold
  // a configuration transfer and clear INIT_DONE while the core domain is in reset.
  itp_sync #(.RESET(1'b1)) u_core_alive_sync (
    .clk       (apb_clk),
    .clear_n   (core_rst_n),
    .test_mode (test_mode),
    .d         (1'b1),
    .q         (core_alive)
  );

  // LOGIC RESET
  // The hub and the partitions reset synchronously from a register of the synchronized reset, which
  // gives the reset tree a full cycle. The retire port is gated by the synchronizer itself, so it
  // stops taking groups as soon as the reset pin is asserted.
  logic logic_reset_n;

  always_ff @(posedge core_clk) begin
    logic_reset_n <= core_reset_n;
  end

  // TABLE INITIALIZATION
  logic [7:0] table_ready;
  logic [7:0] table_ready_seen;
  logic       init_done;

  // The partitions' ready bits are captured with no logic in front, because their wire takes the cycle.
  always_ff @(posedge core_clk) begin
    table_ready_seen <= table_ready;
  end

  always_ff @(posedge core_clk) begin
    if (!logic_reset_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &table_ready_seen;
    end
  end

  // CONFIGURATION
  logic            core_pred_enable;
  logic            core_train_enable;
  logic [7:0][9:0] core_hist_len;
  logic [7:0]      core_table_disable;
  logic            apb_pred_enable;
  logic            apb_train_enable;
  logic [7:0][9:0] apb_hist_len;
  logic [7:0]      apb_table_disable;
  logic            config_changed;
  logic            config_pending;
  logic            config_request;
  logic            config_acknowledge;
  logic [89:0]     config_snapshot;
  logic            init_done_seen;

  itp_sync u_init_done_sync (
    .clk       (apb_clk),
    .clear_n   (1'b1),
    .test_mode (1'b0),
    .d         (init_done),
    .q         (init_done_seen)
  );

  itp_apb_regs u_apb_regs (
    .clk            (apb_clk),
    .reset_n        (apb_reset_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .prdata         (apb_prdata),
    .pslverr        (apb_pslverr),
    .init_done      (init_done_seen & core_alive),
    .config_pending (config_pending),
    .pred_enable    (apb_pred_enable),
    .train_enable   (apb_train_enable),
    .hist_len       (apb_hist_len),
    .table_disable  (apb_table_disable),
    .config_changed (config_changed)
  );

  assign apb_pready = apb_reset_n;

  itp_config_send u_config_send (
    .clk            (apb_clk),
    .reset_n        (apb_reset_n),
    .scan_en        (scan_en),
    .core_alive     (core_alive),
    .config_changed (config_changed),
    .config_value   ({apb_table_disable, apb_hist_len, apb_train_enable, apb_pred_enable}),
    .acknowledge    (config_acknowledge),
    .request        (config_request),
    .snapshot       (config_snapshot),
    .pending        (config_pending)
  );

  itp_config_receive u_config_receive (
    .clk           (core_clk),
    .reset_n       (logic_reset_n),
    .scan_en       (scan_en),
    .request       (config_request),
    .snapshot      (config_snapshot),
    .acknowledge   (config_acknowledge),
    .pred_enable   (core_pred_enable),
    .train_enable  (core_train_enable),
    .hist_len      (core_hist_len),
    .table_disable (core_table_disable)
  );

  // LOOKUP CAPTURE
  logic [1:0]   lookup_valid;
  logic [17:0]  lookup_pc0;
  logic [17:0]  lookup_pc1;
  logic [511:0] lookup_hist;
  logic         lookup_fp_valid;
  logic [3:0]   lookup_fp;

  itp_fetch_capture u_fetch_capture (
    .clk             (core_clk),
    .reset_n         (logic_reset_n),
    .scan_en         (scan_en),
    .fetch_valid     (fetch_valid),
    .fetch_pc0       (fetch_pc0),
    .fetch_pc1       (fetch_pc1),
    .fetch_hist      (fetch_hist),
    .fetch_fp_valid  (fetch_fp_valid),
    .fetch_fp        (fetch_fp),
    .lookup_valid    (lookup_valid),
    .lookup_pc0      (lookup_pc0),
    .lookup_pc1      (lookup_pc1),
    .lookup_hist     (lookup_hist),
    .lookup_fp_valid (lookup_fp_valid),
    .lookup_fp       (lookup_fp)
  );

  // MERGE AND SELECT
  logic [7:0][1:0]   table_hit;
  logic [7:0][1:0]   table_skip;
  logic [7:0][1:0]   table_conf0;
  logic [7:0][1:0]   table_conf1;
  logic [7:0][4:0]   table_region0;
  logic [7:0][4:0]   table_region1;
  logic [7:0][14:0]  table_offset0;
  logic [7:0][14:0]  table_offset1;
  logic [31:0][31:0] region_upper;

  itp_select u_select (
    .clk           (core_clk),
    .reset_n       (logic_reset_n),
    .pred_enable   (core_pred_enable),
    .table_disable (core_table_disable),
    .lookup_valid  (lookup_valid),
    .table_hit     (table_hit),
    .table_skip    (table_skip),
    .table_conf0   (table_conf0),
    .table_conf1   (table_conf1),
    .table_region0 (table_region0),
    .table_region1 (table_region1),
    .table_offset0 (table_offset0),
    .table_offset1 (table_offset1),
    .region_upper  (region_upper),
    .pred_valid    (pred_valid),
    .pred_target0  (pred_target0),
    .pred_target1  (pred_target1),
    .pred_meta0    (pred_meta0),
    .pred_meta1    (pred_meta1)
  );

  // RETIRE AND RETIRE QUEUE
  logic            retire_ready_registered;
  logic [2:0]      queue_count_next;
  logic            enqueue;
  logic [511:0]    enqueue_hist;
  logic [17:0]     enqueue_pc;
  logic [46:0]     enqueue_target;
  logic [7:0][1:0] enqueue_op;
  logic            dequeue;
  logic            head_valid;
  logic [511:0]    head_hist;
  logic [17:0]     head_pc;
  logic [31:0]     head_upper;
  logic [14:0]     head_offset;
  logic [7:0][1:0] head_op;

  itp_retire u_retire (
    .clk               (core_clk),
    .reset_n           (logic_reset_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .retire_valid      (retire_valid),
    .retire_taken      (retire_taken),
    .retire_fp0        (retire_fp0),
    .retire_fp1        (retire_fp1),
    .retire_ijmp_valid (retire_ijmp_valid),
    .retire_ijmp_slot  (retire_ijmp_slot),
    .retire_pc         (retire_pc),
    .retire_target     (retire_target),
    .retire_mispredict (retire_mispredict),
    .retire_meta       (retire_meta),
    .table_disable     (core_table_disable),
    .ready             (retire_ready_registered),
    .port_ready        (retire_ready),
    .queue_count_next  (queue_count_next),
    .enqueue           (enqueue),
    .enqueue_hist      (enqueue_hist),
    .enqueue_pc        (enqueue_pc),
    .enqueue_target    (enqueue_target),
    .enqueue_op        (enqueue_op)
  );

  // The synchronized reset asserts asynchronously, so no group is taken at an edge that resets the hub.
  assign retire_ready = retire_ready_registered & core_reset_n;

  itp_retire_queue u_retire_queue (
    .clk            (core_clk),
    .reset_n        (logic_reset_n),
    .scan_en        (scan_en),
    .enqueue        (enqueue),
    .enqueue_hist   (enqueue_hist),
    .enqueue_pc     (enqueue_pc),
    .enqueue_target (enqueue_target),
    .enqueue_op     (enqueue_op),
    .dequeue        (dequeue),
    .count_next     (queue_count_next),
    .head_valid     (head_valid),
    .head_hist      (head_hist),
    .head_pc        (head_pc),
    .head_upper     (head_upper),
    .head_offset    (head_offset),
    .head_op        (head_op)
  );

  // DISPATCH AND REGION TABLE
  logic [31:0]     region_search;
  logic            region_hit;
  logic [4:0]      region_index;
  logic            region_allocate;
  logic [4:0]      region_allocate_index;
  logic [7:0]      table_credit;
  logic [7:0][1:0] up_op;
  logic [511:0]    up_hist;
  logic [17:0]     up_pc;
  logic [4:0]      up_region;
  logic [14:0]     up_offset;

  itp_region_table u_region_table (
    .clk            (core_clk),
    .reset_n        (logic_reset_n),
    .scan_en        (scan_en),
    .search_upper   (region_search),
    .search_hit     (region_hit),
    .search_index   (region_index),
    .allocate       (region_allocate),
    .allocate_index (region_allocate_index),
    .region_upper   (region_upper)
  );

  itp_dispatch #(.UPDQ_DEPTH(UPDQ_DEPTH)) u_dispatch (
    .clk                   (core_clk),
    .reset_n               (logic_reset_n),
    .scan_en               (scan_en),
    .train_enable          (core_train_enable),
    .head_valid            (head_valid),
    .head_hist             (head_hist),
    .head_pc               (head_pc),
    .head_upper            (head_upper),
    .head_offset           (head_offset),
    .head_op               (head_op),
    .dequeue               (dequeue),
    .region_search         (region_search),
    .region_hit            (region_hit),
    .region_index          (region_index),
    .region_allocate       (region_allocate),
    .region_allocate_index (region_allocate_index),
    .table_credit          (table_credit),
    .up_op                 (up_op),
    .up_hist               (up_hist),
    .up_pc                 (up_pc),
    .up_region             (up_region),
    .up_offset             (up_offset)
  );

  // TABLE PARTITIONS
  // Chain 2t and 2t+1 each run through two chains of partition t, and chain 16 is the APB domain's.
  logic [7:0][3:0] table_scan_in;
  logic [7:0][3:0] table_scan_out;

  for (genvar t = 0; t < 8; t++) begin : g_table
    assign table_scan_in[t][0] = scan_in[2*t];
    assign table_scan_in[t][1] = table_scan_out[t][0];
    assign table_scan_in[t][2] = scan_in[2*t+1];
    assign table_scan_in[t][3] = table_scan_out[t][2];
    assign scan_out[2*t] = table_scan_out[t][1];
    assign scan_out[2*t+1] = table_scan_out[t][3];
  end

  assign scan_out[16] = 1'b0;

  // CHECKS
  no_retire_in_reset: assert property (@(posedge core_clk) !(retire_valid && retire_ready) || (core_reset_n && logic_reset_n));
  no_apb_in_reset: assert property (@(posedge apb_clk) !(apb_psel && apb_penable && apb_pready) || apb_reset_n);

  itp_table u_table0 (
    .core_clk     (core_clk),
    .rst_n        (logic_reset_n),
    .scan_en      (scan_en),
    .scan_in      (table_scan_in[0]),
    .scan_out     (table_scan_out[0]),
    .lk_valid     (lookup_valid),
    .lk_pc0       (lookup_pc0),
    .lk_pc1       (lookup_pc1),
    .lk_hist      (lookup_hist),
    .lk_fp_valid  (lookup_fp_valid),
    .lk_fp        (lookup_fp),
    .up_op        (up_op[0]),
    .up_hist      (up_hist),
    .up_pc        (up_pc),
    .up_region    (up_region),
    .up_offset    (up_offset),
    .cfg_hist_len (core_hist_len[0]),
    .up_credit    (table_credit[0]),
    .rs_hit       (table_hit[0]),
    .rs_skip      (table_skip[0]),
    .rs_conf0     (table_conf0[0]),
    .rs_conf1     (table_conf1[0]),
    .rs_region0   (table_region0[0]),
    .rs_region1   (table_region1[0]),
    .rs_offset0   (table_offset0[0]),
    .rs_offset1   (table_offset1[0]),
    .rs_ready     (table_ready[0])
  );

  itp_table u_table1 (
    .core_clk     (core_clk),
    .rst_n        (logic_reset_n),
    .scan_en      (scan_en),
    .scan_in      (table_scan_in[1]),
    .scan_out     (table_scan_out[1]),
    .lk_valid     (lookup_valid),
    .lk_pc0       (lookup_pc0),
    .lk_pc1       (lookup_pc1),
    .lk_hist      (lookup_hist),
    .lk_fp_valid  (lookup_fp_valid),
    .lk_fp        (lookup_fp),
    .up_op        (up_op[1]),
    .up_hist      (up_hist),
    .up_pc        (up_pc),
    .up_region    (up_region),
    .up_offset    (up_offset),
    .cfg_hist_len (core_hist_len[1]),
    .up_credit    (table_credit[1]),
    .rs_hit       (table_hit[1]),
    .rs_skip      (table_skip[1]),
    .rs_conf0     (table_conf0[1]),
    .rs_conf1     (table_conf1[1]),
    .rs_region0   (table_region0[1]),
    .rs_region1   (table_region1[1]),
    .rs_offset0   (table_offset0[1]),
    .rs_offset1   (table_offset1[1]),
    .rs_ready     (table_ready[1])
  );

  itp_table u_table2 (
    .core_clk     (core_clk),
    .rst_n        (logic_reset_n),
    .scan_en      (scan_en),
    .scan_in      (table_scan_in[2]),
    .scan_out     (table_scan_out[2]),
    .lk_valid     (lookup_valid),
    .lk_pc0       (lookup_pc0),
    .lk_pc1       (lookup_pc1),
    .lk_hist      (lookup_hist),
    .lk_fp_valid  (lookup_fp_valid),
    .lk_fp        (lookup_fp),
    .up_op        (up_op[2]),
    .up_hist      (up_hist),
    .up_pc        (up_pc),
    .up_region    (up_region),
    .up_offset    (up_offset),
    .cfg_hist_len (core_hist_len[2]),
    .up_credit    (table_credit[2]),
    .rs_hit       (table_hit[2]),
    .rs_skip      (table_skip[2]),
    .rs_conf0     (table_conf0[2]),
    .rs_conf1     (table_conf1[2]),
    .rs_region0   (table_region0[2]),
    .rs_region1   (table_region1[2]),
    .rs_offset0   (table_offset0[2]),
    .rs_offset1   (table_offset1[2]),
    .rs_ready     (table_ready[2])
  );

  itp_table u_table3 (
    .core_clk     (core_clk),
    .rst_n        (logic_reset_n),
    .scan_en      (scan_en),
    .scan_in      (table_scan_in[3]),
    .scan_out     (table_scan_out[3]),
    .lk_valid     (lookup_valid),
    .lk_pc0       (lookup_pc0),
    .lk_pc1       (lookup_pc1),
    .lk_hist      (lookup_hist),
    .lk_fp_valid  (lookup_fp_valid),
    .lk_fp        (lookup_fp),
    .up_op        (up_op[3]),
    .up_hist      (up_hist),
    .up_pc        (up_pc),
    .up_region    (up_region),
    .up_offset    (up_offset),
    .cfg_hist_len (core_hist_len[3]),
    .up_credit    (table_credit[3]),
    .rs_hit       (table_hit[3]),
    .rs_skip      (table_skip[3]),
    .rs_conf0     (table_conf0[3]),
    .rs_conf1     (table_conf1[3]),
    .rs_region0   (table_region0[3]),
    .rs_region1   (table_region1[3]),
    .rs_offset0   (table_offset0[3]),
    .rs_offset1   (table_offset1[3]),
    .rs_ready     (table_ready[3])
  );

  itp_table u_table4 (
    .core_clk     (core_clk),
    .rst_n        (logic_reset_n),
    .scan_en      (scan_en),
    .scan_in      (table_scan_in[4]),
    .scan_out     (table_scan_out[4]),
    .lk_valid     (lookup_valid),
    .lk_pc0       (lookup_pc0),
    .lk_pc1       (lookup_pc1),
    .lk_hist      (lookup_hist),
    .lk_fp_valid  (lookup_fp_valid),
    .lk_fp        (lookup_fp),
    .up_op        (up_op[4]),
    .up_hist      (up_hist),
    .up_pc        (up_pc),
    .up_region    (up_region),
    .up_offset    (up_offset),
    .cfg_hist_len (core_hist_len[4]),
    .up_credit    (table_credit[4]),
    .rs_hit       (table_hit[4]),
    .rs_skip      (table_skip[4]),
    .rs_conf0     (table_conf0[4]),
    .rs_conf1     (table_conf1[4]),
    .rs_region0   (table_region0[4]),
    .rs_region1   (table_region1[4]),
    .rs_offset0   (table_offset0[4]),
    .rs_offset1   (table_offset1[4]),
    .rs_ready     (table_ready[4])
  );

  itp_table u_table5 (
    .core_clk     (core_clk),
    .rst_n        (logic_reset_n),
    .scan_en      (scan_en),
    .scan_in      (table_scan_in[5]),
    .scan_out     (table_scan_out[5]),
    .lk_valid     (lookup_valid),
    .lk_pc0       (lookup_pc0),
    .lk_pc1       (lookup_pc1),
    .lk_hist      (lookup_hist),
    .lk_fp_valid  (lookup_fp_valid),
    .lk_fp        (lookup_fp),
    .up_op        (up_op[5]),
    .up_hist      (up_hist),
    .up_pc        (up_pc),
    .up_region    (up_region),
    .up_offset    (up_offset),
    .cfg_hist_len (core_hist_len[5]),
    .up_credit    (table_credit[5]),
    .rs_hit       (table_hit[5]),
    .rs_skip      (table_skip[5]),
    .rs_conf0     (table_conf0[5]),
    .rs_conf1     (table_conf1[5]),
    .rs_region0   (table_region0[5]),
    .rs_region1   (table_region1[5]),
    .rs_offset0   (table_offset0[5]),
    .rs_offset1   (table_offset1[5]),
    .rs_ready     (table_ready[5])
  );

  itp_table u_table6 (
    .core_clk     (core_clk),
    .rst_n        (logic_reset_n),
    .scan_en      (scan_en),
    .scan_in      (table_scan_in[6]),
    .scan_out     (table_scan_out[6]),
    .lk_valid     (lookup_valid),
    .lk_pc0       (lookup_pc0),
    .lk_pc1       (lookup_pc1),
    .lk_hist      (lookup_hist),
    .lk_fp_valid  (lookup_fp_valid),
    .lk_fp        (lookup_fp),
    .up_op        (up_op[6]),
    .up_hist      (up_hist),
    .up_pc        (up_pc),
    .up_region    (up_region),
    .up_offset    (up_offset),
    .cfg_hist_len (core_hist_len[6]),
    .up_credit    (table_credit[6]),
    .rs_hit       (table_hit[6]),
    .rs_skip      (table_skip[6]),
    .rs_conf0     (table_conf0[6]),
    .rs_conf1     (table_conf1[6]),
    .rs_region0   (table_region0[6]),
    .rs_region1   (table_region1[6]),
    .rs_offset0   (table_offset0[6]),
    .rs_offset1   (table_offset1[6]),
    .rs_ready     (table_ready[6])
  );

  itp_table u_table7 (
    .core_clk     (core_clk),
    .rst_n        (logic_reset_n),
    .scan_en      (scan_en),
    .scan_in      (table_scan_in[7]),
    .scan_out     (table_scan_out[7]),
    .lk_valid     (lookup_valid),
    .lk_pc0       (lookup_pc0),
    .lk_pc1       (lookup_pc1),
    .lk_hist      (lookup_hist),
    .lk_fp_valid  (lookup_fp_valid),
    .lk_fp        (lookup_fp),
    .up_op        (up_op[7]),
    .up_hist      (up_hist),
    .up_pc        (up_pc),
    .up_region    (up_region),
    .up_offset    (up_offset),
    .cfg_hist_len (core_hist_len[7]),
    .up_credit    (table_credit[7]),
    .rs_hit       (table_hit[7]),
    .rs_skip      (table_skip[7]),
    .rs_conf0     (table_conf0[7]),
    .rs_conf1     (table_conf1[7]),
    .rs_region0   (table_region0[7]),
    .rs_region1   (table_region1[7]),
    .rs_offset0   (table_offset0[7]),
    .rs_offset1   (table_offset1[7]),
    .rs_ready     (table_ready[7])
  );

endmodule
