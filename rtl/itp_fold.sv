// Masked XOR fold of a 512-bit path history into 9 index and 8 tag bits.
module itp_fold (
  input  logic [511:0] history,
  input  logic [7:0]   full_chunk,    // 64-bit chunk wholly inside the length
  input  logic [7:0]   edge_chunk,    // chunk that holds the length boundary
  input  logic [63:0]  edge_bits,     // bits below the boundary inside that chunk
  output logic [8:0]   index_fold,
  output logic [7:0]   tag_fold
);

  logic [512:0] masked;

  // LENGTH MASK
  always_comb begin
    masked[512] = 1'b0;
    for (int i = 0; i < 512; i++) begin
      masked[i] = history[i] & (full_chunk[i / 64] | (edge_chunk[i / 64] & edge_bits[i % 64]));
    end
  end

  // INDEX FOLD, STRIDE 9
  always_comb begin
    index_fold = '0;
    for (int k = 0; k < 57; k++) begin
      index_fold = index_fold ^ masked[9 * k +: 9];
    end
  end

  // TAG FOLD, STRIDE 8
  always_comb begin
    tag_fold = '0;
    for (int k = 0; k < 64; k++) begin
      tag_fold = tag_fold ^ masked[8 * k +: 8];
    end
  end

endmodule
