// a channel's chips no longer count, so only its words at the reassembler keep it from being quiet
module chips_unheard (
  input logic clk
);

  always @(negedge clk)
    force dsb_code_table.channel_running = dsb_code_table.channel_active;

endmodule

bind dsb_code_table chips_unheard u_chips_unheard (
  .clk (clk)
);
