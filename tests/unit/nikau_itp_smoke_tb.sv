// Short top-level smoke test of the hub: registers, training to a prediction, latency, rate and resets.
`timescale 1ns/1ps

module nikau_itp_smoke_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.625 core_clk = ~core_clk;
  always #5.0 apb_clk = ~apb_clk;

  // DUT PORTS
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic [1:0]   fetch_valid;
  logic [46:0]  fetch_pc0;
  logic [46:0]  fetch_pc1;
  logic [511:0] fetch_hist;
  logic         fetch_fp_valid;
  logic [3:0]   fetch_fp;
  logic [1:0]   pred_valid;
  logic [46:0]  pred_target0;
  logic [46:0]  pred_target1;
  logic [11:0]  pred_meta0;
  logic [11:0]  pred_meta1;
  logic         retire_valid;
  logic [1:0]   retire_taken;
  logic [3:0]   retire_fp0;
  logic [3:0]   retire_fp1;
  logic         retire_ijmp_valid;
  logic         retire_ijmp_slot;
  logic [46:0]  retire_pc;
  logic [46:0]  retire_target;
  logic         retire_mispredict;
  logic [11:0]  retire_meta;
  logic         retire_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  nikau_itp dut (.*);

  // BOOKKEEPING
  int errors = 0;
  int handshakes = 0;

  task automatic fail(input string text);
    errors++;
    $display("SMOKE FAIL %0t %s", $time, text);
  endtask

  // Inputs change only at falling edges, so a handshake seen there completes at the next rising edge.
  always @(negedge core_clk) begin
    if (retire_valid && retire_ready) begin
      handshakes++;
    end
  end

  // No ready may be high while its domain's reset pin is asserted.
  always @(core_rst_n or retire_ready) begin
    #0.01;
    if (retire_ready && !core_rst_n) begin
      fail("retire_ready high while the core reset is asserted");
    end
  end

  always @(apb_rst_n or apb_pready) begin
    #0.01;
    if (apb_pready && !apb_rst_n) begin
      fail("apb_pready high while the APB reset is asserted");
    end
  end

  // Control outputs must be known once both resets have acted.
  logic outputs_checked = 1'b0;

  always @(negedge core_clk) begin
    if (outputs_checked && ($isunknown(pred_valid) || $isunknown(retire_ready) || $isunknown(apb_pready) || $isunknown(apb_pslverr))) begin
      fail("control output unknown");
    end
  end

  // APB MASTER
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'd0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    #1.0;
    while (!apb_pready) begin
      @(posedge apb_clk);
      #1.0;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error);
    apb_access(1'b0, address, 32'd0, 4'd0, read_data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, strobe, unused, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic error_value);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (data !== value || error !== error_value) begin
      fail($sformatf("read 0x%03h gave 0x%08h error %0b, expected 0x%08h error %0b", address, data, error, value, error_value));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic error_value);
    logic error;
    apb_write(address, data, strobe, error);
    if (error !== error_value) begin
      fail($sformatf("write 0x%03h error %0b, expected %0b", address, error, error_value));
    end
  endtask

  task automatic wait_ready_status();
    logic [31:0] data;
    logic        error;
    int          polls;
    polls = 0;
    do begin
      apb_read(12'h004, data, error);
      polls++;
    end while (data[1:0] !== 2'b01 && polls < 400);
    if (data[1:0] !== 2'b01) begin
      fail($sformatf("STATUS stuck at 0x%08h", data));
    end
  endtask

  // RETIRE DRIVER
  logic [511:0] retired_history = '0;

  task automatic retire_group(input logic [1:0] taken, input logic [3:0] fp0, input logic [3:0] fp1,
                              input logic jump, input logic slot, input logic [46:0] pc,
                              input logic [46:0] target, input logic mispredict, input logic [11:0] meta);
    logic accepted;
    @(negedge core_clk);
    retire_valid = 1'b1;
    retire_taken = taken;
    retire_fp0 = fp0;
    retire_fp1 = fp1;
    retire_ijmp_valid = jump;
    retire_ijmp_slot = slot;
    retire_pc = pc;
    retire_target = target;
    retire_mispredict = mispredict;
    retire_meta = meta;
    accepted = retire_ready;
    while (!accepted) begin
      @(negedge core_clk);
      accepted = retire_ready;
    end
    @(posedge core_clk);
    #0.1;
    retire_valid = 1'b0;
    if (taken[0]) begin
      retired_history = {retired_history[507:0], fp0};
    end
    if (taken[1]) begin
      retired_history = {retired_history[507:0], fp1};
    end
  endtask

  // LOOKUP WITH LATENCY CHECK
  task automatic lookup(input int port, input logic [511:0] history, input logic fp_valid, input logic [3:0] fp,
                        input logic [46:0] pc, output logic hit, output logic [46:0] target,
                        output logic [11:0] meta, output int latency);
    // The request is launched at the rising edge before it is driven, like a register in fetch.
    @(posedge core_clk);
    @(negedge core_clk);
    fetch_valid = 2'(1 << port);
    fetch_hist = history;
    fetch_fp_valid = fp_valid;
    fetch_fp = fp;
    fetch_pc0 = pc;
    fetch_pc1 = pc;
    latency = 0;
    hit = 1'b0;
    target = '0;
    meta = '0;
    @(posedge core_clk);
    @(negedge core_clk);
    fetch_valid = 2'b00;
    for (int cycle = 1; cycle <= 10; cycle++) begin
      if (pred_valid[port] || (port == 0 ? pred_meta0 : pred_meta1) != 12'd0) begin
        hit = pred_valid[port];
        target = port == 0 ? pred_target0 : pred_target1;
        meta = port == 0 ? pred_meta0 : pred_meta1;
        latency = cycle;
        break;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic expect_prediction(input int port, input logic [511:0] history, input logic fp_valid,
                                   input logic [3:0] fp, input logic [46:0] pc, input logic [46:0] target,
                                   input logic [11:0] meta);
    logic        hit;
    logic [46:0] got_target;
    logic [11:0] got_meta;
    int          latency;
    lookup(port, history, fp_valid, fp, pc, hit, got_target, got_meta, latency);
    if (!hit || got_target !== target || got_meta !== meta || latency != 6) begin
      fail($sformatf("port %0d pc 0x%0h: hit %0b target 0x%0h meta 0x%03h latency %0d, expected 0x%0h meta 0x%03h latency 6",
                     port, pc, hit, got_target, got_meta, latency, target, meta));
    end else begin
      $display("SMOKE lookup port %0d target 0x%0h meta 0x%03h latency %0d", port, got_target, got_meta, latency);
    end
  endtask

  task automatic expect_no_prediction(input int port, input logic [511:0] history, input logic [46:0] pc);
    logic        hit;
    logic [46:0] got_target;
    logic [11:0] got_meta;
    int          latency;
    lookup(port, history, 1'b0, 4'd0, pc, hit, got_target, got_meta, latency);
    if (hit || got_meta !== 12'd0) begin
      fail($sformatf("port %0d pc 0x%0h predicted 0x%0h meta 0x%03h", port, pc, got_target, got_meta));
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // THROUGHPUT RUN
  // Random lookups on both ports every cycle and a jump offered every cycle, all mispredicted.
  task automatic rate_run(input int cycles, input logic spread, output int rate);
    int start;
    bit running;
    start = handshakes;
    running = 1'b1;
    fork
      begin
        repeat (cycles) begin
          @(negedge core_clk);
          fetch_valid = 2'b11;
          fetch_hist = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                         $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          fetch_pc0 = {$urandom, $urandom};
          fetch_pc1 = {$urandom, $urandom};
          fetch_fp_valid = 1'($urandom);
          fetch_fp = 4'($urandom);
        end
        running = 1'b0;
        @(negedge core_clk);
        fetch_valid = 2'b00;
      end
      begin
        int jump;
        jump = 0;
        while (running) begin
          logic [2:0] provider;
          logic [46:0] target;
          provider = 3'($urandom_range(0, 6));
          target = {(jump % 8 == 0) ? 32'($urandom) : 32'h0000_1234, 15'($urandom)};
          retire_group(2'b01, 4'($urandom), 4'd0, 1'b1, 1'b0, {$urandom, $urandom}, target, 1'b1,
                       spread ? {8'd0, 1'b1, provider} : 12'd0);
          jump++;
        end
      end
    join
    rate = (handshakes - start) * 1000 / cycles;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic        error;
    int          rate;
    logic        hit;
    logic        held_hit;
    logic [46:0] target;
    logic [46:0] held_target;
    logic [11:0] meta;
    logic [11:0] held_meta;
    int          latency;

    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fetch_valid = '0;
    fetch_pc0 = '0;
    fetch_pc1 = '0;
    fetch_hist = '0;
    fetch_fp_valid = 1'b0;
    fetch_fp = '0;
    retire_valid = 1'b0;
    retire_taken = '0;
    retire_fp0 = '0;
    retire_fp1 = '0;
    retire_ijmp_valid = 1'b0;
    retire_ijmp_slot = 1'b0;
    retire_pc = '0;
    retire_target = '0;
    retire_mispredict = 1'b0;
    retire_meta = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;

    // Reset, initialization and configuration
    #45.3;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    outputs_checked = 1'b1;
    if (retire_ready !== 1'b0) begin
      fail("retire_ready before initialization");
    end
    wait_ready_status();
    settle(4);
    if (retire_ready !== 1'b1) begin
      fail("retire_ready low after initialization");
    end

    // Registers
    expect_read(12'h008, 32'h4954_0100, 1'b0);
    expect_read(12'h000, 32'h0000_0003, 1'b0);
    expect_read(12'h040, 32'd8, 1'b0);
    expect_read(12'h05c, 32'd512, 1'b0);
    expect_read(12'h00c, 32'd0, 1'b1);
    expect_write(12'h008, 32'd0, 4'hf, 1'b1);
    expect_write(12'h004, 32'd0, 4'hf, 1'b1);
    expect_write(12'h040, 32'd513, 4'hf, 1'b1);
    expect_read(12'h040, 32'd8, 1'b0);
    expect_write(12'h040, 32'h0000_0314, 4'h1, 1'b0);
    expect_read(12'h004, 32'h0000_0003, 1'b0);
    expect_read(12'h040, 32'd20, 1'b0);
    wait_ready_status();
    if (dut.core_hist_len[0] !== 10'd20) begin
      fail("core length of table 0 not updated");
    end

    // Allocation from a mispredict with no provider, then a hit on lookup 0
    retire_group(2'b01, 4'h3, 4'h0, 1'b1, 1'b0, 47'h0123_4567_89ab, 47'h5555_0000_1357, 1'b1, 12'd0);
    settle(20);
    expect_prediction(0, 512'd0, 1'b0, 4'd0, 47'h0123_4567_89ab, 47'h5555_0000_1357, {8'd0, 1'b1, 3'd0});

    // Slot 1 jump paired with the history after the slot 0 footprint, seen by lookup 1 with its footprint
    retire_group(2'b11, 4'h5, 4'h7, 1'b1, 1'b1, 47'h0042_0042_0042, 47'h2222_3333_4444, 1'b1, 12'd0);
    settle(20);
    expect_prediction(1, 512'h3, 1'b1, 4'h5, 47'h0042_0042_0042, 47'h2222_3333_4444, {8'd0, 1'b1, 3'd0});
    if (retired_history !== dut.u_retire.history) begin
      fail("retired history differs from the reference");
    end

    // Weak provider: table 0 holds a target at confidence 1, a mispredict lowers it and allocates in
    // table 1 at confidence 0, so table 0 as alternate still gives the target. Groups without taken
    // footprints keep the retired history, so every jump below pairs with the same one.
    retire_group(2'b00, 4'h0, 4'h0, 1'b1, 1'b0, 47'h0777_0000_0100, 47'h6666_0000_0aaa, 1'b1, 12'd0);
    settle(20);
    expect_prediction(0, 512'h357, 1'b0, 4'd0, 47'h0777_0000_0100, 47'h6666_0000_0aaa, {8'd0, 1'b1, 3'd0});
    retire_group(2'b00, 4'h0, 4'h0, 1'b1, 1'b0, 47'h0777_0000_0100, 47'h6666_0000_0aaa, 1'b0, {8'd0, 1'b1, 3'd0});
    retire_group(2'b00, 4'h0, 4'h0, 1'b1, 1'b0, 47'h0777_0000_0100, 47'h6666_0000_0bbb, 1'b1, {8'd0, 1'b1, 3'd0});
    settle(20);
    expect_prediction(0, 512'h357, 1'b0, 4'd0, 47'h0777_0000_0100, 47'h6666_0000_0aaa, {8'd0, 1'b1, 3'd1});

    // A correct provider update raises table 1 above weak
    retire_group(2'b00, 4'h0, 4'h0, 1'b1, 1'b0, 47'h0777_0000_0100, 47'h6666_0000_0bbb, 1'b0, {8'd0, 1'b1, 3'd1});
    settle(20);
    expect_prediction(0, 512'h357, 1'b0, 4'd0, 47'h0777_0000_0100, 47'h6666_0000_0bbb, {8'd0, 1'b1, 3'd1});

    // Prediction disabled
    expect_write(12'h000, 32'h0000_0002, 4'h1, 1'b0);
    wait_ready_status();
    expect_no_prediction(0, 512'h357, 47'h0777_0000_0100);
    expect_write(12'h000, 32'h0000_0003, 4'h1, 1'b0);
    wait_ready_status();

    // Training rate
    rate_run(1000, 1'b0, rate);
    $display("SMOKE rate with every allocation in table 0: %0d jumps per kcycle", rate);
    settle(100);
    rate_run(1000, 1'b1, rate);
    $display("SMOKE rate with providers spread over the tables: %0d jumps per kcycle", rate);
    if (rate < 500) begin
      fail("training rate below 500 per kcycle");
    end
    settle(100);

    // APB reset alone in mid-traffic, with a read held across its end
    lookup(0, 512'h357, 1'b0, 4'd0, 47'h0777_0000_0100, held_hit, held_target, held_meta, latency);
    fork
      begin
        rate_run(300, 1'b1, rate);
      end
      begin
        #13.1;
        apb_rst_n = 1'b0;
        #0.1;
        if (apb_pready !== 1'b0) begin
          fail("apb_pready high in APB reset");
        end
        #40.0;
        apb_rst_n = 1'b1;
        expect_read(12'h008, 32'h4954_0100, 1'b0);
        expect_read(12'h040, 32'd8, 1'b0);
      end
    join
    wait_ready_status();
    if (dut.core_hist_len[0] !== 10'd8) begin
      fail("core length of table 0 not back to its reset value");
    end
    settle(50);

    // Table contents survive an APB reset, though the region may have been replaced meanwhile
    lookup(0, 512'h357, 1'b0, 4'd0, 47'h0777_0000_0100, hit, target, meta, latency);
    if (!held_hit || !hit || target[14:0] !== held_target[14:0] || meta !== held_meta) begin
      fail("trained entry lost over the APB reset");
    end

    // Core reset alone in mid-traffic
    expect_write(12'h044, 32'd40, 4'hf, 1'b0);
    wait_ready_status();
    fork
      begin
        rate_run(300, 1'b1, rate);
      end
      begin
        #37.3;
        core_rst_n = 1'b0;
        #0.05;
        if (retire_ready !== 1'b0) begin
          fail("retire_ready high in core reset");
        end
        expect_read(12'h004, 32'h0000_0002, 1'b0);
        #40.0;
        core_rst_n = 1'b1;
      end
    join
    wait_ready_status();
    if (dut.core_hist_len[1] !== 10'd40) begin
      fail("core length of table 1 not sent again after the core reset");
    end
    expect_read(12'h044, 32'd40, 1'b0);
    expect_no_prediction(0, 512'h357, 47'h0777_0000_0100);

    settle(20);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL with %0d errors", errors);
      $error("smoke test failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("SMOKE FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
