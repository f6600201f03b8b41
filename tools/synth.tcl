set design $::env(DESIGN)
set kit $::env(KIT_DIR)
source $::env(SETTINGS)

set_thread_count $::env(SYNTH_THREADS)

# slow corner first, since the first library sets the units
read_liberty -dont_use $dont_use_cells $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/${memory_master}_slow_1p08V_125C.lib
foreach view $::env(BLOCK_VIEWS) {
  read_liberty ${view}_slow.lib
}

# without the technology LEF the wires come from the library's wire load model
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$memory_master.lef
foreach view $::env(BLOCK_VIEWS) {
  read_lef $view.lef
}

# registers keep their names and polarity for the equivalence check and sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set includes {}
set handle [open $::env(FILE_LIST)]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
    lappend includes -include $folder
    continue
  }
  lappend sources $line
}
close $handle

# a breakdown by unit keeps every module, for its area; the hand-off netlist is flat
if {[info exists ::env(KEEP_HIERARCHY)] && $::env(KEEP_HIERARCHY)} {
  set_keep_hierarchy -all
}

# modules that the floorplan places by region stay as hierarchy through synthesis, and the
# netlist is written flat with each gate named from its module's path
set flat_options {}
if {[info exists region_modules] && !([info exists ::env(KEEP_HIERARCHY)] && $::env(KEEP_HIERARCHY))} {
  set_keep_hierarchy {*}$region_modules
  set flat_options {-flat -paths}
}

# hardened partitions are cells of their own timing views
foreach view $::env(BLOCK_VIEWS) {
  read_rtl -blackbox [file tail $view]
}
read_rtl -top $design {*}$includes {*}$sources
link_design $design

read_sdc -read_dir /opt/signoff $::env(SDC)

# instantiated clock gates stay, the always-enabled ones too
set gates [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# tie cells that the RTL instantiates (the revision field) stay, each with its own net,
# so that a change of wiring alone can set the bit
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
if {[llength $ties] > 0} {
  set_dont_touch $ties
}

# the inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $::env(OUTPUT_DIR)/synth_stages
report_results
report_cell_usage > $::env(OUTPUT_DIR)/synth_cells.rpt
write_netlist {*}$flat_options $::env(OUTPUT_DIR)/synth.v
