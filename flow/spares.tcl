# spare cells on a grid over the free core, and the revision ties beside the read mux, placed
# between global and detailed placement

proc spare_boxes_clear {box keep_out} {
  lassign $box x1 y1 x2 y2
  foreach other $keep_out {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 0
    }
  }
  return 1
}

proc spare_row_orient {block y} {
  foreach row [$block getRows] {
    set origin [lindex [$row getOrigin] 1]
    if {$origin == $y} {
      return [$row getOrient]
    }
  }
  error "no row at [ord::dbu_to_microns $y] um"
}

set db [ord::get_db]
lassign [site_size] site_width row_height
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

# free core: below the partitions at the top, and away from every macro
set keep_out {}
set area_y2 $core_y2
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set margin [expr {$macro_halo + $spare_clearance}]
  lappend keep_out [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  if {[info exists partition_master] && [[$inst getMaster] getName] eq $partition_master} {
    set area_y2 [expr {min($area_y2, $y1 - $macro_halo)}]
  }
}

# a group inside a fence joins its region, and none straddles a fence's edge
set fences {}
foreach region [$block getRegions] {
  set region_groups [$region getGroups]
  foreach box [$region getBoundaries] {
    lappend fences [list [box_um $box] [lindex $region_groups 0]]
  }
}

# group masters and their width
set group_width 0.0
foreach {kind cell} $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  set group_width [expr {$group_width + [ord::dbu_to_microns [$master getWidth]]}]
}
set tie_master [$db findMaster $spare_tie_cell]
set tie_width [ord::dbu_to_microns [$tie_master getWidth]]

# inputs of a group, a tie cell for every few
set pins 0
foreach {kind cell} $spare_cells {
  foreach mterm [[$db findMaster $cell] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr pins
    }
  }
}
set ties [expr {int(ceil(double($pins) / $spare_tie_fanout))}]
set width [expr {$group_width + $ties * $tie_width}]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_pin [$mterm getName]
  }
}

# one group at the centre of each grid cell
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int(ceil(($core_x2 - $core_x1) / $pitch_x - 1e-6))}]
set rows [expr {int(ceil(($area_y2 - $core_y1) / $pitch_y - 1e-6))}]
set step_x [expr {($core_x2 - $core_x1) / $columns}]
set step_y [expr {($area_y2 - $core_y1) / $rows}]
set groups 0
set spare_area 0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [snap_down [expr {$core_x1 + ($column + 0.5) * $step_x - $width / 2.0}] $site_width $core_x1]
    set y [snap_down [expr {$core_y1 + ($row + 0.5) * $step_y}] $row_height $core_y1]
    set box [list [expr {$x - $spare_clearance}] [expr {$y - $spare_clearance}] \
      [expr {$x + $width + $spare_clearance}] [expr {$y + $row_height + $spare_clearance}]]
    if {$x < $core_x1 || $x + $width > $core_x2 || ![spare_boxes_clear $box $keep_out]} {
      continue
    }
    set fence_group NULL
    set straddles 0
    foreach fence $fences {
      lassign $fence fence_box group
      lassign $fence_box a1 b1 a2 b2
      lassign $box x1 y1 x2 y2
      if {$x1 >= $a1 && $x2 <= $a2 && $y1 >= $b1 && $y2 <= $b2} {
        set fence_group $group
      } elseif {![spare_boxes_clear $box [list $fence_box]]} {
        set straddles 1
      }
    }
    if {$straddles} {
      continue
    }

    # cells side by side along one row, every input tied low
    set group {}
    set tie_nets {}
    for {set tie 0} {$tie < $ties} {incr tie} {
      set inst [odb::dbInst_create $block $tie_master spare_${groups}_tie$tie]
      set net [odb::dbNet_create $block spare_${groups}_low$tie]
      [$inst findITerm $tie_pin] connect $net
      lappend tie_nets $net
      lappend group $inst
    }
    set loads 0
    foreach {kind cell} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${groups}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $tie_nets [expr {$loads / $spare_tie_fanout}]]
          incr loads
        }
      }
      lappend group $inst
    }
    set orient [spare_row_orient $block [ord::microns_to_dbu $y]]
    foreach inst $group {
      $inst setOrient $orient
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      if {$fence_group ne "NULL"} {
        $fence_group addInst $inst
      }
      set cell_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      set x [expr {$x + $cell_width}]
      set spare_area [expr {$spare_area + $cell_width * $row_height}]
    }
    incr groups
  }
}
global_connect

# standard-cell area beside the spares
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set share [expr {$spare_area / $cell_area}]
puts [format "spares: %d groups of %d cells on a %d x %d grid (%.1f x %.1f um), %.0f um2, %.2f%% of %.0f um2 of cells" \
  $groups [expr {$ties + [llength $spare_cells] / 2}] $columns $rows $step_x $step_y $spare_area \
  [expr {100 * $share}] $cell_area]
if {$share > $spare_share_max} {
  error [format "spares: %.2f%% of the cell area, over %.1f%%" [expr {100 * $share}] [expr {100 * $spare_share_max}]]
}

# revision ties: each pair side by side at the loads of the connected one
set pairs 0
foreach inst [$block getInsts] {
  if {![string match $revision_tie_pattern [$inst getName]] || [[$inst getMaster] getName] ne $tie_high_cell} {
    continue
  }
  set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
  set pair [list $inst [$block findInst ${prefix}u_low]]
  if {[lindex $pair 1] eq "NULL"} {
    error "revision ties: no low cell beside [$inst getName]"
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach tie $pair {
    set net [[$tie findITerm [expr {$tie eq [lindex $pair 0] ? "L_HI" : "L_LO"}]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $tie} {
        lassign [[$load getInst] getLocation] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "revision ties: the pair at $prefix drives nothing"
  }
  set x [snap_down [ord::dbu_to_microns [expr {$sum_x / $count}]] $site_width $core_x1]
  set y [snap_down [ord::dbu_to_microns [expr {$sum_y / $count}]] $row_height $core_y1]
  set orient [spare_row_orient $block [ord::microns_to_dbu $y]]
  foreach tie $pair {
    $tie setOrient $orient
    $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set x [expr {$x + [ord::dbu_to_microns [[$tie getMaster] getWidth]]}]
  }
  incr pairs
}
puts "revision ties: $pairs pairs beside their loads"
