source flow/common.tcl

read_db $out/cts.odb
read_libraries
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_routing_layers -signal $signal_layers -clock $clock_layers

# capacity held back per layer
# Metal2 loses most, since the cells' pins crowd it
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -guide_file $out/groute.guide -congestion_report_file $out/groute_congestion.rpt -verbose

# slow corner on the routed estimate
estimate_parasitics -global_routing
report_clock_skew -setup -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout -digits 3
report_design_area
save_stage groute
