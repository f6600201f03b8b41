source flow/common.tcl

read_db $out/groute.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_capacity
read_guides $out/groute.guide

# fillers go in before the wires, so that the router sees them
filler_placement $filler_cells
check_placement
global_connect

detailed_route -output_drc $out/route_drc.rpt -verbose 1
check_antennas -report_file $out/route_antenna.rpt
check_routed_wiring

# the database is saved ahead of extraction, which drops the router's patches
save_stage route

extract_for_timing $out/route.spef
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
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -digits 3
