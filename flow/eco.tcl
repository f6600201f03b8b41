source flow/common.tcl

read_db $out/route.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/rc/$design.tcl
set_route_capacity

extract_for_timing $out/eco_0.spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "routed: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# placement and connections of every cell, to find what a repair round changed
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets \
      [$inst getPlacementStatus]]
  }
  return $states
}

proc changed_nets {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved 1
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location orient nets
      set moved [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] \
        || $orient ne [$inst getOrient]}]
    }
    set index 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        if {$moved || [lindex $nets $index] ne [$net getName]} {
          dict set changed [$net getName] $net
        }
      }
      incr index
    }
  }
  dict values $changed
}

# unchanged cells stay where they are while the new and resized ones are legalized
proc hold_cells {block before} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus FIRM
    }
  }
}

proc release_cells {block before} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 4]
    }
  }
}

# the last violations are repaired on the routed design in a few rounds, each of which
# routes the changed nets again and extracts anew; a design that meets the margins and the
# slew and capacitance limits is left as it is. A slew limit can fail only once the wires
# are routed, as a memory pin's 0.595 ns did behind a repair inverter 460 um away
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0
}
# a load within this share of its limit counts as a violation, for a level whose sign-off
# reads the wires' capacitance above this extraction
if {![info exists eco_cap_margin]} {
  set eco_cap_margin 0
}
proc electrical_violations {cap_margin} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$count == 0 && [sta::max_capacitance_check_slack_limit] < $cap_margin / 100.0} {
    set count 1
  }
  return $count
}
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set electrical [electrical_violations $eco_cap_margin]
  if {$setup >= $eco_setup_margin && $hold >= 0 && $electrical == 0} {
    break
  }
  set before [cell_states $block]

  remove_fillers
  set fences [lift_fences $block]
  global_route -start_incremental
  if {$electrical > 0} {
    repair_design -cap_margin $eco_cap_margin
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  restore_fences $block $fences
  hold_cells $block $before
  detailed_placement
  release_cells $block $before
  filler_placement $filler_cells
  check_placement
  global_connect

  set nets [changed_nets $block $before]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc_$round.rpt -verbose 1

  extract_for_timing $out/eco_$round.spef
  puts [format "eco round %d: %d nets routed again, setup %.3f ns, hold %.3f ns, %d slew and capacitance violations with the margin" \
    $round [llength $nets] [worst_slack -max] [worst_slack -min] \
    [electrical_violations $eco_cap_margin]]
}
puts "eco rounds: [expr {$round - 1}]"

check_antennas -report_file $out/final_antenna.rpt
check_routed_wiring
drt::check_drc -output_file $out/final_drc.rpt

# the database is saved ahead of the last extraction, which drops the router's patches
save_stage final

extract_for_timing $out/final.spef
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
