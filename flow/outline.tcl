proc snap_down {value step {origin 0}} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc snap_up {value step {origin 0}} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

proc site_size {} {
  global site
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
      return [list [ord::dbu_to_microns [$found getWidth]] [ord::dbu_to_microns [$found getHeight]]]
    }
  }
  error "no site $site in the LEF files"
}

proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# the one instance of a macro entry, by master and instance name
proc macro_instance {block name spec} {
  global memory_master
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
  lindex $found 0
}

# macro origins from the rules of the settings, relative to the core and die of the block;
# returns name {instance x y orientation} in the order of the settings
proc macro_places {block} {
  global macros macro_halo pair_gap topmetal1_straps
  lassign [site_size] site_width row_height
  lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
  set places {}
  foreach {name spec} $macros {
    set inst [macro_instance $block $name $spec]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set halo_rows [snap_up $macro_halo $row_height]

    set rule [dict get $spec x]
    switch [lindex $rule 0] {
      west { set x $core_x1 }
      east { set x [expr {$core_x2 - $width}] }
      pair {
        set gap [snap_up $pair_gap $site_width]
        set centre [expr {($core_x1 + $core_x2) / 2.0}]
        set x [snap_down [expr {$centre - $gap / 2.0 - $width}] $site_width $core_x1]
        if {[lindex $rule 1] eq "east"} {
          set x [expr {$x + $width + $gap}]
        }
      }
      under { set x [lindex [dict get $places [lindex $rule 1]] 1] }
      west_of {
        set gap [snap_down [expr {2 * $macro_halo}] $site_width]
        set x [expr {[lindex [dict get $places [lindex $rule 1]] 1] - $gap - $width}]
      }
      row {
        set pitch [snap_up $width [dict get $topmetal1_straps pitch]]
        set count [lindex $rule 2]
        set row_width [expr {$count * $pitch - ($pitch - $width)}]
        set start [expr {($die_x1 + $die_x2 - $row_width) / 2.0}]
        set x [expr {$start + [lindex $rule 1] * $pitch}]
      }
      default { error "macro $name: no x rule [lindex $rule 0]" }
    }

    set rule [dict get $spec y]
    switch [lindex $rule 0] {
      north { set y [snap_down [expr {$core_y2 - $macro_halo - $height}] $row_height $core_y1] }
      south { set y [expr {$core_y1 + $halo_rows}] }
      share { set y [snap_down [expr {$core_y1 + [lindex $rule 1] * ($core_y2 - $core_y1)}] $row_height $core_y1] }
      above { set y [snap_up [expr {$core_y1 + [lindex $rule 1]}] $row_height $core_y1] }
      die_north { set y [expr {$die_y2 - $halo_rows - $height}] }
      default { error "macro $name: no y rule [lindex $rule 0]" }
    }

    dict set places $name [list $inst [expr {round($x * 1000) / 1000.0}] [expr {round($y * 1000) / 1000.0}] \
      [dict get $spec orientation]]
  }
  return $places
}

# a region's box is given in shares of the strip below the partitions: the core across,
# and from the core's foot to the partitions' halos
proc region_box {block spec} {
  global macro_halo partition_master
  lassign [box_um [$block getCoreArea]] x1 y1 x2 y2
  foreach inst [$block getInsts] {
    if {[info exists partition_master] && [[$inst getMaster] getName] eq $partition_master} {
      set y2 [expr {min($y2, [ord::dbu_to_microns [[$inst getBBox] yMin]] - $macro_halo)}]
    }
  }
  lassign [dict get $spec box] left bottom right top
  list [expr {$x1 + $left * ($x2 - $x1)}] [expr {$y1 + $bottom * ($y2 - $y1)}] \
    [expr {$x1 + $right * ($x2 - $x1)}] [expr {$y1 + $top * ($y2 - $y1)}]
}

# a cell belongs to a region by its name: one of the region's patterns and none of its exceptions
proc region_member {spec name} {
  set excepted {}
  if {[dict exists $spec except]} {
    set excepted [dict get $spec except]
  }
  foreach pattern $excepted {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  foreach pattern [dict get $spec patterns] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
