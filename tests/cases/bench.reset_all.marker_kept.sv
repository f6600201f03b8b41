// expect INTERVALS after rst_core_n with results held
module marker_kept_fault (
  input logic rst_n,
  input logic marker_pending
);

  logic pending_at_reset;

  // a marker that waits behind the last code of an interval outlives rst_core_n
  always @(negedge rst_n)
    pending_at_reset = marker_pending;

  always @(posedge rst_n)
    if (pending_at_reset)
      dsb_tracker.marker_pending = 1'b1;

endmodule

bind dsb_tracker marker_kept_fault u_marker_kept_fault (
  .rst_n          (rst_n),
  .marker_pending (marker_pending)
);
