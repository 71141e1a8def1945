// a register-to-register path whose launching and capturing registers hang on clock branches of their own,
// the launching one two buffers deep, and an input timed against the launching register's clock pin
module clocked (clk, d, d2, q);
  input clk, d, d2;
  output q;
  wire clk_launch_root, clk_launch, clk_capture;
  wire n0, n1, n2, n3, n4, n5, n6, n7, n8, qn, m0, qn2;

  BUFx2_ASAP7_75t_R clkbuf_launch_root (.A(clk), .Y(clk_launch_root));
  BUFx2_ASAP7_75t_R clkbuf_launch (.A(clk_launch_root), .Y(clk_launch));
  BUFx2_ASAP7_75t_R clkbuf_capture (.A(clk), .Y(clk_capture));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_launch), .D(d), .QN(n0));
  INVx1_ASAP7_75t_R inv_1 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_R inv_2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R inv_3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R inv_4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R inv_5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R inv_6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_R inv_7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R inv_8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_capture), .D(n8), .QN(qn));
  INVx1_ASAP7_75t_R out (.A(qn), .Y(q));
  INVx1_ASAP7_75t_R inv_d2 (.A(d2), .Y(m0));
  DFFHQNx1_ASAP7_75t_R capture2 (.CLK(clk_capture), .D(m0), .QN(qn2));
endmodule
