source flow/common.tcl

read_db $out/pins.odb
set block [ord::get_db_block]

foreach {name type} {VDD POWER VSS GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}

# cells, memories and hardened partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# at the top the TopMetal1 straps start on the centre line of the partitions' westmost
# supply pin, since pdngen's offset counts to a strap's centre, and the partitions stand a
# whole number of strap pitches apart, so every strap lands on a partition's pin
if {[info exists partition_master]} {
  set layer [[ord::get_db_tech] findLayer $supply_pin_layer]
  set first {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer} {
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            lappend first [expr {([$rect xMin] + [$rect xMax]) / 2}]
          }
        }
      }
    }
  }
  set core_x [[$block getCoreArea] xMin]
  set pitch [dict get $topmetal1_straps pitch]
  set offset [expr {fmod([ord::dbu_to_microns [tcl::mathfunc::min {*}$first]] - [ord::dbu_to_microns $core_x], $pitch)}]
  dict set topmetal1_straps offset [expr {round($offset * 1000) / 1000.0}]
  puts "TopMetal1 straps from [dict get $topmetal1_straps offset] um past the core edge, every $pitch um"
}

# rails, Metal5 straps and TopMetal1 straps as the supply pins; the rails and the Metal5
# straps both run along the rows, so each joins the TopMetal1 straps. The Metal5 straps join
# nothing but the memories' pins to the TopMetal1 straps, so where metal5_straps_over is
# memories they lie over the memories alone and leave Metal5 to the wires elsewhere
if {![info exists metal5_straps_over]} {
  set metal5_straps_over core
}
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
if {$metal5_straps_over eq "core"} {
  dict with metal5_straps {
    add_pdn_stripe -grid core -layer Metal5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
dict with topmetal1_straps {
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_boundary
}
# a rail's via stack to each strap is kept a few cuts wide, since stacks as wide as the strap
# at every row take the vertical tracks of a column where wires pass the lower macros
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
if {$metal5_straps_over eq "core"} {
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}
}

# the memories' supply pins run upright on Metal4, under the Metal5 straps
define_pdn_grid -macro -name memories -cells $memory_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
if {$metal5_straps_over eq "memories"} {
  dict with metal5_straps {
    add_pdn_stripe -grid memories -layer Metal5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
}
add_pdn_connect -grid memories -layers [list $memory_supply_layer Metal5]

pdngen

# pdngen keeps its core grid off hardened partitions, so the straps are drawn again over
# each partition's supply pins and across its halo, where they meet the straps outside
if {[info exists partition_master]} {
  set layer [[ord::get_db_tech] findLayer $supply_pin_layer]
  set halo [ord::microns_to_dbu $macro_halo]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $partition_master} {
      continue
    }
    set transform [$inst getTransform]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set wire [lindex [[$block findNet [$mterm getName]] getSWires] 0]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          set rect [odb::Rect [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [expr {[$box yMax] + $halo}]]
          $transform apply $rect
          odb::dbSBox_create $wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        }
      }
    }
  }
}

# across the strip each rail joins only every few straps of its net, staggered from strap
# to strap, since a stack at every rail took three of the 26 tracks of each gcell edge at
# a strap column, where the east-west buses to the partitions' pins overflowed. The straps
# in the channels and beyond the outer partitions keep all their stacks, since they reach
# the grid only through the rails, and every rail keeps at least one stack
if {[info exists strip_rail_stride] && [info exists partition_master]} {
  set halo [ord::microns_to_dbu $macro_halo]
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      lappend parts [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set parts [lsort -integer -index 0 $parts]
  set die_width_dbu [[$block getDieArea] xMax]
  set strip_top [expr {[tcl::mathfunc::min {*}[lmap part $parts {lindex $part 2}]] - $halo}]
  set open {}
  for {set index 1} {$index < [llength $parts]} {incr index} {
    lappend open [list [lindex $parts [expr {$index - 1}] 1] [lindex $parts $index 0]]
  }
  lappend open [list -1 [lindex $parts 0 0]] [list [lindex $parts end 1] [[$block getDieArea] xMax]]
  set removed 0
  set kept 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set stacks [dict create]
    set patches [dict create]
    set rails {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          if {[$box yMax] >= $strip_top} {
            continue
          }
          if {[[$box getTechLayer] getName] eq "Metal1"} {
            lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
          } elseif {[$box getWireShapeType] eq "DRCFILL"} {
            # the patches that pdngen adds to a stack's landings for their minimum area
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend patches [list $x $y] $box
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![string match *_440_* [$via getName]] || [$box yMax] >= $strip_top} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend stacks [list $x $y] $box
      }
    }
    set columns [lsort -integer -unique [lmap key [dict keys $stacks] {lindex $key 0}]]
    set rows [lsort -integer -unique [lmap key [dict keys $stacks] {lindex $key 1}]]
    set keep [dict create]
    foreach key [dict keys $stacks] {
      lassign $key x y
      set free 0
      foreach span $open {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
          set free 1
        }
      }
      set column [lsearch -exact -integer $columns $x]
      set row [lsearch -exact -integer $rows $y]
      set stride $strip_rail_stride
      if {[info exists strip_rail_dense] && $x > [lindex $strip_rail_dense 0] * $die_width_dbu \
        && $x < [lindex $strip_rail_dense 1] * $die_width_dbu} {
        set stride [lindex $strip_rail_dense 2]
      }
      dict set keep $key [expr {$free || ($column + $row) % $stride == 0}]
    }
    foreach rail $rails {
      lassign $rail x1 x2 y
      set on {}
      foreach key [dict keys $stacks] {
        lassign $key x sy
        if {$sy == $y && $x >= $x1 && $x <= $x2} {
          lappend on $key
        }
      }
      if {[llength $on] && ![llength [lmap key $on {expr {[dict get $keep $key] ? 1 : [continue]}}]]} {
        dict set keep [lindex [lsort -integer -index 0 $on] [expr {[llength $on] / 2}]] 1
      }
    }
    dict for {key boxes} $stacks {
      if {[dict get $keep $key]} {
        incr kept
        continue
      }
      if {[dict exists $patches $key]} {
        lappend boxes {*}[dict get $patches $key]
      }
      foreach box $boxes {
        odb::dbSBox_destroy $box
      }
      incr removed
    }
  }
  puts "strip rail stacks: $kept kept, $removed removed"
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid: $net is cut apart"
  }
}

save_stage pdn
