source flow/common.tcl

read_db $out/stitch.odb

read_corners
read_constraints
set block [ord::get_db_block]
set fences [lift_fences $block]

source flow/rc/$design.tcl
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
if {[info exists cts_cluster_diameter]} {
  set_cts_config -sink_clustering_max_diameter $cts_cluster_diameter
}
set tree_options {}
if {[info exists cts_apply_ndr]} {
  lappend tree_options -apply_ndr $cts_apply_ndr
}

# the tree is sized on the clock nets' own wire values, which see less coupling than the
# signal wires on the same layers; the repairs after it take the signal values again. The
# skew bound is passed by the tool's hook, since OpenROAD's tree builder takes none
source flow/rc/${design}_clock.tcl
clock_tree_synthesis {*}$tree_options {*}[clock_tree_skew_options $cts_max_skew $cts_useful_skew]
set_propagated_clock [all_clocks]
source flow/rc/$design.tcl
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
# each macro pin is driven by a buffer of its own, hung on the net of the ungated tree, in
# phase and with a free load, that brings the pin closest to its aim at the slow corner.
# The buffer stands beside the net's driver and takes the long wire to the macro, which
# on the tree net itself slowed every register below it by up to 0.1 ns
# a tap is tried with each of the buffers listed, since the wire from the tree net to the
# macro can be long and a stronger buffer brings the pin earlier
set tap_masters [lmap master $macro_clock_buffers {[ord::get_db] findMaster $master}]
set tap_master [lindex $tap_masters 0]
set tap_index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [pin_location $iterm] x y
  set neighbours [neighbour_pins $block $root $x $y $macro_clock_radius]
  if {![llength $neighbours]} {
    error "$name: no register within $macro_clock_radius um"
  }
  set aim [expr {[mean_arrival $neighbours slow] - $macro_clock_lead}]

  set buffer [odb::dbInst_create $block $tap_master macro_clock_buffer_$tap_index]
  set tap_net [odb::dbNet_create $block macro_clock_$tap_index]
  $tap_net setSigType CLOCK
  [$buffer findITerm X] connect $tap_net
  $iterm connect $tap_net
  $buffer setPlacementStatus PLACED
  incr tap_index

  set candidates {}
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
    lappend candidates [list [clock_arrival $driver slow] $net_name [$output getInst]]
  }
  if {![llength $candidates]} {
    error "$name: no tree net within $macro_clock_reach um"
  }

  # the buffer's own stage, from a first try, sets the arrival wanted at the tap
  set stage 0.0
  set best {}
  for {set round 0} {$round < 2} {incr round} {
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
      list [expr {abs([lindex $candidate 0] + $stage - $aim)}] {*}[lrange $candidate 1 2]
    }]]
    set tries [expr {$round ? $macro_clock_tries : 1}]
    foreach candidate [lrange $ranked 0 [expr {$tries - 1}]] {
      lassign $candidate -> net_name driver_inst
      set net [$block findNet $net_name]
      lassign [$driver_inst getLocation] dx dy
      $buffer setLocation $dx $dy
      [$buffer findITerm A] connect $net
      foreach master [expr {$round ? $tap_masters : [list $tap_master]}] {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins $name] slow]
        set miss [expr {abs($arrival - $aim)}]
        puts [format "%s tried on %s with %s: %.3f ns from its aim" $name $net_name [$master getName] $miss]
        if {!$round} {
          foreach term [$driver_inst getITerms] {
            if {[$term getIoType] eq "OUTPUT"} {
              set driver_pin [get_pins [$driver_inst getName]/[[$term getMTerm] getName]]
            }
          }
          set stage [expr {$arrival - [clock_arrival $driver_pin slow]}]
        }
        if {![llength $best] || $miss < [lindex $best 0]} {
          set best [list $miss $net $driver_inst $master]
        }
      }
      [$buffer findITerm A] disconnect
    }
  }
  lassign $best miss net driver_inst master
  lassign [$driver_inst getLocation] dx dy
  $buffer setLocation $dx $dy
  $buffer swapMaster $master
  [$buffer findITerm A] connect $net
  puts [format "%s on %s through %s (%s), stage %.3f ns, %d registers within %d um" $name [$net getName] \
    [$buffer getName] [$master getName] $stage [llength $neighbours] $macro_clock_radius]
}
estimate_parasitics -placement

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_fences $block $fences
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
