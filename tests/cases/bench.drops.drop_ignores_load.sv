// expect ALIGN of channel 5 after its dropped fe_first
module drop_ignores_load_fault;

  // an fe_first that the equalizer input drops leaves a pending load to the next fe_first that is taken
  logic [3:0] take;

  for (genvar c = 0; c < 4; c++) begin : g_chan
    assign take[c] = dsb_partition.u_fe.g_chan[c].hit_first & dsb_partition.u_fe.align_pending[c]
                     & ~dsb_partition.u_fe.align_load[c] & dsb_partition.u_eq.g_channel[c].u_channel.push;
  end

  initial force dsb_partition.u_fe.take = take;

endmodule

bind dsb_partition drop_ignores_load_fault u_drop_ignores_load_fault ();
