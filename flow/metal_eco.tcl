source flow/common.tcl

# a metal-only change on a routed level of a release build: the change file connects
# spare cells and revision ties by name, and only wires and vias may change
set start_time [clock seconds]
set start $::env(START)
read_db $start/final.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/rc/$design.tcl
set_route_capacity

extract_for_timing $out/metal_eco_start.spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "release: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# markers of a router DRC report, each a type line with its sources and box below
proc drc_markers {report} {
  set handle [open $report]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set markers 0
  foreach line $lines {
    if {[regexp {^violation type: } $line]} {
      incr markers
    } elseif {![regexp {^\s+(srcs:|bbox =)} $line]} {
      error "metal eco: $report has a line that is not read: $line"
    }
  }
  return $markers
}

# no cell came, went, moved or changed size
proc check_cells {when} {
  global block before
  set after [cell_places $block]
  set added [llength [lmap name [dict keys $after] {if {[dict exists $before $name]} continue; set name}]]
  set removed [llength [lmap name [dict keys $before] {if {[dict exists $after $name]} continue; set name}]]
  set moved 0
  set resized 0
  dict for {name place} $before {
    if {[dict exists $after $name]} {
      lassign $place master location orient
      lassign [dict get $after $name] new_master new_location new_orient
      if {$master ne $new_master} {
        incr resized
      }
      if {$location ne $new_location || $orient ne $new_orient} {
        incr moved
      }
    }
  }
  puts "metal eco: $when, cells added $added, removed $removed, moved $moved, resized $resized"
  if {$added + $removed + $moved + $resized > 0} {
    error "metal eco: the change touched cells, not only wires"
  }
}

proc wire_layers {nets} {
  set layers {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        dict incr layers [$layer getName]
      }
    }
  }
  return $layers
}

# the touched nets routed again. The router's own antenna cure is left out, since it may add
# cells, and a violation that remains is bridged in metal alone
proc route_touched {name} {
  global out
  global_route -end_incremental
  detailed_route -output_drc $out/${name}_drc.rpt -verbose 1 {*}[route_without_cells_options]
  set antennas [check_antennas -report_file $out/${name}_antenna.rpt]
  puts "metal eco: $name, $antennas antenna violations after routing"
  if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $out/${name}_bridged_drc.rpt -verbose 1 {*}[route_without_cells_options]
    set antennas [check_antennas -report_file $out/${name}_bridged_antenna.rpt]
    puts "metal eco: $name, $antennas antenna violations after bridging"
  }
}

# edits of the change file; every net that an edit touches is routed again
set touched {}

proc pin_of {name} {
  global block
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "metal eco: no cell [string range $name 0 [expr {$slash - 1}]]"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $name"
  }
  return $iterm
}

# the net on a pin; an output left open gets a net of its own
proc net_of {name} {
  global block
  set iterm [pin_of $name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    if {![$iterm isOutputSignal]} {
      error "metal eco: input $name is open"
    }
    set net [odb::dbNet_create $block eco_[plain_name [string map {/ _ . _} $name]]]
    connect_pin $iterm $net
  }
  return [$net getName]
}

proc connect_pin {iterm net} {
  global touched
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  $inst setDoNotTouch $held
}

# connect a pin to a net, given by name
proc eco_connect {pin net_name} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal eco: no net $net_name"
  }
  connect_pin [pin_of $pin] $net
  puts "metal eco: $pin to $net_name"
}

# the input pins on a net, other than those given
proc eco_loads {net_name args} {
  global block
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ni $args} {
      lappend loads $name
    }
  }
  return $loads
}

# a spare is free while every input stays on its group's tie cells
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# the free spare of a kind nearest to a point
proc free_spare {block kind x y} {
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match spare_*_$kind [$inst getName]] || ![spare_free $inst]} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "metal eco: no free spare $kind"
  }
  return $best
}

set before [cell_places $block]
global_route -start_incremental
source $::env(CHANGE)
check_cells "after the change file"

# nets that lost their last load go, and the rest are routed again
set layers_before [wire_layers [lmap name [dict keys $touched] {$block findNet $name}]]
set nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    puts "metal eco: $name drives nothing and is removed"
    set held {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
      }
    }
    odb::dbNet_destroy $net
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    continue
  }
  lappend nets $net
}
set rerouted [lmap net $nets {$net getName}]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
route_touched metal_eco

# a hold miss takes the nearest free spare delay cell ahead of its endpoint
set hold_rounds 0
set hold_pins {}
extract_for_timing $out/metal_eco_route.spef
while {[worst_slack -min] < 0 && $hold_rounds < 2} {
  incr hold_rounds
  set touched {}
  global_route -start_incremental

  # endpoints and slacks are read before any edit, and each path search before the next,
  # because a new search or an edit leaves the paths of the last one stale
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set setups {}
  foreach {pin hold} $misses {
    dict set setups $pin [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0] slack]
  }
  foreach {pin hold} $misses {
    set setup [dict get $setups $pin]
    set iterm [pin_of $pin]
    lassign [[$iterm getInst] getLocation] x y
    set delay [free_spare $block delay $x $y]
    set net [odb::dbNet_create $block eco_hold_[$delay getName]]
    connect_pin [$delay findITerm A] [$iterm getNet]
    connect_pin [$delay findITerm X] $net
    connect_pin $iterm $net
    puts [format "metal eco: hold at %s, hold %.3f ns and setup %.3f ns, %s ahead of it" \
      $pin $hold $setup [$delay getName]]
    lappend hold_pins $pin
  }
  set nets [lmap name [dict keys $touched] {$block findNet $name}]
  lappend rerouted {*}[dict keys $touched]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_touched metal_eco_hold$hold_rounds
  extract_for_timing $out/metal_eco_route.spef
}
foreach pin [lsort -unique $hold_pins] {
  set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $pin]] 0] slack]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0] slack]
  puts [format "metal eco: after the hold repair %s has hold %.3f ns and setup %.3f ns" $pin $hold $setup]
}

check_cells "after routing"

# an antenna violation or a DRC marker left after routing stops the stage
set antennas [check_antennas -report_file $out/final_antenna.rpt]
check_routed_wiring
drt::check_drc -output_file $out/final_drc.rpt
set markers [drc_markers $out/final_drc.rpt]
puts "metal eco: $antennas antenna violations and $markers DRC markers at the end"
if {$antennas > 0 || $markers > 0} {
  error "metal eco: $antennas antenna violations and $markers DRC markers left, see final_antenna.rpt and final_drc.rpt"
}

set rerouted [lsort -unique $rerouted]
set layers_after [wire_layers [lmap name $rerouted {$block findNet $name}]]
foreach layer [lsort -unique [concat [dict keys $layers_before] [dict keys $layers_after]]] {
  set count_before [expr {[dict exists $layers_before $layer] ? [dict get $layers_before $layer] : 0}]
  set count_after [expr {[dict exists $layers_after $layer] ? [dict get $layers_after $layer] : 0}]
  puts "metal eco: $layer, $count_before wire steps of the changed nets before, $count_after after"
}

save_stage final
extract_for_timing $out/final.spef
write_sdc $out/final.sdc
puts [format "metal eco: %d nets routed again, %d hold rounds, setup %.3f -> %.3f ns, hold %.3f -> %.3f ns, %d s" \
  [llength $rerouted] $hold_rounds $setup_before [worst_slack -max] $hold_before [worst_slack -min] \
  [expr {[clock seconds] - $start_time}]]
if {[worst_slack -min] < 0} {
  error "metal eco: hold missed after $hold_rounds rounds"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -digits 3
