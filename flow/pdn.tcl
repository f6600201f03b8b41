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

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid: $net is cut apart"
  }
}

save_stage pdn
