# the top timed either by its own Liberty model in a one-cell netlist, or as routed with its
# parasitics and the partitions by their views, under the same plain port constraints
if {$::env(VIEW) eq "model"} {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design $::env(DESIGN)_model
} else {
  source flow/common.tcl
  read_db $out/final.odb
  read_libraries
  read_spef $out/[dict get $corner_parasitics $corner]
}

# the model's check arcs were written with the derates inside, but its delay arcs (clock
# tree and clock to output) were not, so the model is derated as any cell is at the chip
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clocks
create_clock -name clk_core -period 7.8125 [get_ports clk_core]
create_clock -name clk_fe -period 9.765625 [get_ports clk_fe]
create_clock -name clk_mac -period 20 [get_ports clk_mac]
# the model carries the insertion delay as clock tree arcs, which count only on a
# propagated clock
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]

# every port at the clock edge itself, so that each slack gives the arc's own time
set interfaces {
  fe  clk_fe  {fe*_valid fe*_data[*] fe*_chan[*] fe*_first} {fe*_ready}
  dm_ clk_core {dm_ready} {dm_valid dm_data[*]}
  mac_ clk_mac {mac_in_valid mac_in_data[*] mac_out_ready} {mac_in_ready mac_out_valid mac_out_data[*]}
}
foreach {interface clock inputs outputs} $interfaces {
  set_input_delay -clock $clock 0 [get_ports $inputs]
  set_output_delay -clock $clock 0 [get_ports $outputs]
}
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {mac_in_ready mac_out_valid mac_out_data[*]}]

proc worst_slack_of {side direction port} {
  set worst ""
  foreach path [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set handle [open $::env(SLACKS) w]
foreach {interface clock inputs outputs} $interfaces {
  foreach {direction ports} [list -from $inputs -to $outputs] {
    foreach port [get_ports $ports] {
      set name [get_full_name $port]
      set setup [worst_slack_of max $direction $port]
      set hold [worst_slack_of min $direction $port]
      if {$setup eq "" || $hold eq ""} {
        set setup -
        set hold -
      }
      puts $handle "$interface $clock [string range $direction 1 end] $name $setup $hold"
    }
  }
}
close $handle
