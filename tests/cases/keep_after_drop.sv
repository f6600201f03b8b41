module keep_after_drop;

  // the channel takes chips again straight after a drop, as the queue did before chips were
  // dropped until the next fe_first
  initial force dsb_eq_channel.discarding = 1'b0;

endmodule

bind dsb_eq_channel keep_after_drop u_keep ();
