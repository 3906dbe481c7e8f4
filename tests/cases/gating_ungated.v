// Ten clk registers, two of them behind a clock gate: 20% gated.
module gating_ungated (clk, en, d, q);
  input clk;
  input en;
  input [9:0] d;
  output [9:0] q;
  wire gclk;
  wire [9:0] qn;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R \u_unit.held_q[0]$_DFFE_PP_  (.CLK(gclk), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_R \u_unit.held_q[1]$_DFFE_PP_  (.CLK(gclk), .D(d[1]), .QN(qn[1]));
  DFFHQNx1_ASAP7_75t_R \u_unit.free_q[0]$_DFF_P_  (.CLK(clk), .D(d[2]), .QN(qn[2]));
  DFFHQNx1_ASAP7_75t_R \u_unit.free_q[1]$_DFF_P_  (.CLK(clk), .D(d[3]), .QN(qn[3]));
  DFFHQNx1_ASAP7_75t_R \u_unit.free_q[2]$_DFF_P_  (.CLK(clk), .D(d[4]), .QN(qn[4]));
  DFFHQNx1_ASAP7_75t_R \u_unit.free_q[3]$_DFF_P_  (.CLK(clk), .D(d[5]), .QN(qn[5]));
  DFFHQNx1_ASAP7_75t_R \u_unit.free_q[4]$_DFF_P_  (.CLK(clk), .D(d[6]), .QN(qn[6]));
  DFFHQNx1_ASAP7_75t_R \u_unit.free_q[5]$_DFF_P_  (.CLK(clk), .D(d[7]), .QN(qn[7]));
  DFFHQNx1_ASAP7_75t_R \u_unit.free_q[6]$_DFF_P_  (.CLK(clk), .D(d[8]), .QN(qn[8]));
  DFFHQNx1_ASAP7_75t_R \u_unit.free_q[7]$_DFF_P_  (.CLK(clk), .D(d[9]), .QN(qn[9]));
  INVx1_ASAP7_75t_R u_out (.A(qn[0]), .Y(q[0]));
endmodule
