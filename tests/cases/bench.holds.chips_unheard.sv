// expect HOLD_TIMEOUTS behind the grant of channel 6 frame 30
module chips_unheard_fault;

  // a channel's chips no longer count against the quiet rule, only its words at the reassembler
  initial force dsb_code_table.channel_running = dsb_code_table.channel_active;

endmodule

bind dsb_code_table chips_unheard_fault u_chips_unheard_fault ();
