# a bad change, on which the ECO stage must stop: the delay cells of the free spare groups
# nearest to and farthest from the tracker's cfg_issued register share a new net that
# nothing drives. With no diffusion on the net no bridge lowers the antenna ratio of its
# gates
set register [[pin_of {u_tracker.cfg_issued$_DFF_PP0_/Q}] getInst]
lassign [$register getLocation] x y
set nearest [free_spare $block delay $x $y]
set farthest $nearest
foreach inst [$block getInsts] {
  if {[string match spare_*_delay [$inst getName]] && [spare_free $inst]} {
    lassign [$inst getLocation] spare_x spare_y
    lassign [$farthest getLocation] far_x far_y
    if {abs($spare_x - $x) + abs($spare_y - $y) > abs($far_x - $x) + abs($far_y - $y)} {
      set farthest $inst
    }
  }
}
odb::dbNet_create $block eco_undriven
eco_connect [$nearest getName]/A eco_undriven
eco_connect [$farthest getName]/A eco_undriven
