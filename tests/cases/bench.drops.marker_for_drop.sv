// expect sent a last marker for channel 1 frame 4
module marker_for_drop_fault;

  // an fe_first dropped at the equalizer input is refused at the writer as well, so its interval gives a skipped
  // marker from a spare entry once the chips taken before it have left the equalizer
  for (genvar c = 0; c < 4; c++) begin : g_chan
    logic owed;
    logic inject;
    dsb_pkg::interval_info_t info;

    assign inject = owed & dsb_partition.u_eq.g_channel[c].u_channel.empty & ~dsb_partition.eq_valid[c];

    always @(posedge dsb_partition.clk_core)
      if (dsb_partition.chip_valid[c] && dsb_partition.chip_first && !dsb_partition.u_eq.g_channel[c].u_channel.push) begin
        owed <= 1'b1;
        info <= dsb_partition.chip_info[c];
      end else if (inject) begin
        owed <= 1'b0;
      end

    initial begin
      owed = 1'b0;
      force dsb_partition.u_writer.g_channel[c].u_channel.take_spare =
        (dsb_partition.u_writer.g_channel[c].u_channel.refuse & dsb_partition.u_writer.g_channel[c].u_channel.spare_available) | inject;
      force dsb_partition.u_writer.g_channel[c].u_channel.chip_info = inject ? info : dsb_partition.eq_info[c];
    end
  end

endmodule

bind dsb_partition marker_for_drop_fault u_marker_for_drop_fault ();
