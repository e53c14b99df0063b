// Block PC folded into the index and tag terms that every table shares.
module itp_pc_hash (
  input  logic [46:0] pc,
  output logic [17:0] hash
);

  // INDEX TERM
  // The low PC bits are rotated so that VA bits 6:5 reach the bank select, because
  // consecutive fetch blocks differ there and must not meet in one bank.
  assign hash[8:0] = {pc[3:0], pc[8:4]} ^ pc[17:9];

  // TAG TERM
  // PC bits 17:9 enter the tag too, so two PCs of one index never share a tag below VA 38.
  assign hash[17:9] = pc[26:18] ^ pc[35:27] ^ pc[44:36] ^ {7'd0, pc[46:45]} ^ pc[17:9];

endmodule
