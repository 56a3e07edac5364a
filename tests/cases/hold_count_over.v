// Three hold buffers, one of them escaped, with a plain buffer between two of them; over a limit of 2.
module hold_count_over (a, b, clk, y, z);
  input a;
  input b;
  input clk;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  BUFx2_ASAP7_75t_R hold1 (.A(a),
    .Y(n1));
  BUFx2_ASAP7_75t_R rebuffer7 (.A(n1),
    .Y(n2));
  BUFx4f_ASAP7_75t_L \hold2  (.A(n2),
    .Y(n3));
  BUFx2_ASAP7_75t_R hold3 (.A(b),
    .Y(n4));
  BUFx2_ASAP7_75t_R u_buf (.A(n4),
    .Y(n5));
  DFFHQNx1_ASAP7_75t_R u_flop_y (.CLK(clk),
    .D(n3),
    .QN(y));
  DFFHQNx1_ASAP7_75t_L u_flop_z (.CLK(clk),
    .D(n5),
    .QN(z));
endmodule
