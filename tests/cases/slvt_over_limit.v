// Netlist with four SLVT cells of six, over the SLVT limit, one of them outside the policy units.
module slvt_over_limit (core_clk, ahb_hclk, enable, result);
  input core_clk;
  input ahb_hclk;
  input enable;
  output result;
  wire gated_clk;
  wire next_row;
  wire row;
  wire pick;
  wire picked;

  ICGx2_ASAP7_75t_SL \u_conn_state.u_gate  (.CLK(core_clk), .ENA(enable), .SE(enable), .GCLK(gated_clk));
  INVx1_ASAP7_75t_SL _101_ (.A(enable), .Y(next_row));
  SDFHx1_ASAP7_75t_SL \u_conn_state.row_q  (.CLK(gated_clk), .D(next_row), .SE(enable), .SI(enable), .QN(row));
  NAND2xp5_ASAP7_75t_SL \u_issue.pick_nand  (.A(row), .B(enable), .Y(pick));
  SDFHx1_ASAP7_75t_L \u_issue.pick_q  (.CLK(core_clk), .D(pick), .SE(enable), .SI(enable), .QN(picked));
  BUFx2_ASAP7_75t_L \u_drain.result_buf  (.A(picked), .Y(result));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
