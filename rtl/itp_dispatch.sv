// Update dispatch: region lookup, per-partition credits and the update payload to all tables.
module itp_dispatch #(
  parameter int UPDQ_DEPTH = 24
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            train_enable,
  input  logic            head_valid,
  input  logic [511:0]    head_hist,
  input  logic [17:0]     head_pc,
  input  logic [31:0]     head_upper,
  input  logic [14:0]     head_offset,
  input  logic [7:0][1:0] head_op,
  output logic            dequeue,
  output logic [31:0]     region_search,
  input  logic            region_hit,
  input  logic [4:0]      region_index,
  output logic            region_allocate,
  input  logic [4:0]      region_allocate_index,
  input  logic [7:0]      table_credit,
  output logic [7:0][1:0] up_op,
  output logic [511:0]    up_hist,
  output logic [17:0]     up_pc,
  output logic [4:0]      up_region,
  output logic [14:0]     up_offset
);

  localparam int CREDIT_BITS = $clog2(UPDQ_DEPTH + 1);

  // CREDIT RETURN CAPTURE
  // Captured with no logic in front, because the wire from the partitions takes the cycle. The
  // counters ignore it in reset, and the partitions return nothing while they are in reset.
  logic [7:0] credit_return;

  always_ff @(posedge clk) begin
    credit_return <= table_credit;
  end

  // DISPATCH DECISION
  // A region miss allocates in the same cycle as the dispatch that uses it, so it costs no bubble.
  logic [7:0] addressed;
  logic [7:0] has_credit;
  logic       credit_ok;
  logic       send;
  logic [7:0][CREDIT_BITS-1:0] credit;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      addressed[t] = head_op[t] != 2'd0;
      has_credit[t] = credit[t] != '0;
    end
  end

  assign credit_ok = (addressed & ~has_credit) == 8'd0;
  assign send = head_valid & train_enable & credit_ok;
  assign dequeue = head_valid & (credit_ok | ~train_enable);
  assign region_search = head_upper;
  assign region_allocate = send & ~region_hit;

  // CREDITS
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!reset_n) begin
        credit[t] <= CREDIT_BITS'(UPDQ_DEPTH);
      end else begin
        credit[t] <= credit[t] - CREDIT_BITS'(send & addressed[t]) + CREDIT_BITS'(credit_return[t]);
      end
    end
  end

  // OPERATIONS
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!reset_n) begin
        up_op[t] <= 2'd0;
      end else begin
        up_op[t] <= send ? head_op[t] : 2'd0;
      end
    end
  end

  // PAYLOAD
  // The payload follows the queue head whenever there is one, and the tables read it only with an operation.
  logic payload_clk;

  itp_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (head_valid),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    up_hist <= head_hist;
    up_pc <= head_pc;
    up_region <= region_hit ? region_index : region_allocate_index;
    up_offset <= head_offset;
  end

  // CHECKS
  // The checks arm at the first edge in reset, because a random start state need not be reachable.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      checks_armed <= 1'b1;
  end

  for (genvar t = 0; t < 8; t++) begin : g_credit_check
    credit_within_depth: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) credit[t] <= CREDIT_BITS'(UPDQ_DEPTH));
    credit_never_negative: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) !(send && addressed[t]) || credit[t] != '0);
  end

endmodule
