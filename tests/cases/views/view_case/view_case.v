module view_case (a,
    b,
    clk,
    y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;

 NAND2xp5_ASAP7_75t_R u1 (.A(a),
    .B(b),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk),
    .D(n1),
    .QN(y));
endmodule
