source flow/common.tcl
source flow/outline.tcl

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
set block [ord::get_db_block]

# cell and macro areas of the netlist
set cell_area 0.0
set memory_area 0.0
set memory_count 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $width * $height}]
  } elseif {[$master getName] eq $memory_master} {
    set memory_area [expr {$memory_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    incr memory_count
  } else {
    lappend partitions $inst
  }
}
puts [format "outline: cell area %.0f um2 in the netlist, %d memories with halos %.0f um2" \
  $cell_area $memory_count $memory_area]

# a trial outline for another cell area, before the scan swap
if {[info exists ::env(CELL_AREA)] && $::env(CELL_AREA) ne ""} {
  set cell_area $::env(CELL_AREA)
  puts [format "outline: cell area taken as %.0f um2 (CELL_AREA)" $cell_area]
}
set scan_area [expr {$cell_area * $scan_area_factor}]
set spare_area [expr {$scan_area * $spare_share}]
puts [format "outline: %.0f um2 of spare cells counted beside the cells" $spare_area]
set scan_area [expr {$scan_area + $spare_area}]

lassign [site_size] site_width row_height
lassign $core_margins margin_x margin_y
set strap_pitch [dict get $topmetal1_straps pitch]

if {![llength $partitions]} {
  # partition: width in whole strap pitches less the channel, height in whole rows
  set core_need [expr {$scan_area / $utilization_target + $memory_area}]
  set channel [snap_down $channel_max $site_width]
  set memory [[ord::get_db] findMaster $memory_master]
  set pair_width [expr {2 * [ord::dbu_to_microns [$memory getWidth]] + [snap_up $pair_gap $site_width] \
    + 2 * $macro_halo + 2 * $margin_x}]
  set pitches [expr {round((sqrt($core_need / $aspect) + $channel) / $strap_pitch)}]
  set pitches [expr {max($pitches, int(ceil(($pair_width + $channel) / $strap_pitch - 1e-6)))}]
  set die_width [expr {$pitches * $strap_pitch - $channel}]
  set core_width [expr {$die_width - 2 * $margin_x}]
  set rows [expr {int(ceil($core_need / $core_width / $row_height - 1e-6))}]
  set die_height [expr {$rows * $row_height + 2 * $margin_y}]
  puts [format "outline: %.0f um2 with scan, %.0f um2 of core at %.2f, %d strap pitches less a %.2f um channel, %d rows" \
    $scan_area $core_need $utilization_target $pitches $channel $rows]
} else {
  # top: the partitions in a row a whole number of strap pitches apart, the strip under them
  set master [[lindex $partitions 0] getMaster]
  set part_width [ord::dbu_to_microns [$master getWidth]]
  set part_height [ord::dbu_to_microns [$master getHeight]]
  set pitch [snap_up $part_width $strap_pitch]
  set channel [expr {$pitch - $part_width}]
  if {$channel > $channel_max} {
    error [format "outline: a channel of %.2f um between partitions is wider than %.2f um" $channel $channel_max]
  }
  set count [llength $partitions]
  set die_width [expr {$count * $pitch - $channel + 4 * $margin_x}]
  set core_width [expr {$die_width - 2 * $margin_x}]

  # the strip holds the top's cells at the placement density and the memories, or the
  # memories' row with the band above it that the partitions' buses pass through
  set halo_rows [snap_up $macro_halo $row_height]
  set memory [[ord::get_db] findMaster $memory_master]
  set memory_height [ord::dbu_to_microns [$memory getHeight]]
  set by_area [expr {($scan_area / $place_density + $memory_area) / $core_width + $margin_y + $macro_halo}]
  set by_memory [expr {$margin_y + $halo_rows + $memory_height + $macro_halo + $strip_band}]
  set strip [snap_up [expr {max($by_area, $by_memory)}] $row_height]
  set die_height [expr {$strip + $part_height + $halo_rows}]
  puts [format "outline: %d partitions of %.2f x %.2f um, %.2f um apart (channel %.2f um)" \
    $count $part_width $part_height $pitch $channel]
  puts [format "outline: strip %.2f um, %.2f um by area (%.0f um2 with scan at %.2f), %.2f um by the memory row" \
    $strip $by_area $scan_area $place_density $by_memory]

  set ratio [expr {$die_width / $die_height}]
  lassign $die_aspect_range low high
  if {$ratio < $low || $ratio > $high} {
    error [format "outline: the die is %.2f:1, outside %.1f to %.1f" $ratio $low $high]
  }
}

set die_width [expr {round($die_width * 1000) / 1000.0}]
set die_height [expr {round($die_height * 1000) / 1000.0}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin_x $margin_y [expr {round(($die_width - $margin_x) * 1000) / 1000.0}] \
  [expr {round(($die_height - $margin_y) * 1000) / 1000.0}]]
puts [format "outline: die %.2f x %.2f um (%.3f mm2, %.2f:1), core %s" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] $core_area]

initialize_floorplan -site $site -die_area $die_area -core_area $core_area

# tracks on the cells' grid, 0.48 um across and 0.42 um along the rows
foreach {layer pitches} $tracks {
  lassign $pitches x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

report_design_area
save_stage floorplan
