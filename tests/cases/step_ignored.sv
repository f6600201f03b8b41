module step_ignored;

  // the tracker takes no notice of TRK_STEP, so every coefficient update is wrong
  initial force dsb_tracker.trk_step = 6'd0;

endmodule

bind dsb_tracker step_ignored u_step_ignored ();
