// Queue of folded updates, kept as one arrival-ordered list per bank.
module itp_update_queue #(
  parameter int DEPTH = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            enqueue,
  input  logic [1:0]                      enqueue_bank,
  input  logic [6:0]                      enqueue_row,
  input  logic [29:0]                     enqueue_payload,  // tag, allocate, region, offset
  input  logic [3:0]                      grant,            // head of that bank leaves
  input  logic [$clog2(DEPTH)-1:0]        payload_slot,
  output logic [29:0]                     payload,
  output logic [3:0]                      head_valid,
  output logic [3:0][6:0]                 head_row,
  output logic [3:0][$clog2(DEPTH)-1:0]   head_slot,
  output logic [3:0][3:0]                 head_older,       // [a][b]: head of a arrived before head of b
  output logic                            full
);

  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // Position of the age bit of slots first < second in the packed triangle.
  function automatic int pair_index(input int first, input int second);
    return first * DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [DEPTH-1:0]                  used_q;
  logic [DEPTH-1:0][6:0]             row_q;
  logic [DEPTH-1:0][29:0]            payload_q;
  logic [DEPTH-1:0][SLOT_BITS-1:0]   next_q;
  logic [PAIRS-1:0]                  age_q;        // set when the lower slot arrived first
  logic [3:0][SLOT_BITS-1:0]         head_q;
  logic [3:0][SLOT_BITS-1:0]         tail_q;
  logic [3:0]                        filled_q;

  logic [SLOT_BITS-1:0]              free_slot;
  logic [DEPTH-1:0]                  slot_write;
  logic [SLOT_BITS-1:0]              leave_slot;
  logic [3:0]                        last;
  logic [3:0]                        emptied;
  logic                              link;
  logic [SLOT_BITS-1:0]              link_slot;
  logic [DEPTH-1:0][DEPTH-1:0]       older;
  logic [3:0][DEPTH-1:0]             head_hot;
  logic [3:0][SLOT_BITS-1:0]         head_next;
  logic [3:0][DEPTH-1:0]             after_head;

  // FREE SLOT
  always_comb begin
    free_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!used_q[i])
        free_slot = SLOT_BITS'(i);
    end
  end

  assign full = &used_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_write[i] = enqueue && free_slot == SLOT_BITS'(i);
    end
  end

  // LEAVING SLOT
  always_comb begin
    leave_slot = '0;
    for (int b = 0; b < 4; b++) begin
      if (grant[b])
        leave_slot = head_q[b];
    end
  end

  // SLOT OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n)
      used_q <= '0;
    else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (slot_write[i])
          used_q[i] <= 1'b1;
        else if (|grant && leave_slot == SLOT_BITS'(i))
          used_q[i] <= 1'b0;
      end
    end
  end

  // ENTRY STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    itp_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [6:0]  row;
    logic [29:0] entry;

    always_ff @(posedge slot_clk) begin
      row <= enqueue_row;
      entry <= enqueue_payload;
    end

    assign row_q[i] = row;
    assign payload_q[i] = entry;
  end

  // BANK LISTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      last[b] = head_q[b] == tail_q[b];
      emptied[b] = !filled_q[b] || (grant[b] && last[b]);
    end
  end

  assign link = enqueue && !emptied[enqueue_bank];
  assign link_slot = tail_q[enqueue_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q <= '0;
      head_q <= '0;
      tail_q <= '0;
    end
    else begin
      for (int b = 0; b < 4; b++) begin
        filled_q[b] <= (enqueue && enqueue_bank == 2'(b)) || (filled_q[b] && !(grant[b] && last[b]));
        if (enqueue && enqueue_bank == 2'(b))
          tail_q[b] <= free_slot;
        if (enqueue && enqueue_bank == 2'(b) && emptied[b])
          head_q[b] <= free_slot;
        else if (grant[b])
          head_q[b] <= head_next[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_q <= '0;
    else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (link && link_slot == SLOT_BITS'(i))
          next_q[i] <= free_slot;
      end
    end
  end

  // ARRIVAL ORDER
  always_ff @(posedge clk) begin
    if (!rst_n)
      age_q <= '0;
    else begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = i + 1; j < DEPTH; j++) begin
          if (slot_write[j])
            age_q[pair_index(i, j)] <= 1'b1;
          else if (slot_write[i])
            age_q[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j)
          older[i][j] = age_q[pair_index(i, j)];
        else if (i > j)
          older[i][j] = !age_q[pair_index(j, i)];
        else
          older[i][j] = 1'b0;
      end
    end
  end

  // HEAD ORDER
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        head_hot[b][i] = head_q[b] == SLOT_BITS'(i);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < DEPTH; j++) begin
        after_head[b][j] = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
          after_head[b][j] = after_head[b][j] | (head_hot[b][i] & older[i][j]);
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        head_older[a][b] = a != b && |(after_head[a] & head_hot[b]);
      end
    end
  end

  // HEAD ENTRIES
  // Slots are read through one-hot selects, because a depth that is not a power of two leaves
  // slot numbers with no entry, and an indexed read of those would be undefined.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_row[b] = '0;
      head_next[b] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_row[b] = head_row[b] | (row_q[i] & {7{head_hot[b][i]}});
        head_next[b] = head_next[b] | (next_q[i] & {SLOT_BITS{head_hot[b][i]}});
      end
    end
  end

  always_comb begin
    payload = '0;
    for (int i = 0; i < DEPTH; i++) begin
      payload = payload | (payload_q[i] & {30{payload_slot == SLOT_BITS'(i)}});
    end
  end

  assign head_valid = filled_q;
  assign head_slot = head_q;

endmodule
