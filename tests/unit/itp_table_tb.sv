// Unit test of one itp_table partition against an in-order table model.
`timescale 1ns/1ps
module itp_table_tb #(
  parameter int DEPTH = 16
);

  localparam int POOL = 48;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   lk_valid = '0;
  logic [17:0]  lk_pc0 = '0;
  logic [17:0]  lk_pc1 = '0;
  logic [511:0] lk_hist = '0;
  logic         lk_fp_valid = 1'b0;
  logic [3:0]   lk_fp = '0;
  logic [1:0]   up_op = '0;
  logic [511:0] up_hist = '0;
  logic [17:0]  up_pc = '0;
  logic [4:0]   up_region = '0;
  logic [14:0]  up_offset = '0;
  logic [9:0]   cfg_hist_len = 10'd64;
  logic [3:0]   scan_out;
  logic         up_credit;
  logic [1:0]   rs_hit;
  logic [1:0]   rs_skip;
  logic [1:0]   rs_conf0;
  logic [1:0]   rs_conf1;
  logic [4:0]   rs_region0;
  logic [4:0]   rs_region1;
  logic [14:0]  rs_offset0;
  logic [14:0]  rs_offset1;
  logic         rs_ready;

  always #0.625 core_clk = ~core_clk;

  itp_table #(
    .UPDQ_DEPTH (DEPTH)
  ) dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .lk_valid     (lk_valid),
    .lk_pc0       (lk_pc0),
    .lk_pc1       (lk_pc1),
    .lk_hist      (lk_hist),
    .lk_fp_valid  (lk_fp_valid),
    .lk_fp        (lk_fp),
    .up_op        (up_op),
    .up_hist      (up_hist),
    .up_pc        (up_pc),
    .up_region    (up_region),
    .up_offset    (up_offset),
    .cfg_hist_len (cfg_hist_len),
    .up_credit    (up_credit),
    .rs_hit       (rs_hit),
    .rs_skip      (rs_skip),
    .rs_conf0     (rs_conf0),
    .rs_conf1     (rs_conf1),
    .rs_region0   (rs_region0),
    .rs_region1   (rs_region1),
    .rs_offset0   (rs_offset0),
    .rs_offset1   (rs_offset1),
    .rs_ready     (rs_ready)
  );

  // REFERENCE MODEL
  logic [63:0]  model_set [512];
  logic [511:0] pool_hist [POOL];
  logic [46:0]  pool_pc [POOL];
  int           errors = 0;
  int           credits = DEPTH;
  int           sent = 0;
  int           returned = 0;
  int           cycle = 0;
  int           checked = 0;
  int           checked_hits = 0;
  int           skipped = 0;

  function automatic logic [17:0] pc_hash(input logic [46:0] pc);
    return {pc[26:18] ^ pc[35:27] ^ pc[44:36] ^ {7'd0, pc[46:45]} ^ pc[17:9], {pc[3:0], pc[8:4]} ^ pc[17:9]};
  endfunction

  function automatic logic [17:0] fold_key(input logic [511:0] history, input int length, input logic [46:0] pc);
    logic [512:0] masked;
    logic [8:0]   index;
    logic [7:0]   fold8;
    logic [8:0]   tag;
    logic [17:0]  hash;
    masked = '0;
    for (int i = 0; i < 512; i++) begin
      if (i < length)
        masked[i] = history[i];
    end
    index = '0;
    for (int k = 0; k < 57; k++) begin
      index = index ^ masked[9 * k +: 9];
    end
    fold8 = '0;
    for (int k = 0; k < 64; k++) begin
      fold8 = fold8 ^ masked[8 * k +: 8];
    end
    hash = pc_hash(pc);
    index = index ^ hash[8:0];
    tag = {1'b0, fold8} ^ hash[17:9];
    if (tag == 9'd0)
      tag = 9'd1;
    return {tag, index};
  endfunction

  function automatic logic [63:0] model_update(input logic [63:0] word, input logic [8:0] tag, input bit allocate,
                                               input logic [19:0] target);
    logic [31:0] way [2];
    int          hit;
    int          victim;
    logic [1:0]  conf;
    way[0] = word[31:0];
    way[1] = word[63:32];
    hit = -1;
    if (way[0][31:23] == tag)
      hit = 0;
    else if (way[1][31:23] == tag)
      hit = 1;
    if (hit >= 0) begin
      conf = way[hit][22:21];
      if (way[hit][19:0] == target) begin
        if (conf != 2'd3)
          conf = conf + 2'd1;
        way[hit][20] = 1'b1;
      end
      else if (conf != 2'd0) begin
        conf = conf - 2'd1;
        way[hit][20] = 1'b0;
      end
      else begin
        way[hit][19:0] = target;
        way[hit][20] = 1'b0;
      end
      way[hit][22:21] = conf;
    end
    else if (allocate) begin
      victim = -1;
      if (way[0][31:23] == 9'd0)
        victim = 0;
      else if (way[1][31:23] == 9'd0)
        victim = 1;
      else if (!way[0][20])
        victim = 0;
      else if (!way[1][20])
        victim = 1;
      if (victim >= 0)
        way[victim] = {tag, 2'd0, 1'b0, target};
      else begin
        way[0][20] = 1'b0;
        way[1][20] = 1'b0;
      end
    end
    return {way[1], way[0]};
  endfunction

  // Expected result: hit, conf, region, offset.
  function automatic logic [22:0] model_lookup(input logic [17:0] key);
    logic [63:0] word;
    word = model_set[key[8:0]];
    if (word[31:23] == key[17:9])
      return {1'b1, word[22:21], word[19:0]};
    else if (word[63:55] == key[17:9])
      return {1'b1, word[54:53], word[51:32]};
    return '0;
  endfunction

  // RESULT CHECKS
  // Each lookup is checked three falling edges after it was driven.
  logic [2:0][1:0]       expect_valid = '0;
  logic [2:0][1:0]       expect_exact = '0;
  logic [2:0][1:0]       expect_conflict = '0;
  logic [2:0][1:0][22:0] expect_result = '0;
  logic [2:0]            expect_quiet = '0;
  logic [2:0]            expect_loose = '0;
  bit                    in_init = 1'b0;
  bit                    loose = 1'b0;
  bit                    reset_done = 1'b0;

  task automatic check_results();
    logic [1:0][22:0] seen;
    seen[0] = {rs_hit[0], rs_conf0, rs_region0, rs_offset0};
    seen[1] = {rs_hit[1], rs_conf1, rs_region1, rs_offset1};
    if (reset_done && $isunknown({seen[1], seen[0], rs_skip, rs_ready, up_credit, scan_out})) begin
      $display("ERROR cycle %0d: an output is unknown after reset", cycle);
      errors++;
    end
    for (int i = 0; i < 2; i++) begin
      if (rs_hit[i] && rs_skip[i]) begin
        $display("ERROR cycle %0d: lookup %0d hit and skipped", cycle, i);
        errors++;
      end
      if (!expect_valid[2][i] && (rs_hit[i] || rs_skip[i] || seen[i] != '0)) begin
        $display("ERROR cycle %0d: invalid lookup %0d returned %h skip %b", cycle, i, seen[i], rs_skip[i]);
        errors++;
      end
      if (expect_quiet[2] && (rs_hit[i] || rs_skip[i])) begin
        $display("ERROR cycle %0d: lookup %0d answered during initialization", cycle, i);
        errors++;
      end
      if (expect_valid[2][i] && expect_conflict[2][i] && !expect_quiet[2] && !expect_loose[2] && !rs_skip[i]) begin
        $display("ERROR cycle %0d: bank conflict of lookup 1 not skipped", cycle);
        errors++;
      end
      if (expect_valid[2][i] && expect_exact[2][i]) begin
        checked++;
        checked_hits += int'(rs_hit[i]);
      end
      if (expect_valid[2][i] && rs_skip[i])
        skipped++;
      if (expect_valid[2][i] && expect_exact[2][i] && (rs_skip[i] || seen[i] != expect_result[2][i])) begin
        $display("ERROR cycle %0d: lookup %0d returned %h skip %b, expected %h", cycle, i, seen[i], rs_skip[i],
                 expect_result[2][i]);
        errors++;
      end
    end
  endtask

  // One cycle: outputs are checked and inputs for the next edge are driven at the falling edge.
  task automatic step();
    @(negedge core_clk);
    cycle++;
    if (reset_done && up_credit) begin
      credits++;
      returned++;
    end
    if (reset_done)
      check_results();
    expect_valid[2] = expect_valid[1];
    expect_exact[2] = expect_exact[1];
    expect_conflict[2] = expect_conflict[1];
    expect_result[2] = expect_result[1];
    expect_quiet[2] = expect_quiet[1];
    expect_loose[2] = expect_loose[1];
    expect_valid[1] = expect_valid[0];
    expect_exact[1] = expect_exact[0];
    expect_conflict[1] = expect_conflict[0];
    expect_result[1] = expect_result[0];
    expect_quiet[1] = expect_quiet[0];
    expect_quiet[0] = 1'b0;
    expect_loose[1] = expect_loose[0];
    expect_loose[0] = 1'b0;
    expect_valid[0] = '0;
    expect_exact[0] = '0;
    expect_conflict[0] = '0;
    lk_valid = '0;
    up_op = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  // Drives both lookups for the next edge; exact results are expected only when no update is pending.
  task automatic drive_lookup(input bit valid0, input bit valid1, input logic [511:0] history,
                              input logic [46:0] pc0, input logic [46:0] pc1, input bit fp_valid,
                              input logic [3:0] fp, input bit exact);
    logic [17:0]  key0;
    logic [17:0]  key1;
    logic [511:0] history1;
    history1 = fp_valid ? {history[507:0], fp} : history;
    key0 = fold_key(history, int'(cfg_hist_len), pc0);
    key1 = fold_key(history1, int'(cfg_hist_len), pc1);
    lk_valid = {valid1, valid0};
    lk_hist = history;
    lk_pc0 = pc_hash(pc0);
    lk_pc1 = pc_hash(pc1);
    lk_fp_valid = fp_valid;
    lk_fp = fp;
    expect_valid[0] = {valid1, valid0};
    expect_exact[0][0] = exact;
    expect_exact[0][1] = exact && !(valid0 && key0[1:0] == key1[1:0]);
    expect_conflict[0][1] = valid0 && key0[1:0] == key1[1:0];
    expect_result[0][0] = model_lookup(key0);
    expect_result[0][1] = model_lookup(key1);
    expect_quiet[0] = in_init;
    expect_loose[0] = loose;
  endtask

  // Sends one update when a credit is held and applies it to the model in arrival order.
  task automatic drive_update(input logic [511:0] history, input logic [46:0] pc, input bit allocate,
                              input logic [19:0] target);
    logic [17:0] key;
    while (credits == 0)
      step();
    key = fold_key(history, int'(cfg_hist_len), pc);
    up_op = allocate ? 2'd2 : 2'd1;
    up_hist = history;
    up_pc = pc_hash(pc);
    up_region = target[19:15];
    up_offset = target[14:0];
    credits--;
    sent++;
    model_set[key[8:0]] = model_update(model_set[key[8:0]], key[17:9], allocate, target);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (credits != DEPTH && waited < 4000) begin
      step();
      waited++;
    end
    if (credits != DEPTH) begin
      $display("ERROR cycle %0d: %0d credits missing after draining", cycle, DEPTH - credits);
      errors++;
    end
    idle(8);
  endtask

  task automatic check_pool();
    for (int p = 0; p < POOL; p++) begin
      drive_lookup(1'b1, 1'b0, pool_hist[p], pool_pc[p], '0, 1'b0, '0, 1'b1);
      step();
    end
    idle(4);
  endtask

  function automatic logic [511:0] random_history();
    logic [511:0] history;
    for (int w = 0; w < 16; w++) begin
      history[32 * w +: 32] = $urandom;
    end
    return history;
  endfunction

  function automatic logic [46:0] random_pc();
    return {15'($urandom), 32'($urandom)};
  endfunction

  // TESTS
  int first_ready;
  int skips;
  int start;
  logic [17:0] key;
  logic [17:0] other;
  logic [511:0] history;
  logic [46:0] pc;

  initial begin
    for (int i = 0; i < 512; i++) begin
      model_set[i] = '0;
    end

    // Reset and initialization walk, with lookups that must not answer
    rst_n = 1'b0;
    idle(6);
    rst_n = 1'b1;
    reset_done = 1'b1;
    first_ready = -1;
    for (int c = 0; c < 200 && first_ready < 0; c++) begin
      // The walk takes 128 cycles, so lookups of the first 126 after reset must not answer
      in_init = 1'b1;
      if (c < 126)
        drive_lookup(1'b1, 1'b1, random_history(), random_pc(), random_pc(), 1'b0, '0, 1'b0);
      step();
      if (rs_ready)
        first_ready = c;
    end
    idle(3);
    in_init = 1'b0;
    $display("queue depth %0d, rs_ready after %0d cycles", DEPTH, first_ready);
    if (first_ready < 128 || first_ready > 134) begin
      $display("ERROR: initialization took %0d cycles", first_ready);
      errors++;
    end

    // Allocation and provider updates of one entry
    history = random_history();
    pc = random_pc();
    drive_update(history, pc, 1'b1, 20'h12345);
    drain();
    drive_lookup(1'b1, 1'b0, history, pc, '0, 1'b0, '0, 1'b1);
    step();
    idle(4);
    for (int n = 0; n < 5; n++) begin
      drive_update(history, pc, 1'b0, 20'h12345);
      step();
    end
    drain();
    drive_lookup(1'b0, 1'b1, history, '0, pc, 1'b0, '0, 1'b1);
    step();
    for (int n = 0; n < 4; n++) begin
      drive_update(history, pc, 1'b0, 20'h0abcd);
      step();
    end
    drain();
    drive_lookup(1'b1, 1'b0, history, pc, '0, 1'b0, '0, 1'b1);
    step();
    idle(4);

    // Tag 0 becomes 1: zero history and equal PC fields give a raw tag of 0
    pc = '0;
    pc[26:18] = 9'h0a5;
    pc[35:27] = 9'h0a5;
    pc[8:0] = 9'h013;
    key = fold_key('0, int'(cfg_hist_len), pc);
    if (key[17:9] != 9'd1) begin
      $display("ERROR: the tag-zero case folded to %h", key[17:9]);
      errors++;
    end
    drive_lookup(1'b1, 1'b0, '0, pc, '0, 1'b0, '0, 1'b1);
    step();
    drive_update('0, pc, 1'b1, 20'h00777);
    drain();
    drive_lookup(1'b1, 1'b0, '0, pc, '0, 1'b0, '0, 1'b1);
    step();
    idle(4);

    // Footprint and history length
    history = random_history();
    pc = random_pc();
    drive_update({history[507:0], 4'h9}, pc, 1'b1, 20'h05555);
    drain();
    drive_lookup(1'b1, 1'b1, history, random_pc(), pc, 1'b1, 4'h9, 1'b1);
    step();
    history[300] = !history[300];
    drive_lookup(1'b1, 1'b1, history, random_pc(), pc, 1'b1, 4'h9, 1'b1);
    step();
    drive_lookup(1'b0, 1'b1, history, '0, pc, 1'b0, 4'h9, 1'b1);
    step();
    idle(4);

    // Random updates over a small pool, with random lookups beside them
    for (int phase = 0; phase < 6; phase++) begin
      cfg_hist_len = phase == 3 ? 10'd512 : 10'(8 << (phase % 4));
      idle(4);
      for (int p = 0; p < POOL; p++) begin
        if (p < 8 || phase == 0) begin
          pool_hist[p] = random_history();
          pool_pc[p] = random_pc();
        end
      end
      // Entries 40 to 43 share the bank of entry 32 on other rows, entries 44 to 47 share its set
      for (int p = 40; p < POOL; p++) begin
        pool_pc[p] = pool_pc[32];
        pool_hist[p] = pool_hist[32];
        if (p < 44)
          pool_pc[p][17:9] = pool_pc[p][17:9] ^ 9'((p - 39) << 2);
        else
          pool_pc[p][26:18] = pool_pc[p][26:18] ^ 9'(p - 43);
      end
      for (int n = 0; n < 400; n++) begin
        int p;
        p = $urandom_range(POOL - 1);
        if ($urandom_range(3) != 0)
          drive_update(pool_hist[p], pool_pc[p], $urandom_range(2) != 0, 20'($urandom_range(3)));
        if ($urandom_range(phase % 2 == 0 ? 1 : 7) != 0) begin
          int q;
          q = $urandom_range(POOL - 1);
          drive_lookup($urandom_range(1), $urandom_range(1), pool_hist[q], pool_pc[q],
                       pool_pc[$urandom_range(POOL - 1)], $urandom_range(1), 4'($urandom), 1'b0);
        end
        step();
      end
      drain();
      check_pool();
    end

    // Forced access: lookups hold one bank every cycle while an update waits for it
    cfg_hist_len = 10'd64;
    idle(4);
    history = random_history();
    pc = random_pc();
    key = fold_key(history, 64, pc);
    drive_update(history, pc, 1'b1, 20'h0f0f0);
    step();
    skips = 0;
    start = cycle;
    for (int n = 0; n < 120; n++) begin
      logic [46:0] other_pc;
      other_pc = random_pc();
      other = fold_key(history, 64, other_pc);
      while (other[1:0] != key[1:0]) begin
        other_pc = random_pc();
        other = fold_key(history, 64, other_pc);
      end
      drive_lookup(1'b1, 1'b1, history, other_pc, other_pc, 1'b0, '0, 1'b0);
      step();
      if (rs_skip[0])
        skips++;
    end
    $display("forced skips of lookup 0 in 120 cycles: %0d, credits returned %0d of %0d", skips, returned, sent);
    if (skips < 2 || skips > 4) begin
      $display("ERROR: expected a forced read and a forced write-back, saw %0d forced skips", skips);
      errors++;
    end
    drain();
    drive_lookup(1'b1, 1'b0, history, pc, '0, 1'b0, '0, 1'b1);
    step();
    idle(4);

    // Forced access in two banks at once, three rows in each, under lookups to both banks every cycle
    history = random_history();
    for (int p = 0; p < 8; p++) begin
      pool_hist[p] = history;
      pool_pc[p] = random_pc();
      pool_pc[p][1:0] = '0;
      pool_pc[p][10:9] = '0;
      pool_pc[p][17:11] = 7'(p);
      if (p >= 4)
        pool_pc[p][0] = 1'b1;
    end
    key = fold_key(history, 64, pool_pc[0]);
    other = fold_key(history, 64, pool_pc[4]);
    skips = 0;
    for (int n = 0; n < 400; n++) begin
      logic [46:0] pc0;
      logic [46:0] pc1;
      pc0 = random_pc();
      pc1 = random_pc();
      while (fold_key(history, 64, pc0) % 4 != key % 4)
        pc0 = random_pc();
      while (fold_key(history, 64, pc1) % 4 != other % 4)
        pc1 = random_pc();
      drive_lookup(1'b1, 1'b1, history, pc0, pc1, 1'b0, '0, 1'b0);
      if (n >= 4 && n < 12 && n % 4 != 3)
        drive_update(pool_hist[n - 4], pool_pc[n - 4], 1'b1, 20'(n + 12));
      step();
      skips += int'(rs_skip[0]) + int'(rs_skip[1]);
    end
    $display("two starved banks: %0d forced skips in 400 cycles, credits held %0d", skips, credits);
    if (credits != DEPTH) begin
      $display("ERROR: updates still queued after 400 cycles of starvation");
      errors++;
    end
    drain();
    for (int p = 8; p < POOL; p++) begin
      pool_hist[p] = pool_hist[p % 8];
      pool_pc[p] = pool_pc[p % 8];
    end
    check_pool();

    // Hot set: updates that merge into one held row leave one a cycle
    history = random_history();
    pc = random_pc();
    drive_update(history, pc, 1'b1, 20'h00042);
    drain();
    start = cycle;
    for (int n = 0; n < 64; n++) begin
      drive_update(history, pc, 1'b0, 20'h00042 + 20'(n % 3 == 0));
      step();
    end
    drain();
    $display("hot set: 64 updates drained in %0d cycles", cycle - start);
    if (cycle - start > 64 + DEPTH + 24) begin
      $display("ERROR: hot-set updates drained too slowly");
      errors++;
    end
    drive_lookup(1'b1, 1'b0, history, pc, '0, 1'b0, '0, 1'b1);
    step();
    idle(4);

    // Reset in mid-traffic, then two banks that start waiting in the same cycle when initialization ends
    for (int n = 0; n < 6; n++) begin
      drive_update(pool_hist[n], pool_pc[n], 1'b1, 20'(n));
      step();
    end
    rst_n = 1'b0;
    reset_done = 1'b0;
    idle(4);
    rst_n = 1'b1;
    reset_done = 1'b1;
    credits = DEPTH;
    returned = sent;
    for (int i = 0; i < 512; i++) begin
      model_set[i] = '0;
    end
    idle(2);
    drive_update(pool_hist[0], pool_pc[0], 1'b1, 20'h00300);
    step();
    drive_update(pool_hist[4], pool_pc[4], 1'b1, 20'h00304);
    step();
    skips = 0;
    for (int n = 0; n < 260; n++) begin
      logic [46:0] pc0;
      logic [46:0] pc1;
      pc0 = random_pc();
      pc1 = random_pc();
      while (fold_key(history, 64, pc0) % 4 != key % 4)
        pc0 = random_pc();
      while (fold_key(history, 64, pc1) % 4 != other % 4)
        pc1 = random_pc();
      // Lookups near the end of the walk may or may not answer
      in_init = n < 118;
      loose = n >= 118 && n < 126;
      drive_lookup(1'b1, 1'b1, history, pc0, pc1, 1'b0, '0, 1'b0);
      step();
      skips += int'(rs_skip[0]) + int'(rs_skip[1]);
    end
    in_init = 1'b0;
    $display("after reset: %0d skips, credits held %0d", skips, credits);
    if (credits != DEPTH) begin
      $display("ERROR: updates queued during initialization did not finish");
      errors++;
    end
    drain();
    check_pool();

    $display("updates sent %0d, credits returned %0d", sent, returned);
    $display("lookups checked exactly %0d, of which hits %0d, skips seen %0d", checked, checked_hits, skipped);
    if (sent != returned) begin
      $display("ERROR: credits returned do not match updates sent");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
