// expect the grant of channel 2 frame 6 was not written at once
module skipped_not_last_fault;

  // the marker of a skipped interval leaves without its last-interval bit, so it never releases its list
  logic frame_last;

  always @(posedge dsb_tracker.take_clk)
    frame_last <= dsb_tracker.s0_frame_last & ~dsb_tracker.s0_skipped;

  initial force dsb_tracker.s1_frame_last = frame_last;

endmodule

bind dsb_tracker skipped_not_last_fault u_skipped_not_last_fault ();
