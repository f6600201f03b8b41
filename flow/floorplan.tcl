source flow/common.tcl

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$memory_master.lef
foreach view $::env(BLOCK_VIEWS) {
  read_lef $view.lef
}
read_libraries

read_verilog $out/synth.v
link_design $design
read_sdc $::env(SDC)

initialize_floorplan -site $site -die_area $die_area -core_area $core_area

# tracks on the cells' grid, 0.48 um across and 0.42 um along the rows
foreach {layer pitches} $tracks {
  lassign $pitches x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

report_design_area
save_stage floorplan
