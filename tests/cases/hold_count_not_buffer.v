// A holdN instance with an inverter master; the hold count must refuse it.
module hold_count_not_buffer (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_R hold1 (.A(a),
    .Y(n1));
  INVx1_ASAP7_75t_R hold2 (.A(n1),
    .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n2),
    .QN(y));
endmodule
