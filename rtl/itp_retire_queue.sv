// Four-entry retire queue of paired jumps, read from the head by dispatch.
module itp_retire_queue (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            enqueue,
  input  logic [511:0]    enqueue_hist,
  input  logic [17:0]     enqueue_pc,
  input  logic [46:0]     enqueue_target,
  input  logic [7:0][1:0] enqueue_op,
  input  logic            dequeue,
  output logic [2:0]      count_next,
  output logic            head_valid,
  output logic [511:0]    head_hist,
  output logic [17:0]     head_pc,
  output logic [31:0]     head_upper,       // registered
  output logic [14:0]     head_offset,
  output logic [7:0][1:0] head_op           // registered
);

  logic [3:0][511:0]    entry_hist;
  logic [3:0][17:0]     entry_pc;
  logic [3:0][46:0]     entry_target;
  logic [3:0][7:0][1:0] entry_op;
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [1:0]           next_read_pointer;
  logic [2:0]           count;

  // POINTERS AND COUNT
  assign count_next = count + 3'(enqueue) - 3'(dequeue);
  assign next_read_pointer = read_pointer + 2'(dequeue);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      count <= count_next;
      read_pointer <= next_read_pointer;
      if (enqueue) begin
        write_pointer <= write_pointer + 2'd1;
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;

    itp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (enqueue && write_pointer == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [511:0]    hist;
    logic [17:0]     pc;
    logic [46:0]     target;
    logic [7:0][1:0] op;

    always_ff @(posedge entry_clk) begin
      hist <= enqueue_hist;
      pc <= enqueue_pc;
      target <= enqueue_target;
      op <= enqueue_op;
    end

    assign entry_hist[i] = hist;
    assign entry_pc[i] = pc;
    assign entry_target[i] = target;
    assign entry_op[i] = op;
  end

  // HEAD
  // The region key and the operations of the next head are registered a cycle ahead, so that the
  // region search and the credit check start from flops rather than behind the read pointer's mux.
  always_ff @(posedge clk) begin
    if (count == 3'(dequeue)) begin
      head_upper <= enqueue_target[46:15];
      head_op <= enqueue_op;
    end else begin
      head_upper <= entry_target[next_read_pointer][46:15];
      head_op <= entry_op[next_read_pointer];
    end
  end

  assign head_valid = count != 3'd0;
  assign head_hist = entry_hist[read_pointer];
  assign head_pc = entry_pc[read_pointer];
  assign head_offset = entry_target[read_pointer][14:0];

  // CHECKS
  // The checks arm at the first edge in reset, because a random start state need not be reachable.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      checks_armed <= 1'b1;
  end

  queue_never_overflows: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) count_next <= 3'd4);
  dequeue_only_when_valid: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) !dequeue || head_valid);

endmodule
