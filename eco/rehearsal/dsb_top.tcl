# revision 2 to 3: bit 0 of the field leaves its low tie for its high tie
set bit {u_parser.u_regs.u_revision.gen_bit\[0\]}
foreach load [eco_loads [net_of $bit.u_low/L_LO]] {
  eco_connect $load [net_of $bit.u_high/L_HI]
}

# every hold time-out also counts in GRANT_ERRORS (Specification, Appendix: ECO rehearsal
# changes): grant_error_event takes its old next state or hold_timeout_event, on spare
# group 10, the nearest group to the target register in the placed top (89 um)
set target {u_code_table.grant_error_event$_DFF_PN0_}
eco_connect spare_10_or2/A [net_of $target/D]
eco_connect spare_10_or2/B [net_of {u_code_table.hold_timeout_event$_DFF_PN0_/Q}]
eco_connect $target/D [net_of spare_10_or2/X]
