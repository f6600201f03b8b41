source flow/common.tcl

read_db $out/cts.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/rc/$design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the abstract of a hardened block states no gate area on its pins, so the router's antenna
# check can't see a long top wire into a block's input or out of its output; a diode goes
# beside every block input and every top gate that a block drives
if {[info exists block_antenna_cell]} {
  block_edge_diodes $block $block_antenna_cell
  join_regions $block
  detailed_placement
  check_placement
  global_connect
}

set_route_capacity
global_route -congestion_report_file $out/groute_congestion_first.rpt -verbose

# repair on the routed estimates; cells that move or come in are routed again
estimate_parasitics -global_routing
global_route -start_incremental
set fences [lift_fences $block]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_fences $block $fences
detailed_placement
check_placement
file delete -force $out/groute_congestion.rpt
global_route -end_incremental -congestion_report_file $out/groute_congestion.rpt

# the route stage takes these guides, so that detailed routing follows the routes judged here
write_guides $out/groute.guide

estimate_parasitics -global_routing
report_clock_skew -setup -digits 3
foreach scene {slow fast} {
  puts "setup at $scene"
  report_check_types -scenes $scene -max_delay -digits 3
  puts "hold at $scene"
  report_check_types -scenes $scene -min_delay -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout -digits 3
report_design_area
save_stage groute
