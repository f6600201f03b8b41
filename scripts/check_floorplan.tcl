set kit $::env(KIT_DIR)
source $::env(SETTINGS)
source flow/outline.tcl

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$memory_master.lef
foreach view $::env(BLOCK_VIEWS) {
  read_lef $view.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults 0

proc report {item ok detail} {
  global faults
  if {$ok} {
    puts "pass  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr faults
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# the specification's routing layers
set limits [open $::env(LIMITS)]
set section ""
foreach line [split [read $limits] "\n"] {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
    continue
  }
  if {$section eq "routing" && [regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value]} {
    set routing($key) $value
  }
}
close $limits
foreach key {top_layer top_supply_layer} {
  if {![info exists routing($key)]} {
    report "routing $key" 0 "not in $::env(LIMITS)"
    set routing($key) ""
  }
}

# macros and their keep-outs, each where the rules of the settings put it in this outline
set halo [ord::microns_to_dbu $macro_halo]
if {[catch {macro_places $block} places]} {
  report "macro rules" 0 $places
  set places {}
  foreach {key spec} $macros {
    dict set places $key {{} -1e6 -1e6 {}}
  }
}
set macro_boxes {}
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macro_boxes $name $bounds

  set entry ""
  foreach {key spec} $macros {
    set wanted $memory_master
    if {[dict exists $spec master]} {
      set wanted [dict get $spec master]
    }
    if {[$master getName] eq $wanted && [string match [dict get $spec pattern] $name]} {
      set entry $key
    }
  }
  if {$entry eq ""} {
    report "macro $name" 0 "no entry in the settings"
    continue
  }

  set spec [dict get $macros $entry]
  set orient [$inst getOrient]
  report "macro $entry orientation" [expr {$orient in $macro_orientations && $orient eq [dict get $spec orientation]}] \
    "$orient, settings [dict get $spec orientation], allowed $macro_orientations"
  lassign [lrange [dict get $places $entry] 1 2] x y
  set moved [expr {max(abs([um [$box xMin]] - $x), abs([um [$box yMin]] - $y))}]
  report "macro $entry place" [expr {$moved < 0.01 && [$inst isFixed]}] \
    "[um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus], settings $x $y"

  set keep [$inst getHalo]
  if {$keep eq "NULL"} {
    report "macro $entry halo" 0 "none, settings $macro_halo um"
  } else {
    set least [expr {min([$keep xMin], [$keep yMin], [$keep xMax], [$keep yMax])}]
    report "macro $entry halo" [expr {$least >= $halo}] "[um $least] um, settings $macro_halo um"
  }
}
report "macros" [expr {$macro_count == [dict size $macros]}] "$macro_count placed, [dict size $macros] in the settings"

# macros stay a halo apart, and cells stay out of the halos
foreach {name bounds} $macro_boxes {
  lassign $bounds x1 y1 x2 y2
  set kept [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  dict set keep_outs $name $kept
  foreach {other other_bounds} $macro_boxes {
    if {$other ne $name && [overlap $kept $other_bounds] > 0} {
      report "spacing $name" 0 "within $macro_halo um of $other"
    }
  }
}
set intruders {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set cell_area [expr {$cell_area + [$box getDX] * double([$box getDY])}]
  dict lappend cell_boxes [$inst getName] $bounds
  foreach {name kept} $keep_outs {
    if {[overlap $bounds $kept] > 0} {
      lappend intruders "[$inst getName] in $name"
    }
  }
}
report "keep-outs" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells in macro halos[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# utilization: cell area over the core less macros and halos
set core [$block getCoreArea]
set core_bounds [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set free [expr {[$core dx] * double([$core dy])}]
foreach {name kept} $keep_outs {
  set free [expr {$free - [overlap $kept $core_bounds]}]
}
if {[info exists utilization_target]} {
  set utilization [expr {$free > 0 ? $cell_area / $free : 1e9}]
  report "utilization" [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.3f, target %.2f +- %.2f" $utilization $utilization_target $utilization_tolerance]
}

# regions by area
if {[info exists regions]} {
  foreach {name spec} $regions {
    set box [lmap value [region_box $block $spec] {ord::microns_to_dbu $value}]
    lassign $box x1 y1 x2 y2
    set room [expr {($x2 - $x1) * double($y2 - $y1)}]
    foreach {macro kept} $keep_outs {
      set room [expr {$room - [overlap $kept $box]}]
    }
    set used 0.0
    set members 0
    set inside 0
    dict for {cell bounds} $cell_boxes {
      set bounds [lindex $bounds 0]
      set used [expr {$used + [overlap $bounds $box]}]
      if {[region_member $spec $cell]} {
        incr members
        lassign $bounds cx1 cy1 cx2 cy2
        set cx [expr {($cx1 + $cx2) / 2}]
        set cy [expr {($cy1 + $cy2) / 2}]
        if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} {
          incr inside
        }
      }
    }
    set utilization [expr {$room > 0 ? $used / $room : 1e9}]
    report "region $name" [expr {$utilization <= $region_utilization_max}] \
      [format "%.3f of %.3f mm2, at most %.2f" $utilization [expr {$room / 1e12}] $region_utilization_max]
    # every region's named cells are held to it, fenced or not
    set share [expr {$members ? double($inside) / $members : 0.0}]
    report "region $name members" [expr {$members > 0 && $share >= $region_members_min}] \
      [format "%d of %d cells of {%s} inside, at least %.2f" $inside $members [dict get $spec patterns] $region_members_min]
  }
}

# pins: each group on its edge, in the order of the settings
set die [$block getDieArea]
set top_level [[$tech findLayer $routing(top_layer)] getRoutingLevel]
set grouped {}
foreach {group spec} $pin_groups {
  set edge [dict get $spec edge]
  set names {}
  foreach word [dict get $spec ports] {
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $word
    }
  }
  set off_edge {}
  set out_of_order {}
  set previous ""
  foreach name $names {
    lappend grouped $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend off_edge "$name missing"
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    switch $edge {
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
    }
    if {!$on_edge} {
      lappend off_edge $name
    }
    if {$previous ne "" && $along <= $previous} {
      lappend out_of_order $name
    }
    set previous $along
  }
  report "pins $group on $edge" [expr {[llength $off_edge] == 0}] \
    "[llength $names] pins[expr {[llength $off_edge] ? ", off: [lrange $off_edge 0 4]" : ""}]"
  report "pins $group order" [expr {[llength $out_of_order] == 0}] \
    "[expr {[llength $out_of_order] ? "out of order from [lindex $out_of_order 0]" : "as in the settings"}]"
}
set loose {}
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $grouped} {
    lappend loose [$bterm getName]
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
report "pins without a group" [expr {[llength $loose] == 0}] "[llength $loose][expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"
report "pin layers" [expr {[llength $high] == 0}] \
  "[llength $high] above $routing(top_layer)[expr {[llength $high] ? ", first [lindex $high 0]" : ""}]"

# routing layers of the settings and of the supply wires
set wanted_top [lindex [split $signal_layers -] end]
report "signal layers" [expr {$wanted_top eq $routing(top_layer) && $top_signal_layer eq $routing(top_layer)}] \
  "settings $signal_layers, specification up to $routing(top_layer)"
report "supply pin layer" [expr {$supply_pin_layer eq $routing(top_supply_layer)}] \
  "settings $supply_pin_layer, specification $routing(top_supply_layer)"
set supply_top [[$tech findLayer $routing(top_supply_layer)] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $supply_top} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
report "supply layers" [expr {[llength $high] == 0}] \
  "[llength $high] shapes above $routing(top_supply_layer)[expr {[llength $high] ? ", first [lindex $high 0]" : ""}]"

puts "check_floorplan $::env(DESIGN): [expr {$faults ? "$faults failed" : "passed"}]"
exit [expr {$faults > 0}]
