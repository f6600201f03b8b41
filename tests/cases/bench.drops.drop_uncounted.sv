// expect DROPS of channel 1
module drop_uncounted_fault;

  // a chip dropped at the equalizer input never reaches the drop counter
  initial force dsb_eq_channel.overflow = 1'b0;

endmodule

bind dsb_eq_channel drop_uncounted_fault u_drop_uncounted_fault ();
