source flow/common.tcl
source flow/outline.tcl

read_db $out/floorplan.odb
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $macro_halo]

set placed {}
dict for {name place} [macro_places $block] {
  lassign $place inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  odb::dbBox_create $inst $halo $halo $halo $halo
  lappend placed $inst
  puts [format "macro %s: %s at %.2f %.2f %s" $name [$inst getName] $x $y $orientation]
}

# every block in the netlist needs a rule in the settings
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    error "macro [$inst getName] of [[$inst getMaster] getName] has no place in the settings"
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage macros
