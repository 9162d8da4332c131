// Strobe gates of the register file: the write gate clocks two flops and a register-group gate with a third
module gironde_smu (core_clk, scan_en, write_strobe, read_strobe, bias_write, d, q);
  input core_clk;
  input scan_en;
  input write_strobe;
  input read_strobe;
  input bias_write;
  input [5:0] d;
  output [5:0] q;
  wire write_clk;
  wire bias_clk;
  wire read_clk;
  wire read_clk_0;

  ICGx1_ASAP7_75t_L \u_regs.u_write_gate.u_icg  (.CLK(core_clk), .ENA(write_strobe), .SE(scan_en), .GCLK(write_clk));
  ICGx1_ASAP7_75t_L \u_regs.clockgate$_1  (.CLK(write_clk), .ENA(bias_write), .SE(scan_en), .GCLK(bias_clk));
  ICGx1_ASAP7_75t_L \u_regs.u_read_gate.u_icg  (.CLK(core_clk), .ENA(read_strobe), .SE(scan_en), .GCLK(read_clk));
  BUFx2_ASAP7_75t_L clkbuf_0_read_clk (.A(read_clk), .Y(read_clk_0));

  DFFHQNx1_ASAP7_75t_L \u_regs.cfg_clear_depth[0]$_DFF_P_  (.CLK(write_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \u_regs.cfg_clear_depth[1]$_DFF_P_  (.CLK(write_clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \u_regs.cfg_bias[0]$_DFFE_PP_  (.CLK(bias_clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L \u_regs.read_hold[0]$_DFF_P_  (.CLK(read_clk_0), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L \u_regs.read_hold[1]$_DFF_P_  (.CLK(read_clk_0), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_L \u_regs.ack_level$_DFF_P_  (.CLK(core_clk), .D(d[5]), .QN(q[5]));
endmodule
