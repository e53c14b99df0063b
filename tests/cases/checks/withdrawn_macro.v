module itp_bank (clk, address, read_data);
  input clk;
  input [7:0] address;
  output [63:0] read_data;
  wire ce;
  TIEHIx1_ASAP7_75t_R tie (.H(ce));
  fakeram_256x64 u_ram (.clk(clk), .ce_in(ce), .addr_in(address), .rd_out(read_data));
endmodule
