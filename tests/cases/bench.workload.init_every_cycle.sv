// expect TRK_INIT
module init_every_cycle_fault;

  // the tracker loads TRK_INIT in every cycle that it holds a code of interval 0, not once in beat 1
  initial force dsb_tracker.init_load = dsb_tracker.s0_valid & ~dsb_tracker.s0_marker & dsb_tracker.s0_first;

endmodule

bind dsb_tracker init_every_cycle_fault u_init_every_cycle_fault ();
