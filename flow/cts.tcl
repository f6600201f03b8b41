source flow/common.tcl

read_db $out/stitch.odb

read_corners
read_constraints
set block [ord::get_db_block]

set_extraction_rules_file $rc_rules
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# clock pin arrival, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# macro clock pins
# they are taken off the clock while the tree is built and hung on an earlier net after it,
# because the tree builder balances them with the registers
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $memory_master} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]: $macro_clock_pin is unconnected"
  }
  lappend macro_clocks [list $iterm [$net getName]]
  $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# clock trees
# the kit's fanout limit of 8 binds the clock nets too
set_cts_config -sink_clustering_size $cts_cluster_size
clock_tree_synthesis -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# nets of the ungated tree, with their polarity and driver
proc tree_nets {block root} {
  set found {}
  set queue [list [list [$block findNet $root] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        continue
      }
      set next NULL
      foreach term [[$iterm getInst] getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
          set output $term
          set next [$term getNet]
        }
      }
      if {$next eq "NULL"} {
        continue
      }
      set flip [expr {$inverted ^ [string match sg13g2_inv_* [$master getName]]}]
      dict set found [$next getName] [list $output $flip]
      lappend queue [list $next $flip]
    }
  }
  return $found
}

# registers near each macro clock pin, which set its aim
proc neighbour_pins {block clock x y radius} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] px py
    set distance [expr {abs([ord::dbu_to_microns $px] - $x) + abs([ord::dbu_to_microns $py] - $y)}]
    if {$distance <= $radius} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}

# macro clock taps
# each macro pin goes on the net of the ungated tree, in phase and with a free load, whose
# arrival at the pin comes closest to its aim at the slow corner
foreach entry $macro_clocks {
  lassign $entry iterm root
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [pin_location $iterm] x y
  set neighbours [neighbour_pins $block $root $x $y $macro_clock_radius]
  if {![llength $neighbours]} {
    error "$name: no register within $macro_clock_radius um"
  }
  set aim [expr {[mean_arrival $neighbours slow] - $macro_clock_lead}]

  set ranked {}
  dict for {net_name spec} [tree_nets $block $root] {
    lassign $spec output inverted
    set net [$block findNet $net_name]
    if {$inverted || [llength [$net getITerms]] > $cts_cluster_size} {
      continue
    }
    lassign [pin_location $output] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $macro_clock_reach} {
      continue
    }
    set driver [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]
    lappend ranked [list [expr {abs([clock_arrival $driver slow] - $aim)}] $net_name]
  }
  if {![llength $ranked]} {
    error "$name: no tree net within $macro_clock_reach um"
  }

  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_tries - 1}]] {
    set net [$block findNet [lindex $candidate 1]]
    $iterm connect $net
    estimate_parasitics -placement
    set miss [expr {abs([clock_arrival [get_pins $name] slow] - $aim)}]
    puts [format "%s tried on %s: %.3f ns from its aim" $name [$net getName] $miss]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $net]
    }
    $iterm disconnect
  }
  $iterm connect [lindex $best 1]
  puts "$name on [[lindex $best 1] getName], [llength $neighbours] registers within $macro_clock_radius um"
}
estimate_parasitics -placement

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# tree and macro clocks
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 3
  report_clock_latency -scenes $scene -digits 3
}
foreach entry $macro_clocks {
  lassign $entry iterm root
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [pin_location $iterm] x y
  set neighbours [neighbour_pins $block $root $x $y $macro_clock_radius]
  foreach scene {slow fast} {
    set own [clock_arrival [get_pins $name] $scene]
    set around [mean_arrival $neighbours $scene]
    puts [format "macro clock %s %s: %.3f ns, registers around %.3f ns, lead %.3f ns" \
      $name $scene $own $around [expr {$around - $own}]]
  }
}

# register latency, without clock gates and macros
foreach clock {clk_core clk_fe} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  foreach scene {slow fast} {
    set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin $scene}]]
    puts [format "registers of %s %s: %d, latency %.3f to %.3f ns, mean %.3f ns" $clock $scene \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}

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
report_check_types -max_slew -max_capacitance -max_fanout -digits 3
report_design_area
save_stage cts
