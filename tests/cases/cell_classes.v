module rds (core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_L _1_ (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L _2_ (.A(n1), .Y(n2));
  ICGx2_ASAP7_75t_SL \u_gate.u_cell  (.CLK(core_clk), .ENA(n2), .SE(1'b0), .GCLK(y));
  DFFHQNx1_ASAP7_75t_L \u_row.count[0]$_DFF_P_  (.CLK(core_clk), .D(n2), .QN(y));
  fakeregfile_128x64 \u_staging.u_macro  (.wclk(core_clk));
endmodule
