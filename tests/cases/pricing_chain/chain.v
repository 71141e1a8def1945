module chain (clk, d_crit, d_long, d_short, q_crit, q_long, q_short);
  input clk, d_crit, d_long, d_short;
  output q_crit, q_long, q_short;
  wire long0, long1, long2, long3, long4, long5, long6, long7, long8;
  wire short0, short1, short2;
  wire crit0, crit1, crit2, crit3, crit4, crit5, crit6, crit7, crit8;
  wire q_crit_n, q_long_n, q_short_n;

  DFFHQNx1_ASAP7_75t_R launch_crit (.CLK(clk), .D(d_crit), .QN(crit0));
  INVx1_ASAP7_75t_R crit_1 (.A(crit0), .Y(crit1));
  INVx1_ASAP7_75t_R crit_2 (.A(crit1), .Y(crit2));
  INVx1_ASAP7_75t_R crit_3 (.A(crit2), .Y(crit3));
  INVx1_ASAP7_75t_R crit_4 (.A(crit3), .Y(crit4));
  INVx1_ASAP7_75t_R crit_5 (.A(crit4), .Y(crit5));
  INVx1_ASAP7_75t_R crit_6 (.A(crit5), .Y(crit6));
  INVx1_ASAP7_75t_R crit_7 (.A(crit6), .Y(crit7));
  INVx1_ASAP7_75t_R crit_8 (.A(crit7), .Y(crit8));
  DFFHQNx1_ASAP7_75t_R capture_crit (.CLK(clk), .D(crit8), .QN(q_crit_n));
  INVx1_ASAP7_75t_R out_crit (.A(q_crit_n), .Y(q_crit));

  DFFHQNx1_ASAP7_75t_R launch_long (.CLK(clk), .D(d_long), .QN(long0));
  INVx1_ASAP7_75t_R long_1 (.A(long0), .Y(long1));
  INVx1_ASAP7_75t_R long_2 (.A(long1), .Y(long2));
  INVx1_ASAP7_75t_R long_3 (.A(long2), .Y(long3));
  INVx1_ASAP7_75t_R long_4 (.A(long3), .Y(long4));
  INVx1_ASAP7_75t_R long_5 (.A(long4), .Y(long5));
  INVx1_ASAP7_75t_R long_6 (.A(long5), .Y(long6));
  INVx1_ASAP7_75t_R long_7 (.A(long6), .Y(long7));
  INVx1_ASAP7_75t_R long_8 (.A(long7), .Y(long8));
  DFFHQNx1_ASAP7_75t_R capture_long (.CLK(clk), .D(long8), .QN(q_long_n));
  INVx1_ASAP7_75t_R out_long (.A(q_long_n), .Y(q_long));

  DFFHQNx1_ASAP7_75t_R launch_short (.CLK(clk), .D(d_short), .QN(short0));
  INVx1_ASAP7_75t_R short_1 (.A(short0), .Y(short1));
  INVx1_ASAP7_75t_R short_2 (.A(short1), .Y(short2));
  DFFHQNx1_ASAP7_75t_R capture_short (.CLK(clk), .D(short2), .QN(q_short_n));
  INVx1_ASAP7_75t_R out_short (.A(q_short_n), .Y(q_short));
endmodule
