// Stand-in for the SRAM macro in the property proofs: its read data may take
// any value in any cycle, so a proof with it holds for every memory content.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  (* anyseq *) logic [63:0] free_data;

  assign rd_out = free_data;

endmodule
