// Block PC folded into the index and tag terms that every table shares.
module itp_pc_hash (
  input  logic [46:0] pc,
  output logic [17:0] hash
);

  // INDEX TERM
  assign hash[8:0] = pc[8:0] ^ pc[17:9];

  // TAG TERM
  assign hash[17:9] = pc[26:18] ^ pc[35:27] ^ pc[44:36] ^ {7'd0, pc[46:45]};

endmodule
