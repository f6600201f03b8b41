source flow/common.tcl

read_db $out/macros.odb
set block [ord::get_db_block]

# name[a:b] stands for its bits from a to b, in that order
proc expand_ports {words} {
  set names {}
  foreach word $words {
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $word
    }
  }
  return $names
}

set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
set listed {}

# even steps over each group's span, in the order written
foreach {group spec} $pin_groups {
  set edge [dict get $spec edge]
  set layer [dict get $spec layer]
  lassign [dict get $spec span] first last
  set names [expand_ports [dict get $spec ports]]
  set step [expr {($last - $first) / double([llength $names] - 1)}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_top] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_right $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend listed [list $group $edge $index $name $layer]
    incr index
  }
}

# every signal port is in the order exactly once
set names [lmap entry $listed {lindex $entry 3}]
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set count [llength [lsearch -all -exact $names $name]]
  if {$count != 1} {
    lappend faults "$name $count times"
  }
}
if {[llength $faults]} {
  error "pin order: [join $faults {, }]"
}

# the order as placed
set order [open $out/pin_order.txt w]
puts $order "# group edge index port layer x_um y_um"
foreach entry $listed {
  lassign $entry group edge index name layer
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $order [format "%-8s %-5s %3d %-18s %-9s %9.3f %9.3f" $group $edge $index $name $layer $x $y]
}
close $order

save_stage pins
