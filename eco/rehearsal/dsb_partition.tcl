# a skipped interval that ends a frame counts in INTERVALS (Specification, Appendix: ECO
# rehearsal changes), on spare group 38 beside the tracker's stage 1
set target {u_tracker.s1_skipped$_DFF_P_}

# eco_frame_end: the spare flop takes s0_frame_last on the plain core clock, its reset pin
# on the target's tie-high net like every flop without a reset
eco_connect spare_38_flop/D [net_of {u_tracker.s0_frame_last$_DFFE_PP_/Q}]
eco_connect spare_38_flop/CLK [net_of {u_read.u_sequencer.info\[14\]$_DFFE_PP0P_/CLK}]
eco_connect spare_38_flop/RESET_B [net_of $target/RESET_B]

# s1_skipped takes s0_skipped and not eco_frame_end
eco_connect spare_38_inverter/A [net_of spare_38_flop/Q]
eco_connect spare_38_and2/A [net_of $target/D]
eco_connect spare_38_and2/B [net_of spare_38_inverter/Y]
eco_connect $target/D [net_of spare_38_and2/X]
