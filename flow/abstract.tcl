source flow/common.tcl

read_db $out/final.odb
read_libraries
set ::clock_tree_built 1
read_sdc $out/view.sdc
set_propagated_clock [all_clocks]

# the corner's own parasitics, as sign-off times them
read_spef $out/[dict get $corner_parasitics $corner]

# one corner a session, so that each view keeps its own clock-to-output times
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# the LEF abstract and the netlist with supply pins, once
if {$corner eq "slow"} {
  write_verilog -include_pwr_gnd $out/final_power.v
  # each signal layer is closed beyond 20 um of the edge, since the level above had threaded
  # its wires through the gaps between the level's own shapes deep inside it
  write_abstract_lef -edge_detail 20 $out/$design.lef

  # above the level's top signal layer it holds only its supply straps, which the LEF has as
  # pins, so the obstruction drawn across them is dropped and the straps above may lie on
  # the pins and signals pass between them
  set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
  set handle [open $out/$design.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obstruction 0
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set dropping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set dropping [expr {[[[ord::get_db_tech] findLayer $name] getRoutingLevel] > $top_level}]
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  set handle [open $out/$design.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
