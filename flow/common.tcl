set design $::env(DESIGN)
set kit $::env(KIT_DIR)
set out $::env(OUTPUT_DIR)
source $::env(SETTINGS)

# the kit names its corners apart for cells and memories
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
# extraction rules of the kit, as the installed flow scripts keep them. The estimates of
# placement and repair take per-layer values fitted to this extraction of the level (flow/rc)
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# steps that need the layout tool's own commands
source $::env(LAYOUT_HOOKS)

# the rules are nominal only; the slow corner times max RC and the fast one min RC, each
# with the capacitance 12% off nominal, as sign-off takes them
set corner_parasitics {slow final_max.spef typ final.spef fast final_min.spef}

set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc read_libraries {} {
  global kit memory_master corner cell_corners memory_corners
  read_liberty $kit/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  read_liberty $kit/lib/${memory_master}_[dict get $memory_corners $corner].lib
  foreach view $::env(BLOCK_VIEWS) {
    read_liberty ${view}_$corner.lib
  }
}

# slow and fast in one session, so that repair sees setup at one and hold at the other
proc read_corners {} {
  global kit memory_master cell_corners memory_corners
  define_corners slow fast
  foreach scene {slow fast} {
    read_liberty -corner $scene $kit/lib/sg13g2_stdcell_[dict get $cell_corners $scene].lib
    read_liberty -corner $scene $kit/lib/${memory_master}_[dict get $memory_corners $scene].lib
    foreach view $::env(BLOCK_VIEWS) {
      read_liberty -corner $scene ${view}_$scene.lib
    }
  }
}

# capacity held back per layer, where cell pins crowd the lower layers
proc set_route_capacity {} {
  global layer_adjustments
  foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

# names of new cells and nets leave out the brackets of bus bits, which the netlist,
# DEF and SPEF writers escape apart
proc plain_name {name} {
  string map {[ _ ] {}} $name
}

# a port's own buffer beside its pin, kept dont_touch, because the timing repair of later
# steps removed such buffers where nothing else held them
proc port_buffer {block bterm input output} {
  global port_buffer_cell
  set master [[ord::get_db] findMaster $port_buffer_cell]
  set buffer [odb::dbInst_create $block $master [plain_name [$bterm getName]]_buffer]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setDoNotTouch 1
  return $buffer
}

# the timer takes the extraction through a SPEF file
proc extract_for_timing {spef} {
  global rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  read_spef $spef
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
  write_def $out/$stage.def
  write_verilog $out/$stage.v
}

# the flow leaves scan_en and scan_in free, so that shift paths get hold repair and the
# enable a buffer tree; sign-off's modes hold them by case analysis
proc read_constraints {} {
  global scan_enable_port
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports $scan_enable_port]
  unset_case_analysis [get_ports {scan_in[*]}]

  # the scan inputs change with the core clock at the tester, as in the shift mode, so the
  # first flop of each chain gets its hold repair. A level whose registers stand later than
  # the mean of the whole block's keeps that difference in hand (scan_hold_reserve)
  global scan_hold_reserve
  set reserve [expr {[info exists scan_hold_reserve] ? $scan_hold_reserve : 0.0}]
  set_input_delay {*}[at_mean_arrival clk_core] -max 0.0 [get_ports {scan_in[*]}]
  set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$reserve}] [get_ports {scan_in[*]}]

  # a lockup latch passes scan data to another clock only while shifting, where the shift
  # mode times it at one period for every clock; between functional clocks of other
  # periods the path is false
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups] > 0} {
    set_false_path -from $lockups
  }
}

proc block_edge_diodes {block cell} {
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set sinks [list $iterm]
      } elseif {[$iterm isOutputSignal]} {
        set sinks {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend sinks $load
          }
        }
      } else {
        continue
      }
      foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        if {!$found} {
          set box [[$sink getInst] getBBox]
          set x [$box xMin]
          set y [$box yMin]
        }
        set diode [odb::dbInst_create $block $master antenna_[incr count]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
      }
    }
  }
  puts "block edge diodes: $count"
}

# cells that came in after the fences were drawn (tree, repair, scan and antenna cells) join
# the fenced region that they were put in, so that legalization keeps them beside their
# loads; the others stay outside every fence
proc join_regions {block} {
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    if {![$inst isPlaced]} {
      continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "regions: $joined new cells joined the fence that they stand in"
}

# the tree builder and the repairs put their new cells only where no fence closes the rows,
# which took the clock buffers of fenced registers out of their regions and tripled the
# tree's skew; the fences are lifted while cells come in and drawn again before legalization
proc lift_fences {block} {
  set saved {}
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set members {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lappend members [$inst getName]
      }
      odb::dbGroup_destroy $group
    }
    lappend saved [list [$region getName] $boxes $members]
    odb::dbRegion_destroy $region
  }
  if {[llength $saved]} {
    puts "regions: [llength $saved] fences lifted"
  }
  return $saved
}

proc restore_fences {block saved} {
  foreach entry $saved {
    lassign $entry name boxes members
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst ne "NULL"} {
        $group addInst $inst
      }
    }
  }
  join_regions $block
}
