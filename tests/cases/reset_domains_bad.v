// the mac side's reset takes rst_core_n through an AND, and a flop on a gated clk_mac
// is cleared from a clk_core flop; both must be reported, the rest must not
module reset_domains_bad(clk_core, clk_mac, rst_core_n, rst_mac_n, test_mode, scan_en, in_data, out_data);
  input clk_core;
  input clk_mac;
  input rst_core_n;
  input rst_mac_n;
  input test_mode;
  input scan_en;
  input [1:0] in_data;
  output [1:0] out_data;
  wire either_rst_n;
  wire core_stage1;
  wire core_stage2;
  wire core_rst_n;
  wire alive;
  wire alive_n;
  wire mac_clock;
  wire gated_clock;
  wire enable;
  wire [1:0] link_stage;
  wire high;

  // core reset, in its own domain
  sg13g2_dfrbpq_1 \u_core_reset.stage1$_DFF_PN0_  (.Q(core_stage1), .CLK(clk_core), .D(high), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_core_reset.stage2$_DFF_PN0_  (.Q(core_stage2), .CLK(clk_core), .D(core_stage1), .RESET_B(rst_core_n));
  sg13g2_mux2_1 \u_core_reset.bypass  (.X(core_rst_n), .A0(core_stage2), .A1(rst_core_n), .S(test_mode));
  sg13g2_dfrbpq_1 \u_alive.flag$_DFF_PN0_  (.Q(alive), .CLK(clk_core), .D(high), .RESET_B(core_rst_n));
  sg13g2_tiehi \u_tie  (.L_HI(high));

  // mac side cleared by either reset
  sg13g2_and2_1 \u_link.either  (.X(either_rst_n), .A(rst_mac_n), .B(rst_core_n));
  sg13g2_dfrbpq_1 \u_link.stage[0]$_DFF_PN0_  (.Q(link_stage[0]), .CLK(clk_mac), .D(high), .RESET_B(either_rst_n));
  sg13g2_dfrbpq_1 \u_link.stage[1]$_DFF_PN0_  (.Q(link_stage[1]), .CLK(clk_mac), .D(link_stage[0]), .RESET_B(either_rst_n));

  // a flop on a buffered, gated clk_mac cleared from clk_core
  sg13g2_buf_1 \u_clock_buffer  (.X(mac_clock), .A(clk_mac));
  sg13g2_and2_1 \u_enable  (.X(enable), .A(in_data[1]), .B(link_stage[1]));
  sg13g2_slgcp_1 \u_gate  (.GCLK(gated_clock), .CLK(mac_clock), .GATE(enable), .SCE(scan_en));
  sg13g2_inv_1 \u_alive_invert  (.Y(alive_n), .A(alive));
  sg13g2_dfrbpq_1 \u_ready.held$_DFF_PN0_  (.Q(out_data[0]), .CLK(gated_clock), .D(in_data[0]), .RESET_B(alive_n));

  // mac flop on its own reset
  sg13g2_dfrbpq_1 \u_own.flag$_DFF_PN0_  (.Q(out_data[1]), .CLK(clk_mac), .D(in_data[1]), .RESET_B(rst_mac_n));
endmodule
