// Indirect target table partition with its folds, four SRAM banks and update queue.
module itp_table #(
  parameter int UPDQ_DEPTH = 24
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [1:0]   lk_valid,
  input  logic [17:0]  lk_pc0,
  input  logic [17:0]  lk_pc1,
  input  logic [511:0] lk_hist,
  input  logic         lk_fp_valid,
  input  logic [3:0]   lk_fp,
  input  logic [1:0]   up_op,
  input  logic [511:0] up_hist,
  input  logic [17:0]  up_pc,
  input  logic [4:0]   up_region,
  input  logic [14:0]  up_offset,
  input  logic [9:0]   cfg_hist_len,
  output logic         up_credit,
  output logic [1:0]   rs_hit,
  output logic [1:0]   rs_skip,
  output logic [1:0]   rs_conf0,
  output logic [1:0]   rs_conf1,
  output logic [4:0]   rs_region0,
  output logic [4:0]   rs_region1,
  output logic [14:0]  rs_offset0,
  output logic [14:0]  rs_offset1,
  output logic         rs_ready
);

  localparam int SLOT_BITS = $clog2(UPDQ_DEPTH);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic                 rst_n_q;
  logic [1:0]           lookup_valid_q;
  logic [511:0]         lookup_hist_q;
  logic [17:0]          lookup_pc0_q;     // index term 8:0, tag term 17:9
  logic [17:0]          lookup_pc1_q;
  logic                 lookup_fp_valid_q;
  logic [3:0]           lookup_fp_q;
  logic [1:0]           update_op_q;
  logic [511:0]         update_hist_q;
  logic [17:0]          update_pc_q;
  logic [4:0]           update_region_q;
  logic [14:0]          update_offset_q;
  logic [9:0]           hist_len_q;

  logic                 lookup_load;
  logic                 update_load;
  logic [4:0]           lookup_clk;
  logic [4:0]           update_clk;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
    hist_len_q <= cfg_hist_len;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      lookup_valid_q <= '0;
      update_op_q <= '0;
    end
    else begin
      lookup_valid_q <= lk_valid;
      update_op_q <= up_op;
    end
  end

  assign lookup_load = |lk_valid;
  assign update_load = |up_op;

  // History slices and the narrow fields get a clock gate each, to spread the gated trees.
  for (genvar s = 0; s < 5; s++) begin : g_input_gate
    itp_clock_gate u_lookup_gate (
      .clk       (core_clk),
      .enable    (lookup_load),
      .scan_en   (scan_en),
      .gated_clk (lookup_clk[s])
    );

    itp_clock_gate u_update_gate (
      .clk       (core_clk),
      .enable    (update_load),
      .scan_en   (scan_en),
      .gated_clk (update_clk[s])
    );
  end

  for (genvar s = 0; s < 4; s++) begin : g_hist_slice
    logic [127:0] lookup_slice_q;
    logic [127:0] update_slice_q;

    always_ff @(posedge lookup_clk[s]) begin
      lookup_slice_q <= lk_hist[128 * s +: 128];
    end

    always_ff @(posedge update_clk[s]) begin
      update_slice_q <= up_hist[128 * s +: 128];
    end

    assign lookup_hist_q[128 * s +: 128] = lookup_slice_q;
    assign update_hist_q[128 * s +: 128] = update_slice_q;
  end

  always_ff @(posedge lookup_clk[4]) begin
    lookup_pc0_q <= lk_pc0;
    lookup_pc1_q <= lk_pc1;
    lookup_fp_valid_q <= lk_fp_valid;
    lookup_fp_q <= lk_fp;
  end

  always_ff @(posedge update_clk[4]) begin
    update_pc_q <= up_pc;
    update_region_q <= up_region;
    update_offset_q <= up_offset;
  end

  // LENGTH MASK
  // The length is decoded into chunk and bit masks a cycle ahead, so the fold sees one gate of mask logic.
  logic [7:0]  full_chunk_q;
  logic [7:0]  edge_chunk_q;
  logic [63:0] edge_bits_q;

  always_ff @(posedge core_clk) begin
    for (int a = 0; a < 8; a++) begin
      full_chunk_q[a] <= 4'(a) < hist_len_q[9:6];
      edge_chunk_q[a] <= 4'(a) == hist_len_q[9:6];
    end
    for (int b = 0; b < 64; b++) begin
      edge_bits_q[b] <= 6'(b) < hist_len_q[5:0];
    end
  end

  // FOLDS
  logic [8:0] plain_index_fold;
  logic [7:0] plain_tag_fold;
  logic [8:0] footprint_index_fold;
  logic [7:0] footprint_tag_fold;
  logic [8:0] update_index_fold;
  logic [7:0] update_tag_fold;

  itp_fold u_fold_plain (
    .history    (lookup_hist_q),
    .full_chunk (full_chunk_q),
    .edge_chunk (edge_chunk_q),
    .edge_bits  (edge_bits_q),
    .index_fold (plain_index_fold),
    .tag_fold   (plain_tag_fold)
  );

  itp_fold u_fold_footprint (
    .history    ({lookup_hist_q[507:0], lookup_fp_q}),
    .full_chunk (full_chunk_q),
    .edge_chunk (edge_chunk_q),
    .edge_bits  (edge_bits_q),
    .index_fold (footprint_index_fold),
    .tag_fold   (footprint_tag_fold)
  );

  itp_fold u_fold_update (
    .history    (update_hist_q),
    .full_chunk (full_chunk_q),
    .edge_chunk (edge_chunk_q),
    .edge_bits  (edge_bits_q),
    .index_fold (update_index_fold),
    .tag_fold   (update_tag_fold)
  );

  // INDEX AND TAG
  logic [1:0][8:0] lookup_index;
  logic [1:0][8:0] lookup_raw_tag;
  logic [1:0][8:0] lookup_tag;
  logic [1:0][1:0] lookup_bank;
  logic [8:0]      lookup1_index_fold;
  logic [7:0]      lookup1_tag_fold;
  logic [8:0]      update_index;
  logic [8:0]      update_raw_tag;

  // Lookup 1 selects its footprint fold after folding, to keep the select off the 512-bit history.
  assign lookup1_index_fold = lookup_fp_valid_q ? footprint_index_fold : plain_index_fold;
  assign lookup1_tag_fold = lookup_fp_valid_q ? footprint_tag_fold : plain_tag_fold;

  assign lookup_index[0] = plain_index_fold ^ lookup_pc0_q[8:0];
  assign lookup_index[1] = lookup1_index_fold ^ lookup_pc1_q[8:0];
  assign lookup_raw_tag[0] = {1'b0, plain_tag_fold} ^ lookup_pc0_q[17:9];
  assign lookup_raw_tag[1] = {1'b0, lookup1_tag_fold} ^ lookup_pc1_q[17:9];
  assign update_index = update_index_fold ^ update_pc_q[8:0];
  assign update_raw_tag = {1'b0, update_tag_fold} ^ update_pc_q[17:9];

  // Tag 0 marks an empty way, so a folded tag of 0 becomes 1.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      lookup_tag[i] = lookup_raw_tag[i] | {8'd0, lookup_raw_tag[i] == 9'd0};
      lookup_bank[i] = lookup_index[i][1:0];
    end
  end

  // INITIALIZATION
  logic       init_q;
  logic [6:0] init_row_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      init_q <= 1'b1;
      init_row_q <= '0;
    end
    else if (init_q) begin
      init_row_q <= init_row_q + 7'd1;
      if (init_row_q == 7'd127)
        init_q <= 1'b0;
    end
  end

  // UPDATE QUEUE
  logic                       update_valid;
  logic                       queue_full;
  logic [3:0]                 grant;
  logic [3:0]                 head_valid;
  logic [3:0][6:0]            head_row;
  logic [3:0][SLOT_BITS-1:0]  head_slot;
  logic [3:0][3:0]            head_older;
  logic [SLOT_BITS-1:0]       apply_slot_q;
  logic [29:0]                apply_payload;

  assign update_valid = update_op_q == 2'd1 || update_op_q == 2'd2;

  itp_update_queue #(
    .DEPTH (UPDQ_DEPTH)
  ) u_queue (
    .clk             (core_clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .enqueue         (update_valid),
    .enqueue_bank    (update_index[1:0]),
    .enqueue_row     (update_index[8:2]),
    .enqueue_payload ({update_raw_tag, update_op_q == 2'd2, update_region_q, update_offset_q}),
    .grant           (grant),
    .payload_slot    (apply_slot_q),
    .payload         (apply_payload),
    .head_valid      (head_valid),
    .head_row        (head_row),
    .head_slot       (head_slot),
    .head_older      (head_older),
    .full            (queue_full)
  );

  // BANK ACCESS
  logic [3:0]       force_q;
  logic [3:0]       lookup0_here;
  logic [3:0]       lookup1_here;
  logic [3:0]       bank_free;
  logic [3:0]       merge;
  logic [3:0][1:0]  match_set;
  logic [3:0][1:0]  victim;
  logic [3:0]       dirty;
  logic [3:0]       needs_read;
  logic [3:0]       forced_read;
  logic [3:0]       can_go;
  logic [3:0]       write_back;
  logic [3:0]       fill;
  logic [3:0]       merge_grant;
  logic [3:0]       due;
  logic [3:0]       due_write;
  logic [3:0][6:0]  write_row;
  logic [3:0][63:0] write_data;
  logic [3:0][2:0][63:0] set_data;
  logic [3:0]       sram_enable;
  logic [3:0]       sram_write;
  logic [3:0][6:0]  sram_address;
  logic [3:0][63:0] sram_read_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup0_here[b] = !init_q && lookup_valid_q[0] && lookup_bank[0] == 2'(b);
      lookup1_here[b] = !init_q && lookup_valid_q[1] && lookup_bank[1] == 2'(b);
      bank_free[b] = !init_q && !lookup0_here[b] && !lookup1_here[b];
      needs_read[b] = head_valid[b] && !merge[b];
      write_back[b] = dirty[b] && (force_q[b] || bank_free[b]);
      forced_read[b] = force_q[b] && !dirty[b] && needs_read[b];
      can_go[b] = !init_q && (merge[b] || (needs_read[b] && !dirty[b] && bank_free[b] && !force_q[b]));
    end
  end

  // UPDATE GRANT
  // A forced read owns the single departure of its cycle, otherwise the oldest head that can go leaves.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (|forced_read)
        grant[b] = forced_read[b];
      else begin
        grant[b] = can_go[b];
        for (int c = 0; c < 4; c++) begin
          if (can_go[c] && head_older[c][b])
            grant[b] = 1'b0;
        end
      end
      fill[b] = grant[b] && needs_read[b];
      merge_grant[b] = grant[b] && merge[b];
    end
  end

  // FORCED ACCESS
  // Forced writes may share a cycle, but only one forced read can leave the queue in it, so a bank due for a read
  // waits while a lower bank is due for one. The order is taken from registered state to keep it off the grant.
  logic [3:0] force_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      force_next[b] = due[b] && !fill[b] && !write_back[b];
      for (int c = 0; c < b; c++) begin
        if (due[c] && !due_write[c] && !due_write[b])
          force_next[b] = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q)
      force_q <= '0;
    else
      force_q <= force_next;
  end

  // APPLY STAGE
  logic        apply_valid_q;
  logic        apply_fill_q;
  logic [1:0]  apply_bank_q;
  logic [1:0]  apply_set_q;
  logic [63:0] apply_source;
  logic [63:0] apply_word;
  logic [8:0]  apply_tag;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      apply_valid_q <= 1'b0;
      apply_fill_q <= 1'b0;
      apply_bank_q <= '0;
      apply_set_q <= '0;
      apply_slot_q <= '0;
    end
    else begin
      apply_valid_q <= |grant;
      for (int b = 0; b < 4; b++) begin
        if (grant[b]) begin
          apply_fill_q <= needs_read[b];
          apply_bank_q <= 2'(b);
          apply_set_q <= needs_read[b] ? victim[b] : match_set[b];
          apply_slot_q <= head_slot[b];
        end
      end
    end
  end

  assign apply_source = apply_fill_q ? sram_read_data[apply_bank_q] : set_data[apply_bank_q][apply_set_q];

  // The queue holds the raw update tag, so its zero check stays off the enqueue path.
  assign apply_tag = apply_payload[29:21] | {8'd0, apply_payload[29:21] == 9'd0};

  itp_set_update u_set_update (
    .set_word (apply_source),
    .tag      (apply_tag),
    .allocate (apply_payload[20]),
    .region   (apply_payload[19:15]),
    .offset   (apply_payload[14:0]),
    .new_word (apply_word)
  );

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    itp_bank u_bank (
      .clk           (core_clk),
      .rst_n         (rst_n_q),
      .scan_en       (scan_en),
      .counting      (!init_q),
      .blank         (init_q),
      .head_valid    (head_valid[b]),
      .head_row      (head_row[b]),
      .fill          (fill[b]),
      .merge_grant   (merge_grant[b]),
      .write_back    (write_back[b]),
      .apply_valid   (apply_valid_q && apply_bank_q == 2'(b)),
      .apply_set     (apply_set_q),
      .apply_word    (apply_word),
      .merge         (merge[b]),
      .match_set     (match_set[b]),
      .victim        (victim[b]),
      .dirty         (dirty[b]),
      .write_row     (write_row[b]),
      .write_data    (write_data[b]),
      .set_data      (set_data[b]),
      .due           (due[b]),
      .due_write     (due_write[b])
    );

    itp_sram u_sram (
      .clk        (core_clk),
      .enable     (sram_enable[b]),
      .write      (sram_write[b]),
      .address    (sram_address[b]),
      .write_data (write_data[b]),
      .read_data  (sram_read_data[b])
    );
  end

  // MACRO PORTS
  logic [3:0] lookup0_reads;
  logic [3:0] lookup1_reads;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup0_reads[b] = lookup0_here[b] && !force_q[b];
      lookup1_reads[b] = lookup1_here[b] && !force_q[b] && !lookup0_here[b];
      sram_enable[b] = init_q || lookup0_reads[b] || lookup1_reads[b] || write_back[b] || fill[b];
      sram_write[b] = init_q || write_back[b];
      if (init_q)
        sram_address[b] = init_row_q;
      else if (lookup0_reads[b])
        sram_address[b] = lookup_index[0][8:2];
      else if (lookup1_reads[b])
        sram_address[b] = lookup_index[1][8:2];
      else if (dirty[b])
        sram_address[b] = write_row[b];
      else
        sram_address[b] = head_row[b];
    end
  end

  // LOOKUP STAGE
  logic [1:0]      lookup_read_q;
  logic [1:0]      lookup_skip_q;
  logic [1:0][1:0] lookup_bank_q;
  logic [1:0][8:0] lookup_tag_q;
  logic [1:0]      lookup_forced;
  logic            lookup_conflict;

  assign lookup_forced[0] = force_q[lookup_bank[0]];
  assign lookup_forced[1] = force_q[lookup_bank[1]];
  assign lookup_conflict = lookup_valid_q[0] && lookup_bank[0] == lookup_bank[1];

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      lookup_read_q <= '0;
      lookup_skip_q <= '0;
    end
    else begin
      lookup_read_q[0] <= !init_q && lookup_valid_q[0] && !lookup_forced[0];
      lookup_skip_q[0] <= !init_q && lookup_valid_q[0] && lookup_forced[0];
      lookup_read_q[1] <= !init_q && lookup_valid_q[1] && !lookup_forced[1] && !lookup_conflict;
      lookup_skip_q[1] <= !init_q && lookup_valid_q[1] && (lookup_forced[1] || lookup_conflict);
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_bank_q <= lookup_bank;
    lookup_tag_q <= lookup_tag;
  end

  // RESULTS
  logic [1:0][63:0] result_word;
  logic [1:0][1:0]  way_match;
  logic [1:0]       result_hit;
  logic [1:0][31:0] result_entry;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      result_word[i] = sram_read_data[lookup_bank_q[i]];
      way_match[i][0] = result_word[i][31:23] == lookup_tag_q[i];
      way_match[i][1] = result_word[i][63:55] == lookup_tag_q[i];
      result_hit[i] = lookup_read_q[i] && |way_match[i];
      result_entry[i] = way_match[i][0] ? result_word[i][31:0] : result_word[i][63:32];
    end
  end

  // up_credit equals the apply stage's valid bit but keeps a register of its own, so the port sees one load.
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      rs_hit <= '0;
      rs_skip <= '0;
      rs_ready <= 1'b0;
      up_credit <= 1'b0;
    end
    else begin
      rs_hit <= result_hit;
      rs_skip <= lookup_skip_q;
      rs_ready <= !init_q;
      up_credit <= |grant;
    end
  end

  always_ff @(posedge core_clk) begin
    rs_conf0 <= result_hit[0] ? result_entry[0][22:21] : 2'd0;
    rs_region0 <= result_hit[0] ? result_entry[0][19:15] : 5'd0;
    rs_offset0 <= result_hit[0] ? result_entry[0][14:0] : 15'd0;
    rs_conf1 <= result_hit[1] ? result_entry[1][22:21] : 2'd0;
    rs_region1 <= result_hit[1] ? result_entry[1][19:15] : 5'd0;
    rs_offset1 <= result_hit[1] ? result_entry[1][14:0] : 15'd0;
  end

  // CHECKS
  // The checks arm at the first edge in reset, because a random start state need not be reachable.
  bit checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge core_clk) !checks_armed || rst_n_q !== 1'b1 || !update_valid || !queue_full);
  assert property (@(posedge core_clk) !checks_armed || rst_n_q !== 1'b1 || (grant & (grant - 4'd1)) == 4'd0);
  assert property (@(posedge core_clk) !checks_armed || rst_n_q !== 1'b1 || !apply_valid_q || apply_word[31:23] != apply_word[63:55] || apply_word[31:23] == 9'd0);

  for (genvar b = 0; b < 4; b++) begin : g_check
    assert property (@(posedge core_clk) !checks_armed || rst_n_q !== 1'b1 || !sram_write[b] || write_data[b][31:23] != write_data[b][63:55] || write_data[b][31:23] == 9'd0);
    assert property (@(posedge core_clk) !checks_armed || rst_n_q !== 1'b1 || !force_q[b] || write_back[b] || fill[b]);
  end

endmodule
