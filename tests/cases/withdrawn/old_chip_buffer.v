module old_chip_buffer (input clk, output [63:0] q);
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (.A_CLK(clk), .A_DOUT(q));
endmodule
