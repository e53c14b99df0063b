module scan_case (core_clk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire b1_buffered;

 SDFHx1_ASAP7_75t_R a_0 (.CLK(core_clk),
    .QN(a0),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R a_1 (.CLK(core_clk),
    .QN(a1),
    .D(data),
    .SE(scan_en),
    .SI(a0));
 SDFHx1_ASAP7_75t_L a_2 (.CLK(core_clk),
    .QN(a2),
    .D(a1),
    .SE(scan_en),
    .SI(a1));
 SDFHx1_ASAP7_75t_R b_0 (.CLK(core_clk),
    .QN(b0),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R b_1 (.CLK(core_clk),
    .QN(b1),
    .D(data),
    .SE(1'b0),
    .SI(b0));
 HB1xp67_ASAP7_75t_R b_hold (.A(b1),
    .Y(b1_buffered));
 SDFHx1_ASAP7_75t_R b_2 (.CLK(core_clk),
    .QN(b2),
    .D(data),
    .SE(scan_en),
    .SI(b1_buffered));
 assign scan_out[0] = a2;
 assign scan_out[1] = b2;
endmodule
