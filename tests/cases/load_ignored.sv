module load_ignored;

  // the load bit of every queued chip reads as 0, so no load clears the delay line
  initial force dsb_eq_channel.head_taken = 1'b0;

endmodule

bind dsb_eq_channel load_ignored u_ignored ();
