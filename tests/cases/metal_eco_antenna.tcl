# a test change with long new wires to small gates, which leaves an antenna violation after
# routing: the delay cells of the twelve free spare groups farthest from the tracker's
# cfg_issued register join that register's Q. With fewer such wires the release 1.2 layout
# was routed clean in some of the tries
set register {u_tracker.cfg_issued$_DFF_PP0_}
lassign [[[pin_of $register/Q] getInst] getLocation] x y
set net [net_of $register/Q]
set delays {}
foreach inst [$block getInsts] {
  if {[string match spare_*_delay [$inst getName]] && [spare_free $inst]} {
    lassign [$inst getLocation] spare_x spare_y
    lappend delays [list [$inst getName] [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
  }
}
foreach delay [lrange [lsort -integer -decreasing -index 1 $delays] 0 11] {
  eco_connect [lindex $delay 0]/A $net
}
