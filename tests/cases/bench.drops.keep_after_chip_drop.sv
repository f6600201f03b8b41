// expect modem 10 channel 10 frame 41 interval 0 code
module keep_after_chip_drop_fault;

  // only a dropped fe_first makes the queue drop the chips after it, so a chip dropped in mid-interval loses
  // itself alone and the interval goes on without it
  logic discarding;

  always @(posedge dsb_eq_channel.clk or negedge dsb_eq_channel.rst_n)
    if (!dsb_eq_channel.rst_n)
      discarding <= 1'b0;
    else if (dsb_eq_channel.push_first)
      discarding <= 1'b0;
    else if (dsb_eq_channel.chip_valid && dsb_eq_channel.chip_first && !dsb_eq_channel.push)
      discarding <= 1'b1;

  initial force dsb_eq_channel.discarding = discarding;

endmodule

bind dsb_eq_channel keep_after_chip_drop_fault u_keep_after_chip_drop_fault ();
