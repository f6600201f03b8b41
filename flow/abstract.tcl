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
  write_abstract_lef $out/$design.lef

  # each signal layer keeps its shapes within 20 um of the edge and is closed inside that,
  # since the level above had threaded its wires through the gaps between the level's own
  # shapes deep inside it
  set edge_detail 20
  set die [[ord::get_db_block] getDieArea]
  set inner [list [expr {[ord::dbu_to_microns [$die xMin]] + $edge_detail}] \
    [expr {[ord::dbu_to_microns [$die yMin]] + $edge_detail}] \
    [expr {[ord::dbu_to_microns [$die xMax]] - $edge_detail}] \
    [expr {[ord::dbu_to_microns [$die yMax]] - $edge_detail}]]
  lassign $inner inner_x1 inner_y1 inner_x2 inner_y2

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
  set closed 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set dropping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set dropping [expr {[[[ord::get_db_tech] findLayer $name] getRoutingLevel] > $top_level}]
      if {!$dropping} {
        lappend kept $line
        lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$inner]
        incr closed
        continue
      }
    } elseif {$in_obstruction && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line \
      -> x1 y1 x2 y2]} {
      if {$x1 >= $inner_x1 && $y1 >= $inner_y1 && $x2 <= $inner_x2 && $y2 <= $inner_y2} {
        continue
      }
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  if {$closed == 0} {
    error "no obstruction layer in $out/$design.lef"
  }
  set handle [open $out/$design.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
