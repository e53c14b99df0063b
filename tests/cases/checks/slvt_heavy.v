module itp_fold (a, b, y);
  input [3:0] a;
  input [3:0] b;
  output [3:0] y;
  XOR2xp5_ASAP7_75t_SL u_xor0 (.A(a[0]), .B(b[0]), .Y(y[0]));
  XOR2xp5_ASAP7_75t_SL u_xor1 (.A(a[1]), .B(b[1]), .Y(y[1]));
  XOR2xp5_ASAP7_75t_SL u_xor2 (.A(a[2]), .B(b[2]), .Y(y[2]));
  XOR2xp5_ASAP7_75t_SL u_xor3 (.A(a[3]), .B(b[3]), .Y(y[3]));
  BUFx2_ASAP7_75t_R u_keep0 (.A(a[0]), .Y());
  BUFx2_ASAP7_75t_R u_keep1 (.A(a[1]), .Y());
  BUFx2_ASAP7_75t_R u_keep2 (.A(a[2]), .Y());
  BUFx2_ASAP7_75t_R u_keep3 (.A(a[3]), .Y());
  TAPCELL_ASAP7_75t_R u_tap0 ();
endmodule
