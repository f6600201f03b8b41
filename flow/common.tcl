set design $::env(DESIGN)
set kit $::env(KIT_DIR)
set out $::env(OUTPUT_DIR)
source $::env(SETTINGS)

# the kit names its corners apart for cells and memories
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
# extraction rules of the kit, as the installed flow scripts keep them; the estimates of
# placement and repair are taken from the same rules, so that they foretell extraction
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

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
  # first flop of each chain gets its hold repair
  set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports {scan_in[*]}]

  # a lockup latch passes scan data to another clock only while shifting, where the shift
  # mode times it at one period for every clock; between functional clocks of other
  # periods the path is false
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups] > 0} {
    set_false_path -from $lockups
  }
}
