// Three links behind their isolation gates, with a hold buffer and an inverter pair on the way
module gironde_smu (core_clk, rast_valid, rast_qx, tex_req_valid, tex_req_u, fill_rsp_valid, fill_rsp_data, taken);
  input core_clk;
  input rast_valid;
  input [1:0] rast_qx;
  input [1:0] tex_req_valid;
  input [1:0] tex_req_u;
  input fill_rsp_valid;
  input fill_rsp_data;
  output [4:0] taken;
  wire qx_0;
  wire qx_1;
  wire qx_1_held;
  wire u_0;
  wire u_1;
  wire data_0;
  wire rast_valid_0;
  wire lane_valid_0;
  wire lane_valid_1;
  wire fill_valid_0;
  wire fill_valid_1;
  wire fill_valid_2;
  wire qx_isolated_0;
  wire qx_isolated_1;
  wire u_isolated_0;
  wire u_isolated_1;
  wire data_isolated_0;

  HB1xp67_ASAP7_75t_L input1 (.A(rast_qx[0]), .Y(qx_0));
  HB1xp67_ASAP7_75t_L input2 (.A(rast_qx[1]), .Y(qx_1));
  BUFx2_ASAP7_75t_L hold3 (.A(qx_1), .Y(qx_1_held));
  HB1xp67_ASAP7_75t_L input4 (.A(tex_req_u[0]), .Y(u_0));
  HB1xp67_ASAP7_75t_L input5 (.A(tex_req_u[1]), .Y(u_1));
  HB1xp67_ASAP7_75t_L input6 (.A(fill_rsp_data), .Y(data_0));
  BUFx2_ASAP7_75t_L input7 (.A(rast_valid), .Y(rast_valid_0));
  BUFx2_ASAP7_75t_L input8 (.A(tex_req_valid[0]), .Y(lane_valid_0));
  BUFx2_ASAP7_75t_L input9 (.A(tex_req_valid[1]), .Y(lane_valid_1));
  BUFx2_ASAP7_75t_L input10 (.A(fill_rsp_valid), .Y(fill_valid_0));
  INVx1_ASAP7_75t_L inverter11 (.A(fill_valid_0), .Y(fill_valid_1));
  INVx1_ASAP7_75t_L inverter12 (.A(fill_valid_1), .Y(fill_valid_2));

  AND2x2_ASAP7_75t_L \u_rast_qx_isolate.g_bit[0].u_and  (.A(qx_0), .B(rast_valid_0), .Y(qx_isolated_0));
  AND2x2_ASAP7_75t_L \u_rast_qx_isolate.g_bit[1].u_and  (.A(qx_1_held), .B(rast_valid_0), .Y(qx_isolated_1));
  AND2x2_ASAP7_75t_L \g_lane[0].u_tex_req_u_isolate.g_bit[0].u_and  (.A(u_0), .B(lane_valid_0), .Y(u_isolated_0));
  AND2x2_ASAP7_75t_L \g_lane[1].u_tex_req_u_isolate.g_bit[0].u_and  (.A(u_1), .B(lane_valid_1), .Y(u_isolated_1));
  AND2x2_ASAP7_75t_L \u_fill_rsp_data_isolate.g_bit[0].u_and  (.A(data_0), .B(fill_valid_2), .Y(data_isolated_0));

  DFFHQNx1_ASAP7_75t_L \qx_q[0]$_DFF_P_  (.CLK(core_clk), .D(qx_isolated_0), .QN(taken[0]));
  DFFHQNx1_ASAP7_75t_L \qx_q[1]$_DFF_P_  (.CLK(core_clk), .D(qx_isolated_1), .QN(taken[1]));
  DFFHQNx1_ASAP7_75t_L \u_q[0]$_DFF_P_  (.CLK(core_clk), .D(u_isolated_0), .QN(taken[2]));
  DFFHQNx1_ASAP7_75t_L \u_q[1]$_DFF_P_  (.CLK(core_clk), .D(u_isolated_1), .QN(taken[3]));
  DFFHQNx1_ASAP7_75t_L \data_q[0]$_DFF_P_  (.CLK(core_clk), .D(data_isolated_0), .QN(taken[4]));
endmodule
