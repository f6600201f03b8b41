// expect modem 35 channel 3 frame 205
module spare_entry_fault #(
  parameter logic [1:0] CHANNEL = 2'd0
);

  // the first spare entry of channel 3 never takes a marker, so its markers carry the reset fields
  if (CHANNEL == 2'd3) begin : g_fault
    initial force dsb_writer_channel.g_spare[0].gclk = 1'b0;
  end

endmodule

bind dsb_writer_channel spare_entry_fault #(.CHANNEL(CHANNEL)) u_spare_entry_fault ();
