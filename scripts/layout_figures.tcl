source flow/common.tcl

set scenes {slow fast}
set faults 0
set figures {}

# printed output of a command; unlike with_output_to_variable, it runs in the caller's
# scope and passes errors on
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $text
}

proc judge {ok line} {
  global faults
  if {$ok} {
    puts "pass  $line"
  } else {
    puts "FAIL  $line"
    incr faults
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc record {figure scope subject value} {
  global figures
  lappend figures [list $figure $scope $subject $value]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# area covered by a set of boxes, counted once where they overlap
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x1 [lindex $xs $i-1]
    set x2 [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y1 [lindex $ys $j-1]
      set y2 [lindex $ys $j]
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 >= $bx1 && $x2 <= $bx2 && $y1 >= $by1 && $y2 <= $by2} {
          set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
          break
        }
      }
    }
  }
  return $area
}

# clock arrival at a pin for the rising edge at the clock port, midway between early and late
proc arrival {pin clock scene} {
  set text [captured {report_arrival -scene $scene -digits 4 $pin}]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name rise_early rise_late fall_early fall_late]
        && $name eq $clock} {
      if {$rise_early ne "---"} {
        return [expr {($rise_early + $rise_late) / 2.0}]
      }
      if {$fall_early ne "---"} {
        return [expr {($fall_early + $fall_late) / 2.0}]
      }
    }
  }
  puts "FAIL  no arrival of $clock at [get_full_name $pin] at $scene"
  exit 1
}

# inputs
foreach path [list $::env(DEF) $::env(SPEF) $::env(SDC) $::env(BOUNDS)] {
  if {![file readable $path]} {
    puts "FAIL  cannot read $path"
    exit 1
  }
}

# bounds of this level, one a line: level, figure, scope, min, max and a source that may hold commas
set handle [open $::env(BOUNDS)]
set columns [gets $handle]
if {$columns ne "level,figure,scope,min,max,source"} {
  puts "FAIL  $::env(BOUNDS): columns are '$columns'"
  exit 1
}
set bounds {}
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^([^,]*),([^,]+),([^,]+),([^,]*),([^,]*),(.+)$} $line -> level figure scope low high source]
      || ($low eq "" && $high eq "")
      || ($low ne "" && ![string is double -strict $low])
      || ($high ne "" && ![string is double -strict $high])} {
    puts "FAIL  $::env(BOUNDS): unparsed line '$line'"
    exit 1
  }
  if {$level eq $design} {
    lappend bounds [list $figure $scope $low $high [string trim $source {"}]]
  }
}
close $handle

# layout and timing views
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$memory_master.lef
foreach view $::env(BLOCK_VIEWS) {
  read_lef $view.lef
}
define_corners {*}$scenes
foreach scene $scenes {
  read_liberty -corner $scene $kit/lib/sg13g2_stdcell_[dict get $cell_corners $scene].lib
  read_liberty -corner $scene $kit/lib/${memory_master}_[dict get $memory_corners $scene].lib
  foreach view $::env(BLOCK_VIEWS) {
    read_liberty -corner $scene ${view}_$scene.lib
  }
}
read_def $::env(DEF)
foreach scene $scenes {
  read_spef -corner $scene $::env(SPEF)
}
set block [ord::get_db_block]

# macros and their halos
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set macros {}
set kept_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bounds_um [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  dict set macros [$inst getName] [list [[$inst getMaster] getName] $bounds_um]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    judge 0 "[$inst getName] has no halo"
    continue
  }
  lassign $bounds_um x1 y1 x2 y2
  set x1 [expr {max($x1 - [um [$halo xMin]], $core_x1)}]
  set y1 [expr {max($y1 - [um [$halo yMin]], $core_y1)}]
  set x2 [expr {min($x2 + [um [$halo xMax]], $core_x2)}]
  set y2 [expr {min($y2 + [um [$halo yMax]], $core_y2)}]
  if {$x2 > $x1 && $y2 > $y1} {
    lappend kept_out [list $x1 $y1 $x2 $y2]
  }
}

# utilization: standard cells, without fill, decap and tap, over the core less macros and halos
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set free [expr {$core_area - [union_area $kept_out]}]
record utilization_pct $design $design [expr {100.0 * $cell_area / $free}]
puts [format "cells %.0f um2, core %.0f um2, macros with halos %.0f um2" $cell_area $core_area [expr {$core_area - $free}]]

# channels: the narrowest gap of each macro to another macro and to the core edge
dict for {name spec} $macros {
  lassign $spec master box
  lassign $box x1 y1 x2 y2
  set nearest ""
  dict for {other other_spec} $macros {
    if {$other eq $name} {
      continue
    }
    lassign [lindex $other_spec 1] ox1 oy1 ox2 oy2
    set gap [expr {max($ox1 - $x2, $x1 - $ox2, $oy1 - $y2, $y1 - $oy2)}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
      set neighbour $other
    }
  }
  if {$nearest ne ""} {
    record macro_gap_um $master "$name to $neighbour" $nearest
  }
  set edges [list west [expr {$x1 - $core_x1}] south [expr {$y1 - $core_y1}] \
    east [expr {$core_x2 - $x2}] north [expr {$core_y2 - $y2}]]
  lassign [lsort -real -stride 2 -index 1 $edges] side edge
  record edge_gap_um $master "$name to the $side edge" $edge
}

# clocks on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# macro clock pins are kept out of the skew, since the memories are tapped early on purpose
# and a partition's pin leads by its own insertion delay; a memory's pin is held instead to
# its lead over the registers around it, as the clock tree stage measures it
set macro_pins {}
foreach master [lsort -unique [lmap spec [dict values $macros] {lindex $spec 0}]] {
  foreach cell [get_cells -hierarchical * -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend macro_pins $pin
      }
    }
  }
}

foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    judge 0 "$clock_name has [llength $sources] sources"
    continue
  }
  set port [get_ports [get_full_name $sources]]
  set registers {}
  set places {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend registers $pin
      dict set places [get_full_name $pin] [$inst getLocation]
    }
  }
  if {![llength $registers]} {
    judge 0 "$clock_name reaches no register"
    continue
  }

  foreach scene $scenes {
    set source [arrival $port $clock_name $scene]
    set latencies {}
    foreach pin $registers {
      set latency [expr {[arrival $pin $clock_name $scene] - $source}]
      lappend latencies $latency
      dict set register_latency $scene [get_full_name $pin] $latency
    }
    set sorted [lsort -real $latencies]
    set scope $clock_name/$scene
    set subject "[llength $latencies] registers"
    record latency_min_ns $scope $subject [lindex $sorted 0]
    record latency_max_ns $scope $subject [lindex $sorted end]
    record latency_mean_ns $scope $subject [mean $latencies]
    record skew_ns $scope $subject [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  }

  foreach pin $macro_pins {
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    set near {}
    if {$master eq $memory_master} {
      dict for {register place} $places {
        lassign $place rx ry
        if {[um [expr {abs($rx - $x) + abs($ry - $y)}]] <= $macro_clock_radius} {
          lappend near $register
        }
      }
    }

    foreach scene $scenes {
      set text [captured {report_arrival -scene $scene -digits 4 $pin}]
      if {![string match "*($clock_name ^)*" $text]} {
        continue
      }
      set own [expr {[arrival $pin $clock_name $scene] - [arrival $port $clock_name $scene]}]
      record macro_latency_ns $master/$clock_name/$scene $name $own
      if {[llength $near]} {
        set around [mean [lmap register $near {dict get $register_latency $scene $register}]]
        record macro_lead_ns $master/$clock_name/$scene "$name, [llength $near] registers within $macro_clock_radius um" \
          [expr {$around - $own}]
      } elseif {$master eq $memory_master && $scene eq [lindex $scenes 0]} {
        judge 0 "$name: no register of $clock_name within $macro_clock_radius um"
      }
    }
  }
}

# misses listed in signoff/pending by rows named layout_figures.LEVEL.FIGURE.SCOPE, with
# the slashes of the scope as dots; such a miss leaves the run open, and a listed row under
# which nothing fails is a fault
set listed {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach row [split [read $handle] "\n"] {
    set name [lindex [split [string trim $row]] 0]
    if {[string match "layout_figures.$design.*" $name]} {
      dict set listed $name 0
    }
  }
  close $handle
}
set misses 0

# figures against the bounds
set used {}
foreach entry $figures {
  lassign $entry figure scope subject value
  set line [format "%-16s %-48s %8.3f  %s" $figure $scope $value $subject]
  set matched 0
  foreach bound $bounds {
    lassign $bound bound_figure bound_scope low high source
    if {$bound_figure ne $figure || ![string match $bound_scope $scope]} {
      continue
    }
    set matched 1
    dict set used [list $bound_figure $bound_scope] 1
    set ok [expr {($low eq "" || $value >= $low) && ($high eq "" || $value <= $high)}]
    set range "bound [expr {$low eq "" ? "-" : $low}] to [expr {$high eq "" ? "-" : $high}]"
    set item layout_figures.$design.$figure.[string map {/ .} $scope]
    if {!$ok && [dict exists $listed $item]} {
      puts "MISS  $line, $range, $source, listed as $item"
      dict set listed $item 1
      incr misses
      continue
    }
    judge $ok "$line, $range[expr {$ok ? "" : ", $source"}]"
  }
  if {!$matched} {
    puts "      $line"
  }
}
foreach bound $bounds {
  lassign $bound figure scope
  if {![dict exists $used [list $figure $scope]]} {
    judge 0 "bound $figure $scope matches no figure of $design"
  }
}

dict for {item failed} $listed {
  if {!$failed} {
    judge 0 "$item is listed in $pending_file, but nothing fails under it"
  }
}

if {$faults} {
  puts "layout figures of $design: FAIL, $faults faults"
  exit 1
}
if {$misses} {
  puts "layout figures of $design: open, $misses listed misses"
  exit 0
}
puts "layout figures of $design: pass"
