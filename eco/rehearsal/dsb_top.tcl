# revision 2 to 3: bit 0 of the field leaves its low tie for its high tie
set bit {u_parser.u_regs.u_revision.gen_bit\[0\]}
foreach load [eco_loads [net_of $bit.u_low/L_LO]] {
  eco_connect $load [net_of $bit.u_high/L_HI]
}
