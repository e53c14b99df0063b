`timescale 1ns/1ps

module nikau_itp_tb;

  // RECORD LAYOUT
  localparam int LK_WIDTH = 864;
  localparam int RT_WIDTH = 120;
  localparam int CMD_WIDTH = 136;
  localparam int LK_DEPTH = 8192;
  localparam int RT_DEPTH = 16384;
  localparam int CMD_DEPTH = 4096;
  localparam int LATENCY = 6;
  localparam int INIT_CYCLES = 128;
  localparam int ZERO_WINDOW = INIT_CYCLES + LATENCY;
  localparam realtime MIN_RESET_NS = 40.0;
  // The specification does not say how soon pred_* clear after core_rst_n asserts, so a few edges are left unjudged.
  localparam int RESET_SETTLE = 3;
  localparam int STALL_CYCLES = 2000;

  // COMMAND CODES
  localparam int CMD_END = 0;
  localparam int CMD_LOOKUP = 1;
  localparam int CMD_RETIRE = 2;
  localparam int CMD_RETIRE_WAIT = 3;
  localparam int CMD_BG_LOOKUP = 4;
  localparam int CMD_BG_RETIRE = 5;
  localparam int CMD_QUIET = 6;
  localparam int CMD_APB_WRITE = 7;
  localparam int CMD_APB_READ = 8;
  localparam int CMD_APB_JOIN = 9;
  localparam int CMD_CFG = 10;
  localparam int CMD_WAIT_CFG = 11;
  localparam int CMD_CORE_RESET = 12;
  localparam int CMD_APB_RESET = 13;
  localparam int CMD_RATE = 14;
  localparam int CMD_EXPECT_ALT = 15;
  localparam int CMD_WAIT_READY = 16;
  localparam int CMD_RANDOM_WAIT = 17;
  localparam int CMD_BG_APB = 18;
  localparam int CMD_APB_DRIVE = 19;
  localparam int CMD_DELAY = 20;
  localparam int CMD_WAIT_ALT = 21;

  localparam int BG_IDLE = 0;
  localparam int BG_RANDOM = 1;
  localparam int BG_LOOP = 2;

  localparam int MODE_FREE = 0;
  localparam int MODE_EXACT = 1;
  localparam int MODE_EXACT_OR_ALT = 2;

  localparam int APB_ERR = 1;
  localparam int APB_NOWAIT = 2;
  localparam int APB_ALLOW_WAIT = 4;
  localparam int APB_ABORT = 8;

  localparam int FIGURE_NONE = 0;
  localparam int FIGURE_TRAIN = 1;
  localparam int FIGURE_BOUND = 2;

  // A probe that has not predicted by then counts as a missing latency figure.
  localparam int PROBE_LIMIT = 12;

  localparam logic [11:0] ADDR_STATUS = 12'h004;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  realtime core_half = 0.625;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #3.37;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // DUT PORTS
  logic [1:0] fetch_valid = '0;
  logic [46:0] fetch_pc0 = '0;
  logic [46:0] fetch_pc1 = '0;
  logic [511:0] fetch_hist = '0;
  logic fetch_fp_valid = 1'b0;
  logic [3:0] fetch_fp = '0;
  logic [1:0] pred_valid;
  logic [46:0] pred_target0;
  logic [46:0] pred_target1;
  logic [11:0] pred_meta0;
  logic [11:0] pred_meta1;

  logic retire_valid = 1'b0;
  logic retire_ready;
  logic [1:0] retire_taken = '0;
  logic [3:0] retire_fp0 = '0;
  logic [3:0] retire_fp1 = '0;
  logic retire_ijmp_valid = 1'b0;
  logic retire_ijmp_slot = 1'b0;
  logic [46:0] retire_pc = '0;
  logic [46:0] retire_target = '0;
  logic retire_mispredict = 1'b0;
  logic [11:0] retire_meta = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [16:0] scan_out;

  nikau_itp dut (
    .core_clk          (core_clk),
    .apb_clk           (apb_clk),
    .core_rst_n        (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (17'd0),
    .scan_out          (scan_out),
    .fetch_valid       (fetch_valid),
    .fetch_pc0         (fetch_pc0),
    .fetch_pc1         (fetch_pc1),
    .fetch_hist        (fetch_hist),
    .fetch_fp_valid    (fetch_fp_valid),
    .fetch_fp          (fetch_fp),
    .pred_valid        (pred_valid),
    .pred_target0      (pred_target0),
    .pred_target1      (pred_target1),
    .pred_meta0        (pred_meta0),
    .pred_meta1        (pred_meta1),
    .retire_valid      (retire_valid),
    .retire_ready      (retire_ready),
    .retire_taken      (retire_taken),
    .retire_fp0        (retire_fp0),
    .retire_fp1        (retire_fp1),
    .retire_ijmp_valid (retire_ijmp_valid),
    .retire_ijmp_slot  (retire_ijmp_slot),
    .retire_pc         (retire_pc),
    .retire_target     (retire_target),
    .retire_mispredict (retire_mispredict),
    .retire_meta       (retire_meta),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  // CASE FILES
  logic [LK_WIDTH-1:0] lk_mem [0:LK_DEPTH-1];
  logic [RT_WIDTH-1:0] rt_mem [0:RT_DEPTH-1];
  logic [CMD_WIDTH-1:0] cmd_mem [0:CMD_DEPTH-1];
  string test_name = "workload";

  // ERRORS
  int errors = 0;
  bit verbose = 1'b0;
  int exact_checks = 0;
  int alt_matches = 0;
  longint alt_edges [0:7];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors == 20) $display("BENCH FAIL further errors not shown");
  endtask

  // RANDOM SOURCE
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic logic [46:0] random_pc();
    logic [31:0] upper;
    logic [31:0] lower;
    upper = random32();
    lower = random32();
    return {upper[14:0], lower};
  endfunction

  function automatic logic [511:0] random_history();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) value[32*word +: 32] = random32();
    return value;
  endfunction

  // FOLD AND BANK
  function automatic logic [1:0] bank_of(input logic [511:0] history, input logic [46:0] pc,
                                         input logic [9:0] length);
    logic [521:0] masked;
    logic [8:0] index;
    masked = '0;
    masked[511:0] = length >= 10'd512 ? history : history & ((512'd1 << length) - 512'd1);
    index = {pc[3:0], pc[8:4]} ^ pc[17:9];
    for (int k = 0; k < 58; k++) index ^= masked[9*k +: 9];
    return index[1:0];
  endfunction

  function automatic logic [511:0] port1_history(input logic [511:0] history, input logic fp_valid,
                                                 input logic [3:0] fp);
    return fp_valid ? {history[507:0], fp} : history;
  endfunction

  // CONFIGURATION KNOWN TO THE BENCH
  logic cfg_valid = 1'b0;
  logic cfg_pred_en = 1'b1;
  logic [79:0] cfg_lengths = '0;
  logic busy = 1'b0;
  bit settled = 1'b0;

  // LOOKUP DRIVER
  logic [1:0] drive_mode = '0;
  logic drive_probe = 1'b0;
  logic [119:0] drive_expect = '0;
  logic [119:0] drive_alt = '0;
  int lk_next = 0;
  int lk_end = 0;
  bit lk_playing = 1'b0;
  int bg_lookup = BG_IDLE;
  int bg_first = 0;
  int bg_count = 1;
  int bg_index = 0;

  task automatic drive_record(input logic [LK_WIDTH-1:0] record, input bit keep_mode);
    fetch_hist <= record[511:0];
    fetch_pc0 <= record[558:512];
    fetch_pc1 <= record[605:559];
    fetch_valid <= record[607:606];
    fetch_fp_valid <= record[608];
    fetch_fp <= record[612:609];
    drive_probe <= keep_mode ? record[613] : 1'b0;
    drive_mode <= keep_mode ? record[615:614] : 2'(MODE_FREE);
    drive_expect <= record[735:616];
    drive_alt <= record[855:736];
  endtask

  // Inputs change at the falling edge, clear of every rising edge, including those of gated clocks.
  always @(negedge core_clk) begin
    if (lk_playing) begin
      drive_record(lk_mem[lk_next], 1'b1);
      lk_next++;
      if (lk_next >= lk_end) lk_playing = 1'b0;
    end else if (bg_lookup == BG_LOOP) begin
      drive_record(lk_mem[bg_first + bg_index], 1'b1);
      bg_index = (bg_index + 1 >= bg_count) ? 0 : bg_index + 1;
    end else if (bg_lookup == BG_RANDOM) begin
      fetch_valid <= (random32() % 8 == 0) ? 2'(random32() % 4) : 2'b11;
      fetch_pc0 <= random_pc();
      fetch_pc1 <= random_pc();
      fetch_hist <= random_history();
      fetch_fp_valid <= random32() % 2 == 0;
      fetch_fp <= 4'(random32());
      drive_probe <= 1'b0;
      drive_mode <= 2'(MODE_FREE);
    end else begin
      fetch_valid <= 2'b00;
      fetch_pc0 <= random_pc();
      fetch_pc1 <= random_pc();
      fetch_fp_valid <= random32() % 2 == 0;
      drive_probe <= 1'b0;
      drive_mode <= 2'(MODE_FREE);
    end
  end

  // RETIRE DRIVER
  int rt_next = 0;
  int rt_end = 0;
  bit rt_from_file = 1'b0;
  bit bg_retire = 1'b0;
  longint edge_count = 0;
  bit rate_armed = 1'b0;
  int rate_warm = 0;
  int rate_jumps = 0;
  longint rate_start_edge = 0;
  longint rate_last_edge = 0;
  realtime rate_start_time = 0.0;
  realtime rate_last_time = 0.0;
  int rate_window_jumps = 0;
  int low_stretch = 0;
  int low_stretch_max = 0;

  task automatic drive_retire(input logic [RT_WIDTH-1:0] record);
    retire_valid <= 1'b1;
    retire_taken <= record[1:0];
    retire_fp0 <= record[5:2];
    retire_fp1 <= record[9:6];
    retire_ijmp_valid <= record[10];
    retire_ijmp_slot <= record[11];
    retire_pc <= record[58:12];
    retire_target <= record[105:59];
    retire_mispredict <= record[106];
    retire_meta <= record[118:107];
  endtask

  int retire_idle = 0;

  bit taken_last = 1'b0;

  always @(posedge core_clk) begin
    bit taken_now;
    taken_now = retire_valid && retire_ready;
    if (!core_rst_n && retire_ready) fail("retire_ready is 1 at an edge in core reset");
    retire_idle = retire_valid ? 0 : retire_idle + 1;
    if (retire_idle > 100 && settled && core_rst_n && !retire_ready) fail("retire_ready is 0 with the retire queue drained");
    if (taken_now && retire_ijmp_valid) busy = 1'b1;
    taken_last = taken_now;
    if (taken_now && rt_from_file) begin
      if (retire_ijmp_valid) begin
        rate_jumps++;
        if (rate_jumps == rate_warm) begin
          rate_start_edge = edge_count;
          rate_start_time = $realtime;
        end
        if (rate_jumps > rate_warm) begin
          rate_last_edge = edge_count;
          rate_last_time = $realtime;
          rate_window_jumps = rate_jumps - rate_warm;
        end
      end
      rt_next++;
    end
    if (rt_from_file && retire_valid && !retire_ready && core_rst_n) begin
      low_stretch++;
      if (low_stretch > low_stretch_max) low_stretch_max = low_stretch;
      // Updates that wait for each other never take a forced access, so the run ends here.
      if (low_stretch == STALL_CYCLES) begin
        fail($sformatf("retire_ready low for %0d cycles with a group offered", STALL_CYCLES));
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    end else begin
      low_stretch = 0;
    end

  end

  always @(negedge core_clk) begin
    logic [127:0] junk;
    if (rt_next < rt_end) begin
      drive_retire(rt_mem[rt_next]);
      rt_from_file <= 1'b1;
    end else if (bg_retire) begin
      if (taken_last || !retire_valid || rt_from_file) begin
        junk = {random32(), random32(), random32(), random32()};
        drive_retire(junk[RT_WIDTH-1:0]);
        retire_ijmp_valid <= random32() % 4 != 0;
        retire_meta <= 12'(random32()) & 12'hFF7;
      end
      rt_from_file <= 1'b0;
    end else begin
      retire_valid <= 1'b0;
      rt_from_file <= 1'b0;
    end
    taken_last = 1'b0;
  end

  // OUTPUT MONITOR
  typedef struct packed {
    logic [1:0] valid;
    logic [46:0] pc0;
    logic [46:0] pc1;
    logic [511:0] hist;
    logic fp_valid;
    logic [3:0] fp;
    logic [1:0] mode;
    logic probe;
    logic [119:0] expect_word;
    logic [119:0] alt_word;
    logic cfg_valid;
    logic pred_en;
    logic busy;
    logic [79:0] lengths;
  } sample_t;

  sample_t ring [0:15];
  longint reset_low_edge = -1;
  longint reset_high_edge = -1;
  bit core_reset_seen = 1'b0;
  bit probe_pending = 1'b0;
  longint probe_edge = 0;
  int latency_min = 1000;
  int latency_max = -1;
  bit lookups_driven = 1'b0;

  function automatic logic [119:0] outputs_word();
    return {pred_meta1, pred_meta0, pred_target1, pred_target0, pred_valid};
  endfunction

  task automatic check_sample(input sample_t sample);
    logic [119:0] seen;
    logic [7:0] conflicts;
    logic [511:0] history1;
    seen = outputs_word();
    for (int port = 0; port < 2; port++) begin
      logic valid_out;
      logic [46:0] target;
      logic [11:0] meta;
      logic [7:0] skip;
      valid_out = pred_valid[port];
      target = port == 0 ? pred_target0 : pred_target1;
      meta = port == 0 ? pred_meta0 : pred_meta1;
      skip = meta[11:4];
      if (!sample.valid[port] && (valid_out || target != 0 || meta != 0))
        fail($sformatf("lookup %0d invalid but pred_valid %0b target %h meta %h", port, valid_out, target, meta));
      if (valid_out != meta[3])
        fail($sformatf("lookup %0d pred_valid %0b against meta %h", port, valid_out, meta));
      if (!valid_out && (target != 0 || meta[2:0] != 0))
        fail($sformatf("lookup %0d no hit but target %h meta %h", port, target, meta));
      if (valid_out && skip[meta[2:0]])
        fail($sformatf("lookup %0d provider %0d is also skipped (meta %h)", port, meta[2:0], meta));
      if (sample.cfg_valid && !sample.pred_en && (valid_out || target != 0 || meta != 0))
        fail($sformatf("lookup %0d predicts with PRED_EN 0", port));
      if (sample.cfg_valid && sample.pred_en && sample.valid[port]) begin
        conflicts = '0;
        if (port == 1 && sample.valid[0]) begin
          history1 = port1_history(sample.hist, sample.fp_valid, sample.fp);
          for (int table_index = 0; table_index < 8; table_index++)
            conflicts[table_index] =
                bank_of(sample.hist, sample.pc0, sample.lengths[10*table_index +: 10]) ==
                bank_of(history1, sample.pc1, sample.lengths[10*table_index +: 10]);
        end
        if ((conflicts & ~skip) != 0)
          fail($sformatf("lookup 1 bank conflicts %b not flagged in meta %h", conflicts, meta));
        if (!sample.busy && skip != conflicts)
          fail($sformatf("lookup %0d skip bits %b with no update pending, conflicts %b", port, skip, conflicts));
      end
    end
    if (sample.mode == 2'(MODE_EXACT)) begin
      exact_checks++;
      if (seen != sample.expect_word)
        fail($sformatf("prediction %h expected %h (pc0 %h pc1 %h valid %b)", seen, sample.expect_word,
                       sample.pc0, sample.pc1, sample.valid));
    end else if (sample.mode == 2'(MODE_EXACT_OR_ALT)) begin
      exact_checks++;
      if (seen == sample.alt_word && seen != sample.expect_word) begin
        if (alt_matches < 8) alt_edges[alt_matches] = edge_count;
        alt_matches++;
      end
      else if (seen != sample.expect_word)
        fail($sformatf("prediction %h expected %h or %h", seen, sample.expect_word, sample.alt_word));
    end
  endtask

  always @(posedge core_clk) begin
    sample_t now;
    longint since_release;
    bit zero_window;
    edge_count++;

    now.valid = fetch_valid;
    now.pc0 = fetch_pc0;
    now.pc1 = fetch_pc1;
    now.hist = fetch_hist;
    now.fp_valid = fetch_fp_valid;
    now.fp = fetch_fp;
    now.mode = drive_mode;
    now.probe = drive_probe;
    now.expect_word = drive_expect;
    now.alt_word = drive_alt;
    now.cfg_valid = cfg_valid;
    now.pred_en = cfg_pred_en;
    now.busy = busy || bg_retire || rt_next < rt_end;
    now.lengths = cfg_lengths;

    // reset windows
    if (!core_rst_n && (reset_low_edge < 0 || reset_high_edge >= reset_low_edge)) begin
      reset_low_edge = edge_count;
      core_reset_seen = 1'b1;
    end
    if (core_rst_n && reset_low_edge >= 0 && reset_high_edge < reset_low_edge) reset_high_edge = edge_count;
    since_release = edge_count - reset_high_edge;
    zero_window = core_reset_seen && edge_count > reset_low_edge + longint'(RESET_SETTLE) &&
                  (!core_rst_n || reset_high_edge < reset_low_edge || since_release <= longint'(ZERO_WINDOW));
    if (core_reset_seen && (!core_rst_n || reset_high_edge < reset_low_edge || since_release < longint'(INIT_CYCLES)))
      now.mode = 2'(MODE_FREE);
    if (core_reset_seen && (!core_rst_n || reset_high_edge < reset_low_edge || since_release < longint'(INIT_CYCLES))
        && retire_ready)
      fail("retire_ready is 1 before initialization can have ended");
    settled = core_reset_seen && core_rst_n && reset_high_edge > reset_low_edge && since_release > 300;

    ring[int'(edge_count % 16)] = now;

    // outputs of the lookup that the capture registers took six edges ago
    if (zero_window) begin
      if (outputs_word() != '0) fail($sformatf("prediction outputs %h in reset or initialization", outputs_word()));
    end else if (core_reset_seen && edge_count > reset_low_edge + longint'(RESET_SETTLE)) begin
      check_sample(ring[int'((edge_count - LATENCY) % 16)]);
    end

    // latency probe
    if (probe_pending && pred_valid[0] && !zero_window) begin
      int latency;
      latency = int'(edge_count - probe_edge);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      probe_pending = 1'b0;
    end
    if (probe_pending && (zero_window || edge_count - probe_edge > longint'(PROBE_LIMIT))) begin
      fail($sformatf("latency probe at edge %0d never predicted", probe_edge));
      probe_pending = 1'b0;
    end
    if (now.probe) begin
      probe_pending = 1'b1;
      probe_edge = edge_count;
    end
    if (now.valid != 2'b00 && !zero_window) lookups_driven = 1'b1;
  end

  // APB MONITOR
  always @(posedge apb_clk) begin
    if (!apb_rst_n && apb_pready) fail("apb_pready is 1 at an edge in APB reset");
  end

  // APB DRIVER
  bit apb_busy = 1'b0;
  int apb_pending = 0;
  int bg_apb = 0;
  bit bg_apb_active = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, input int flags,
                              output logic [31:0] rdata, output bit slverr, output bit done);
    int waited;
    wait (!apb_busy);
    apb_busy = 1'b1;
    done = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    // inputs change 1 ns after the edge to keep clear of the sampling edge
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : random32();
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = 3'(random32());
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready && apb_rst_n) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        done = 1'b1;
        break;
      end
      if ((flags & APB_ABORT) != 0 && !apb_rst_n) break;
      if ((flags & (APB_ALLOW_WAIT | APB_ABORT)) == 0) begin
        fail($sformatf("APB wait state at address %h", addr));
        break;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("APB transfer at address %h never completes", addr));
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_checked(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strb, input logic [31:0] expect_data,
                             input logic [31:0] mask, input int flags);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_pending++;
    apb_transfer(write, addr, data, strb, flags, rdata, slverr, done);
    if (done && (flags & APB_ABORT) == 0) begin
      if (slverr != ((flags & APB_ERR) != 0))
        fail($sformatf("APB %s at %h: pslverr %0b", write ? "write" : "read", addr, slverr));
      if (!write && ((rdata ^ expect_data) & mask) != 0)
        fail($sformatf("APB read at %h: %h expected %h (mask %h)", addr, rdata, expect_data, mask));
    end
    apb_pending--;
  endtask

  // random APB traffic: reads, and with bit 1 also writes
  always @(posedge apb_clk) begin
    if (bg_apb != 0 && !bg_apb_active) begin
      logic [31:0] rdata;
      bit slverr;
      bit done;
      logic [11:0] addr;
      bit write;
      bg_apb_active = 1'b1;
      addr = (random32() % 3 == 0) ? 12'(random32()) : 12'(12'h040 + 4 * (random32() % 8));
      if (random32() % 5 == 0) addr = 12'(4 * (random32() % 3));
      write = (bg_apb & 2) != 0 && random32() % 2 == 0;
      apb_transfer(write, addr, random32() % 600, 4'(random32()), APB_ABORT, rdata, slverr, done);
      bg_apb_active = 1'b0;
    end
  end

  // SEQUENCER
  realtime core_assert_time = 0.0;
  realtime apb_assert_time = 0.0;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_retire_done(input int limit);
    int waited;
    waited = 0;
    while (rt_next < rt_end && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (rt_next < rt_end) fail($sformatf("retire stream stuck at record %0d of %0d", rt_next, rt_end));
  endtask

  task automatic wait_cfg(input int polls);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int poll;
    for (poll = 0; poll < polls; poll++) begin
      apb_transfer(1'b0, ADDR_STATUS, '0, '0, 0, rdata, slverr, done);
      if (done && !slverr && rdata == 32'h1) break;
    end
    if (poll == polls) fail($sformatf("STATUS never reads INIT_DONE 1 and CFG_PENDING 0 (last %h)", rdata));
    wait_core(16);
  endtask

  task automatic core_reset(input int release_flag, input int offset_ps, input int exact_ps, input int now);
    if (release_flag == 0) begin
      if (now == 0) @(posedge core_clk);
      #((offset_ps < 50 ? 50 : offset_ps) / 1000.0);
      core_rst_n = 1'b0;
      core_assert_time = $realtime;
      // the front end is reset too, so a retire stream in progress is dropped
      rt_end = rt_next;
      #0.05;
      if (retire_ready) fail("retire_ready stays 1 after core_rst_n is asserted");
    end else begin
      if (exact_ps != 0) begin
        if ($realtime < core_assert_time + exact_ps / 1000.0) #(core_assert_time + exact_ps / 1000.0 - $realtime);
      end else begin
        if ($realtime < core_assert_time + MIN_RESET_NS) #(core_assert_time + MIN_RESET_NS - $realtime);
        @(posedge core_clk);
        #((offset_ps < 50 ? 50 : offset_ps) / 1000.0);
      end
      core_rst_n = 1'b1;
    end
  endtask

  task automatic apb_reset(input int release_flag, input int offset_ps, input int exact_ps, input int now);
    if (release_flag == 0) begin
      if (now == 0) @(posedge apb_clk);
      #((offset_ps < 50 ? 50 : offset_ps) / 1000.0);
      apb_rst_n = 1'b0;
      apb_assert_time = $realtime;
      #0.05;
      if (apb_pready) fail("apb_pready stays 1 after apb_rst_n is asserted");
    end else begin
      if (exact_ps != 0) begin
        if ($realtime < apb_assert_time + exact_ps / 1000.0) #(apb_assert_time + exact_ps / 1000.0 - $realtime);
      end else begin
        if ($realtime < apb_assert_time + MIN_RESET_NS) #(apb_assert_time + MIN_RESET_NS - $realtime);
        @(posedge apb_clk);
        #((offset_ps < 50 ? 50 : offset_ps) / 1000.0);
      end
      apb_rst_n = 1'b1;
    end
  endtask

  int rate_min = 0;
  int rate_max = 0;
  int rate_figure = FIGURE_NONE;
  int rate_max_low = 0;

  task automatic finish_rate();
    int rate;
    if (!rate_armed) return;
    rate_armed = 1'b0;
    if (rate_window_jumps == 0 || rate_last_edge <= rate_start_edge) begin
      fail("no steady-state window for the training rate");
      return;
    end
    rate = int'((longint'(rate_window_jumps) * 1000) / (rate_last_edge - rate_start_edge));
    $display("training rate: %0d jumps in %0d cycles, longest retire_ready low %0d cycles",
             rate_window_jumps, rate_last_edge - rate_start_edge, low_stretch_max);
    if (rate_figure == FIGURE_TRAIN) begin
      $display("FIGURE train_updates_per_kcycle %0d", rate);
      $display("FIGURE steady_start_ns %0d", longint'(rate_start_time));
      $display("FIGURE steady_end_ns %0d", longint'(rate_last_time));
    end
    if (rate_figure == FIGURE_BOUND) $display("FIGURE train_bound_updates_per_kcycle %0d", rate);
    if (rate < rate_min) fail($sformatf("training rate %0d below %0d per 1000 cycles", rate, rate_min));
    if (rate_max != 0 && rate > rate_max) fail($sformatf("training rate %0d above %0d per 1000 cycles", rate, rate_max));
    if (rate_max_low != 0 && low_stretch_max > rate_max_low)
      fail($sformatf("retire_ready stayed low for %0d cycles", low_stretch_max));
  endtask

  task automatic run_command(input logic [CMD_WIDTH-1:0] command);
    int op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    op = int'(command[7:0]);
    a = command[39:8];
    b = command[71:40];
    c = command[103:72];
    d = command[135:104];
    if (verbose) $display("%0.3f ns edge %0d: command %0d %h %h %h %h, %0d checked", $realtime, edge_count, op, a, b, c, d, exact_checks);
    case (op)
      CMD_LOOKUP: begin
        @(posedge core_clk);
        #0.1;
        lk_next = int'(a);
        lk_end = int'(a + b);
        lk_playing = 1'b1;
        wait (!lk_playing);
        wait_core(LATENCY + 4);
      end
      CMD_RETIRE: begin
        @(posedge core_clk);
        #0.1;
        rate_jumps = 0;
        rate_window_jumps = 0;
        low_stretch_max = 0;
        rt_next = int'(a);
        rt_end = int'(a + b);
        if (c[0]) begin
          wait_retire_done(200000);
          finish_rate();
        end
      end
      CMD_RETIRE_WAIT: begin
        wait_retire_done(200000);
        finish_rate();
      end
      CMD_BG_LOOKUP: begin
        @(posedge core_clk);
        #0.1;
        bg_lookup = int'(a);
        bg_first = int'(b);
        bg_count = c == 0 ? 1 : int'(c);
        bg_index = 0;
      end
      CMD_BG_RETIRE: bg_retire = a[0];
      CMD_QUIET: begin
        wait_core(int'(a));
        if (b[0]) busy = 1'b0;
      end
      CMD_APB_WRITE, CMD_APB_READ: begin
        if ((d & APB_NOWAIT) != 0) begin
          fork
            apb_checked(op == CMD_APB_WRITE, a[11:0], b, c[3:0], b, c, int'(d));
          join_none
          #0.001;
        end else begin
          apb_checked(op == CMD_APB_WRITE, a[11:0], b, c[3:0], b, c, int'(d));
        end
      end
      CMD_APB_JOIN: wait (apb_pending == 0);
      CMD_CFG: begin
        cfg_valid = d[0];
        cfg_pred_en = d[1];
        cfg_lengths = {c[19:0], b[29:0], a[29:0]};
      end
      CMD_WAIT_CFG: wait_cfg(int'(a));
      CMD_CORE_RESET: core_reset(int'(a), int'(b), int'(c), int'(d));
      CMD_APB_RESET: apb_reset(int'(a), int'(b), int'(c), int'(d));
      CMD_RATE: begin
        rate_armed = 1'b1;
        rate_warm = int'(a);
        rate_min = int'(b);
        // c holds the figure to print in bits 7:0 and a ceiling in bits 31:16
        rate_figure = int'(c[7:0]);
        rate_max = int'(c[31:16]);
        rate_max_low = int'(d);
        rate_start_edge = 0;
        rate_last_edge = 0;
      end
      CMD_EXPECT_ALT: begin
        if (alt_matches < int'(a))
          fail($sformatf("forced update seen in %0d lookups, expected at least %0d", alt_matches, a));
        if (b != 0 && alt_matches > int'(b))
          fail($sformatf("forced update seen in %0d lookups, expected at most %0d", alt_matches, b));
        // c gives the exact spacing of successive forced accesses in one bank
        if (c != 0) begin
          for (int i = 1; i < alt_matches && i < 8; i++) begin
            if (alt_edges[i] - alt_edges[i - 1] != longint'(c))
              fail($sformatf("forced accesses %0d cycles apart, expected %0d", alt_edges[i] - alt_edges[i - 1], c));
          end
        end
        alt_matches = 0;
      end
      CMD_WAIT_READY: begin
        int waited;
        waited = 0;
        while (!(retire_ready && core_rst_n) && waited < int'(a)) begin
          @(posedge core_clk);
          waited++;
        end
        if (!retire_ready) fail("retire_ready never rises after initialization");
      end
      CMD_RANDOM_WAIT: wait_core(int'(random32() % (a == 0 ? 1 : a)));
      CMD_BG_APB: begin
        bg_apb = int'(a);
        if (a == 0) wait (!bg_apb_active);
      end
      CMD_APB_DRIVE: begin
        if (a[0]) wait (!apb_busy);
        @(posedge apb_clk);
        #1;
        if (a[0]) begin
          apb_busy = 1'b1;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = c[0];
          apb_paddr = b[11:0];
          @(posedge apb_clk);
          #1;
          apb_penable = 1'b1;
        end else begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_busy = 1'b0;
        end
      end
      CMD_DELAY: wait_core(int'(a));
      CMD_WAIT_ALT: begin
        int waited;
        waited = 0;
        while (alt_matches < int'(a) && waited < int'(b)) begin
          @(posedge core_clk);
          waited++;
        end
        if (alt_matches < int'(a))
          fail($sformatf("forced update seen in %0d lookups after %0d cycles, waited for %0d", alt_matches, b, a));
      end
      default: fail($sformatf("unknown command %0d", op));
    endcase
  endtask

  initial begin
    int seed;
    int position;
    if ($value$plusargs("test=%s", test_name)) begin end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < 4; i++) void'(random32());
    $readmemh($sformatf("tests/cases/%s_cmd.hex", test_name), cmd_mem);
    $readmemh($sformatf("tests/cases/%s_lk.hex", test_name), lk_mem);
    $readmemh($sformatf("tests/cases/%s_rt.hex", test_name), rt_mem);
    // both resets assert before the first clock edge so that no edge sees an unreset design
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_assert_time = $realtime;
    apb_assert_time = $realtime;
    position = 0;
    while (position < CMD_DEPTH && int'(cmd_mem[position][7:0]) != CMD_END) begin
      run_command(cmd_mem[position]);
      position++;
      if (errors > 50) break;
    end
    wait_core(20);
    if (latency_max >= 0) begin
      $display("FIGURE lookup_latency_cycles %0d", latency_max);
      if (latency_min != LATENCY || latency_max != LATENCY)
        fail($sformatf("lookup latency %0d to %0d cycles", latency_min, latency_max));
    end else if (lookups_driven) begin
      fail("lookups ran but no latency probe predicted");
    end
    $display("%s: %0d commands, %0d lookups checked exactly, %0d edges", test_name, position, exact_checks, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
