// Retire port: input stage, retired path history, jump pairing and the per-table operation choice.
module itp_retire (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               init_done,
  input  logic               retire_valid,
  input  logic [1:0]         retire_taken,
  input  logic [3:0]         retire_fp0,
  input  logic [3:0]         retire_fp1,
  input  logic               retire_ijmp_valid,
  input  logic               retire_ijmp_slot,
  input  logic [46:0]        retire_pc,
  input  logic [46:0]        retire_target,
  input  logic               retire_mispredict,
  input  logic [11:0]        retire_meta,
  input  logic [7:0]         table_disable,
  output logic               ready,              // registered, gated by the reset outside
  input  logic               port_ready,         // retire_ready as the port shows it
  input  logic [2:0]         queue_count_next,
  output logic               enqueue,
  output logic [511:0]       enqueue_hist,
  output logic [17:0]        enqueue_pc,
  output logic [46:0]        enqueue_target,
  output logic [7:0][1:0]    enqueue_op
);

  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_ALLOCATE = 2'd2;

  // INPUT STAGE
  // Retire arrives late in the cycle, so a group is registered as it stands and worked on a cycle later.
  logic        group_valid;
  logic [1:0]  group_taken;
  logic [3:0]  group_fp0;
  logic [3:0]  group_fp1;
  logic        group_ijmp_valid;
  logic        group_ijmp_slot;
  logic [46:0] group_pc;
  logic [46:0] group_target;
  logic        group_mispredict;
  logic [11:0] group_meta;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= retire_valid & port_ready;
    end
  end

  always_ff @(posedge clk) begin
    group_taken <= retire_taken;
    group_fp0 <= retire_fp0;
    group_fp1 <= retire_fp1;
    group_ijmp_valid <= retire_ijmp_valid;
    group_ijmp_slot <= retire_ijmp_slot;
    group_pc <= retire_pc;
    group_target <= retire_target;
    group_mispredict <= retire_mispredict;
    group_meta <= retire_meta;
  end

  // RETIRED HISTORY
  logic [511:0] history;
  logic [511:0] history_after_slot0;
  logic         history_shift;

  assign history_after_slot0 = group_taken[0] ? {history[507:0], group_fp0} : history;
  assign history_shift = group_valid & (|group_taken);

  // The gate opens in reset too, because the history resets synchronously.
  logic history_clk;

  itp_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (history_shift | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!reset_n) begin
      history <= 512'd0;
    end else begin
      history <= group_taken[1] ? {history_after_slot0[507:0], group_fp1} : history_after_slot0;
    end
  end

  // JUMP PAIRING
  assign enqueue = group_valid & group_ijmp_valid;
  assign enqueue_hist = group_ijmp_slot ? history_after_slot0 : history;

  // The PC is hashed behind the input register, which leaves the port its whole budget.
  itp_pc_hash u_pc_hash (
    .pc   (group_pc),
    .hash (enqueue_pc)
  );

  assign enqueue_target = group_target;

  // OPERATION CHOICE
  logic       provider_hit;
  logic [2:0] provider;
  logic [7:0] skipped;
  logic [7:0] longer;
  logic [7:0] enabled;
  logic [7:0] candidate;
  logic [7:0] allocate_onehot;

  assign provider_hit = group_meta[3];
  assign provider = group_meta[2:0];
  assign skipped = group_meta[11:4];
  assign enabled = ~table_disable;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      longer[t] = !provider_hit || 3'(t) > provider;
    end

    candidate = longer & enabled & ~skipped;
    if (candidate == 8'd0) begin
      candidate = longer & enabled;
    end

    for (int t = 0; t < 8; t++) begin
      allocate_onehot[t] = group_mispredict & candidate[t] & ((candidate & ((8'd1 << t) - 8'd1)) == 8'd0);
    end

    for (int t = 0; t < 8; t++) begin
      if (allocate_onehot[t]) begin
        enqueue_op[t] = OP_ALLOCATE;
      end else if (provider_hit && provider == 3'(t) && enabled[t]) begin
        enqueue_op[t] = OP_UPDATE;
      end else begin
        enqueue_op[t] = 2'd0;
      end
    end
  end

  // READY
  // Ready promises room for one more jump in the queue or the input stage, counting a jump taken at this edge.
  logic jump_taken;

  assign jump_taken = retire_valid & port_ready & retire_ijmp_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else if (jump_taken) begin
      ready <= init_done & (queue_count_next <= 3'd2);
    end else begin
      ready <= init_done & (queue_count_next <= 3'd3);
    end
  end

endmodule
