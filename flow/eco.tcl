source flow/common.tcl

read_db $out/route.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -for_timing -ext_model_file $rc_rules
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "routed: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# the last violations are repaired on the routed design, which is routed and extracted
# again after each round; a design that meets the margins is left as it is
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0
}
if {$setup_before < $eco_setup_margin || $hold_before < 0} {
  repair_routed_timing -extract_args [list -ext_model_file $rc_rules] -hold_margin $eco_hold_margin \
    -setup_margin $eco_setup_margin
}

check_antennas -report_file $out/final_antenna.rpt
check_wiring
detailed_route -check_only -output_drc $out/final_drc.rpt

# the database is saved ahead of the last extraction, which drops the router's patches
save_stage final

extract_parasitics -ext_model_file $rc_rules
write_spef $out/final.spef
extract_parasitics -for_timing -ext_model_file $rc_rules
write_sdc $out/final.sdc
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
report_checks -path_delay min -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -digits 3
report_design_area
