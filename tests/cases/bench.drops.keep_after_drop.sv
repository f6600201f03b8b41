// expect (modem 1 interval 2 position
module keep_after_drop_fault;

  // the queue takes the chips that follow a drop, so they join the interval before the dropped fe_first
  initial force dsb_eq_channel.discarding = 1'b0;

endmodule

bind dsb_eq_channel keep_after_drop_fault u_keep_after_drop_fault ();
