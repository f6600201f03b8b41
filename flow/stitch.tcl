source flow/common.tcl

read_db $out/place.odb
read_libraries
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops by clock, in the order of scan_clocks
set domains {}
foreach clock $scan_clocks {
  set members {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
      error "[$inst getName] has no scan input"
    }
    lappend members $inst
  }
  dict set domains $clock $members
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr flop_count
  }
}
set found [tcl::mathop::+ {*}[lmap {clock members} $domains {llength $members}]]
if {$found != $flop_count} {
  error "$flop_count scan flops, of which $found belong to $scan_clocks"
}

# each clock's flops in bands across the core, west to east and back, so that
# neighbours in a chain are neighbours on the die
proc band_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# the last flop of a clock feeds a lockup latch or a scan output directly, so it is
# never a synchronizer's first stage
set order {}
foreach clock $scan_clocks {
  set members [band_order [dict get $domains $clock] $scan_band]
  set last [expr {[llength $members] - 1}]
  set index $last
  while {$index > 0 && [string match $scan_never_last [[lindex $members $index] getName]]} {
    incr index -1
  }
  lappend order {*}[lreplace $members $index $index] [lindex $members $index]
}

# equal chains; a boundary that would end a chain on a synchronizer's first stage moves
# one flop on
set chain_count [llength $scan_ports]
set ends {}
for {set chain 1} {$chain <= $chain_count} {incr chain} {
  set end [expr {($chain * [llength $order]) / $chain_count - 1}]
  while {[string match $scan_never_last [[lindex $order $end] getName]]} {
    incr end
  }
  lappend ends $end
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set clock_of {}
dict for {clock members} $domains {
  foreach inst $members {
    dict set clock_of $inst $clock
  }
}

# a lockup latch beside the last flop of a clock holds its bit for half a cycle, so the
# first flop of the next clock takes it whatever the skew between the two trees
set latch_master [$db findMaster $lockup_cell]
set tie_master [$db findMaster $tie_high_cell]
set lockups 0
proc lockup {block inst} {
  global latch_master tie_master lockups
  lassign [$inst getLocation] x y
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockups]
  set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$lockups]
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block scan_lockup_high_$lockups]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect [output_net $block $inst]
  [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
  set net [odb::dbNet_create $block scan_lockup_q_$lockups]
  [$latch findITerm Q] connect $net
  incr lockups
  return $net
}

# stitching
set report [open $out/scan_chains.txt w]
puts $report "# written by flow/stitch.tcl: chain, port in, port out, length, lockup latches, then the cells from scan in to scan out"
set start 0
foreach port $scan_ports end $ends {
  lassign $port in_name out_name
  set chain [lrange $order $start $end]
  set start [expr {$end + 1}]

  set in_net [port_net $block $in_name]
  set previous [odb::dbNet_create $block [plain_name $in_name]_buffered]
  port_buffer $block [$block findBTerm $in_name] $in_net $previous
  set last_inst ""
  set last_clock ""
  set cells {}
  set chain_lockups 0
  foreach inst $chain {
    set clock [dict get $clock_of $inst]
    if {$last_clock ne "" && $clock ne $last_clock} {
      set previous [lockup $block $last_inst]
      lappend cells scan_lockup_[expr {$lockups - 1}]
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
    set last_inst $inst
    set last_clock $clock
    lappend cells [$inst getName]
  }

  # the output port leaves its tie, and the buffers behind it, for the last flop
  set bterm [$block findBTerm $out_name]
  set old [$bterm getNet]
  $bterm disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set input [$iterm getNet]
      }
    }
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input
  }
  set out_net [odb::dbNet_create $block [plain_name $out_name]_buffered]
  $bterm connect $out_net
  port_buffer $block $bterm $previous $out_net

  puts $report "$in_name $out_name [llength $chain] $chain_lockups"
  puts $report [join $cells \n]
  puts "chain $in_name to $out_name: [llength $chain] flops, $chain_lockups lockup latches, ends on [lindex $cells end]"
}
close $report
global_connect

# the enable and the long chain wires get buffers, and new cells go to legal sites
source flow/rc/$design.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
set fences [lift_fences $block]
repair_design
restore_fences $block $fences
detailed_placement
check_placement

puts "scan: $flop_count flops in $chain_count chains, $lockups lockup latches"
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage stitch
