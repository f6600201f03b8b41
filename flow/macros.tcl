source flow/common.tcl

read_db $out/floorplan.odb
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $macro_halo]

# macros by master, then by instance name
set placed {}
foreach {name spec} $macros {
  set master $memory_master
  if {[dict exists $spec master]} {
    set master [dict get $spec master]
  }
  set pattern [dict get $spec pattern]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances of $master match $pattern"
  }

  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [dict get $spec location] \
    -orientation [dict get $spec orientation] -exact
  odb::dbBox_create $inst $halo $halo $halo $halo
  lappend placed $inst
  puts "macro $name: [$inst getName] at [dict get $spec location] [dict get $spec orientation]"
}

# every block in the netlist needs its place in the settings
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    error "macro [$inst getName] of [[$inst getMaster] getName] has no place in the settings"
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage macros
