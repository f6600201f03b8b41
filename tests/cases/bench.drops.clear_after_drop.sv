// expect modem 5 channel 5 frame 22 interval 0 code
module clear_after_drop_fault;

  // the fe_first taken after a dropped one that took a load clears the delay line, as if it had taken the load
  logic [3:0] owed;

  for (genvar c = 0; c < 4; c++) begin : g_chan
    always @(posedge dsb_partition.clk_core)
      if (dsb_partition.u_fe.align_taken[c] && !dsb_partition.u_eq.g_channel[c].u_channel.push)
        owed[c] <= 1'b1;
      else if (dsb_partition.u_eq.g_channel[c].u_channel.push_first)
        owed[c] <= 1'b0;

    initial begin
      owed[c] = 1'b0;
      force dsb_partition.u_eq.g_channel[c].u_channel.align_taken = dsb_partition.u_fe.align_taken[c] | owed[c];
    end
  end

endmodule

bind dsb_partition clear_after_drop_fault u_clear_after_drop_fault ();
