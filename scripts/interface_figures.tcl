source flow/common.tcl

set figures {}
set window_gcells 4

proc fail {line} {
  puts "FAIL  $line"
  exit 1
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc record {figure scope subject value} {
  global figures
  lappend figures [list $figure $scope $subject $value]
  puts [format "%-26s %-16s %14s  %s" $figure $scope $value $subject]
}

proc count {number noun} {
  return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

# names as the reports print them, without the escapes of the database
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc first_names {names} {
  set shown [lrange $names 0 2]
  if {[llength $names] > 3} {
    lappend shown "and [expr {[llength $names] - 3}] more"
  }
  return [join $shown {, }]
}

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

proc json_space {text i} {
  regexp -start $i -indices {\A\s*} $text span
  return [expr {[lindex $span 1] + 1}]
}

# one JSON value from index i: the value and the index after it, objects as dicts and
# arrays as lists
proc json_value {text i} {
  set i [json_space $text $i]
  set first [string index $text $i]
  if {$first eq "\{" || $first eq "\["} {
    set close [expr {$first eq "\{" ? "\}" : "\]"}]
    set result {}
    set i [json_space $text [expr {$i + 1}]]
    if {[string index $text $i] eq $close} {
      return [list $result [expr {$i + 1}]]
    }
    while {1} {
      if {$first eq "\{"} {
        lassign [json_value $text $i] key i
        set i [json_space $text $i]
        if {[string index $text $i] ne ":"} {
          error "no colon at character $i"
        }
        lassign [json_value $text [expr {$i + 1}]] value i
        dict set result $key $value
      } else {
        lassign [json_value $text $i] value i
        lappend result $value
      }
      set i [json_space $text $i]
      set next [string index $text $i]
      incr i
      if {$next eq $close} {
        return [list $result $i]
      }
      if {$next ne ","} {
        error "no comma at character [expr {$i - 1}]"
      }
    }
  }
  if {[regexp -start $i {\A"((?:[^"\\]|\\.)*)"} $text whole body]} {
    return [list [subst -nocommands -novariables $body] [expr {$i + [string length $whole]}]]
  }
  if {[regexp -start $i {\A(-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?|true|false|null)} $text whole]} {
    return [list $whole [expr {$i + [string length $whole]}]]
  }
  error "no value at character $i"
}

# centre-line length of a net's routed segments in database units, by layer, with the
# router's short patches counted apart under the key patch
proc routed_length {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    set key [expr {[$shapes isPatch] ? "patch" : [[$shape getTechLayer] getName]}]
    dict incr lengths $key [expr {max($dx, $dy) - min($dx, $dy)}]
  }
  return $lengths
}

proc net_length_um {net} {
  set total 0
  dict for {key length} [routed_length $net] {
    if {$key ne "patch"} {
      incr total $length
    }
  }
  return [um $total]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# register pins reached from a port's net through cells that are not registers, as
# {pin nets}, the nets from the port's net on; forward follows loads, backward drivers
proc reached {start direction} {
  global registers
  set found {}
  set queue [list [list $start [list $start]]]
  set seen [dict create [$start getId] 1]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net nets
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]] || [[$inst getMaster] isBlock]} {
        lappend found [list $iterm $nets]
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
          continue
        }
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [dict exists $seen [$other_net getId]]} {
          continue
        }
        dict set seen [$other_net getId] 1
        lappend queue [list $other_net [concat $nets [list $other_net]]]
      }
    }
  }
  return $found
}

# inputs
foreach path [list $::env(DATABASE) $::env(SPEF) $::env(SDC) $::env(GUIDES) $::env(SIGNOFF_REPORT)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $out
set table $out/interface_figures.csv
file delete -force $table

# sign-off figures of the same build
set handle [open $::env(SIGNOFF_REPORT)]
set text [read $handle]
close $handle
if {[catch {lindex [json_value $text 0] 0} report]} {
  fail "$::env(SIGNOFF_REPORT): $report"
}
set signoff {}
foreach {check figure} {power power_mw routing wire_length_um} {
  if {[catch {dict get $report checks $check figures $figure value} value] || ![string is double -strict $value]} {
    fail "$::env(SIGNOFF_REPORT): no figure $figure in the check $check"
  }
  dict set signoff $figure $value
}
set power_run ""
if {![catch {dict get $report checks power items} items]} {
  foreach item $items {
    if {[dict exists $item name] && [dict get $item name] eq "total" && [dict exists $item text]} {
      set power_run [dict get $item text]
    }
  }
}
if {$power_run eq ""} {
  fail "$::env(SIGNOFF_REPORT): the check power has no item total"
}

# routed database
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set open {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  fail "[llength $open] nets of two or more pins have no routed wire in $::env(DATABASE): [first_names $open]"
}

# timing views and parasitics at the slow corner
read_libraries
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# interface ports by name: fe0 to fe3, dm_ and mac_
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(fe)[0-9]_|^(dm)_|^(mac)_} [$bterm getName] -> fe dm mac]} {
    set direction [string map {INPUT in OUTPUT out} [$bterm getIoType]]
    dict lappend ports "$fe$dm$mac/$direction" $bterm
  }
}
foreach scope {fe/in fe/out dm/in dm/out mac/in mac/out} {
  if {![dict exists $ports $scope]} {
    fail "no port of $scope"
  }
}

# registers: the timer's, less macros and partitions, and the clock gates
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    dict set registers [$inst getName] 1
  }
}

# longest connection of each interface between a port's pin and a register pin
foreach scope {fe/in fe/out dm/in dm/out mac/in mac/out} {
  set direction [expr {[string match */in $scope] ? "forward" : "backward"}]
  set worst ""
  set pins 0
  set blocks {}
  foreach bterm [dict get $ports $scope] {
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found 0
    foreach entry [reached $net $direction] {
      lassign $entry iterm nets
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend blocks [$bterm getName]
        continue
      }
      incr found
      incr pins
      lassign [pin_place $iterm] rx ry
      set distance [um [expr {abs($rx - $x) + abs($ry - $y)}]]
      if {$worst eq "" || $distance > [lindex $worst 0]} {
        set worst [list $distance $bterm $iterm $nets]
      }
    }
    if {!$found} {
      fail "$scope: [$bterm getName] reaches no register"
    }
  }
  lassign $worst distance bterm iterm nets
  set pin [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set ends [expr {$direction eq "forward" ? "[$bterm getName] to $pin" : "$pin to [$bterm getName]"}]
  set note "[count [llength [dict get $ports $scope]] port], [count $pins connection]"
  if {[llength $blocks]} {
    append note ", [count [llength [lsort -unique $blocks]] port] also reaching a macro or partition pin"
  }
  record port_register_um $scope "$ends, $note" [format %.1f $distance]
  if {$direction eq "backward"} {
    set nets [lreverse $nets]
  }
  set wire 0.0
  foreach net $nets {
    set wire [expr {$wire + [net_length_um $net]}]
  }
  record port_register_wire_um $scope "[count [llength $nets] net]: [join [lmap net $nets {plain [$net getName]}] {, }]" \
    [format %.1f $wire]
}

# output load at the slow corner: cell pins, extracted wire and the port load of the SDC
set spef_wire {}
set wanted {}
foreach scope {fe/out dm/out mac/out} {
  foreach bterm [dict get $ports $scope] {
    dict set wanted [[$bterm getNet] getName] 1
  }
}
set handle [open $::env(SPEF)]
set names {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
    set name [string map {\\ {}} $name]
    if {[dict exists $wanted $name]} {
      dict set names "*$index" $name
    }
  } elseif {[regexp {^\*D_NET (\S+) (\S+)$} $line -> index cap]} {
    set name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ {}} $index]}]
    if {[dict exists $wanted $name]} {
      dict set spef_wire $name $cap
    }
  }
}
close $handle

foreach scope {fe/out dm/out mac/out} {
  set worst ""
  foreach bterm [dict get $ports $scope] {
    set port [$bterm getName]
    set net [[$bterm getNet] getName]
    set text [captured {report_net -digits 5 $net}]
    set section ""
    set values {}
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || [regexp {^\[(INFO|WARNING) } $line] || [regexp {^Net \S+$} $line]} {
        continue
      }
      if {[regexp {^(Pin|Wire|Total) capacitance: ([0-9.eE+-]+)(?:-([0-9.eE+-]+))?$} $line -> kind low high]} {
        dict set values $kind [expr {$high eq "" ? $low : max($low, $high)}]
      } elseif {[regexp {^Number of (drivers|loads|pins): ([0-9]+)$} $line -> kind count]} {
        dict set values $kind $count
      } elseif {$line in {"Driver pins" "Load pins"}} {
        set section $line
      } elseif {$section eq "Driver pins" && [regexp {^(\S+) output \((\S+)\)} $line -> pin cell]} {
        dict set values driver "$pin ($cell)"
      } elseif {$section eq "Load pins" && [regexp {^(\S+) output port(?: pin)? ([0-9.eE+-]+)(?:-([0-9.eE+-]+))?} $line -> name low high]
                && $name eq $port} {
        dict set values port [expr {$high eq "" ? $low : max($low, $high)}]
      } elseif {$section eq "Load pins" && [regexp {^\S+ input } $line]} {
        continue
      } else {
        fail "report_net $net: unparsed line '$line'"
      }
    }
    foreach key {Pin Wire Total drivers driver port} {
      if {![dict exists $values $key]} {
        fail "report_net $net: no $key"
      }
    }
    if {[dict get $values drivers] != 1} {
      fail "$port: [dict get $values drivers] drivers"
    }
    if {![dict exists $spef_wire $net]} {
      fail "$::env(SPEF): no parasitics of $net"
    }
    set wire [dict get $values Wire]
    set extracted [dict get $spef_wire $net]
    if {abs($wire - $extracted) > 0.005 * max($extracted, 0.001)} {
      fail "$port: the timer's wire load $wire differs from the $extracted of [file tail $::env(SPEF)]"
    }
    set total [dict get $values Total]
    if {$worst eq "" || $total > [lindex $worst 0]} {
      set worst [list $total $port [dict get $values driver] [expr {[dict get $values Pin] - [dict get $values port]}] \
        $wire [dict get $values port]]
    }
  }
  lassign $worst total port driver pins wire port_load
  set subject "$port driven by $driver, [count [llength [dict get $ports $scope]] port]"
  record output_load_pf $scope $subject [format %.4f $total]
  record output_load_pins_pf $scope $port [format %.4f $pins]
  record output_load_wire_pf $scope $port [format %.4f $wire]
  record output_load_port_pf $scope $port [format %.4f $port_load]
}

# routed wire length: centre lines of the segments of signal and clock nets, vias aside
set layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  dict for {key length} [routed_length $net] {
    dict incr layers $key $length
  }
}
set total 0
foreach layer [lsort [dict keys $layers]] {
  if {$layer ne "patch"} {
    incr total [dict get $layers $layer]
    record wire_length_um $layer "routed segments" [format %.2f [um [dict get $layers $layer]]]
  }
}
set patches [expr {[dict exists $layers patch] ? [dict get $layers patch] : 0}]
set total_um [um $total]
record wire_length_um top "routed segments of every layer, patches aside" [format %.2f $total_um]
record wire_length_um patches "the router's patches, not counted above" [format %.2f [um $patches]]
set reported [dict get $signoff wire_length_um]
record wire_length_um signoff "wire_length_um of the check routing" [format %.2f $reported]
if {abs($total_um - $reported) > 0.001 * $reported} {
  fail [format "wire length %.2f um of the database differs from the sign-off report's %.2f um" $total_um $reported]
}

# the strip's upper band, from the memory row's top with its halo to the partitions' feet
set memory_top ""
set partition_foot ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$name eq $memory_master} {
    set top [expr {[um [$box yMax]] + $macro_halo}]
    set memory_top [expr {$memory_top eq "" ? $top : max($memory_top, $top)}]
  } elseif {$name eq $partition_master} {
    set foot [um [$box yMin]]
    set partition_foot [expr {$partition_foot eq "" ? $foot : min($partition_foot, $foot)}]
  }
}
if {$memory_top eq "" || $partition_foot eq "" || $partition_foot <= $memory_top} {
  fail "no band between the memory row and the partitions"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$::env(DATABASE) holds no gcell grid of the global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]

# a gcell belongs to the band where its centre does
set rows {}
for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
  set centre [expr {([um [lindex $grid_y $j]] + [um [lindex $grid_y $j+1]]) / 2.0}]
  if {$centre > $memory_top && $centre < $partition_foot} {
    lappend rows $j
  }
}
set columns [expr {[llength $grid_x] - 1}]
if {[llength $rows] < $window_gcells} {
  fail "the band holds [llength $rows] gcell rows"
}
set first_row [lindex $rows 0]
set last_row [lindex $rows end]
record band_height_um top [format "%.2f to %.2f um, gcell rows %d to %d (%.2f to %.2f um), %d columns" \
  $memory_top $partition_foot $first_row $last_row [um [lindex $grid_y $first_row]] [um [lindex $grid_y $last_row+1]] \
  $columns] [format %.2f [expr {$partition_foot - $memory_top}]]

# wires of the guide file: a run of guides along the layer's direction takes one track at
# each gcell edge it crosses, which the grid books to the gcell before the edge
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set wires {}
set handle [open $::env(GUIDES)]
set state name
set boxes 0
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {$state eq "name"} {
    set state open
  } elseif {$state eq "open"} {
    if {$line ne "("} {
      fail "$::env(GUIDES): unparsed line '$line'"
    }
    set state box
  } elseif {$line eq ")"} {
    set state name
  } elseif {[regexp {^(-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (\S+)$} $line -> x1 y1 x2 y2 name]} {
    incr boxes
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $name ni $routing_layers} {
      fail "$::env(GUIDES): no routing layer $name"
    }
    set i1 [$grid getXIdx $x1]
    set i2 [$grid getXIdx [expr {$x2 - 1}]]
    set j1 [$grid getYIdx $y1]
    set j2 [$grid getYIdx [expr {$y2 - 1}]]
    if {$i1 != $i2 && $j1 != $j2} {
      fail "$::env(GUIDES): guide '$line' spans gcells both ways"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      if {$j1 != $j2} {
        fail "$::env(GUIDES): guide '$line' runs across its layer"
      }
      if {$j1 >= $first_row && $j1 <= $last_row} {
        for {set i $i1} {$i < $i2} {incr i} {
          dict incr wires "$name $i $j1"
        }
      }
    } else {
      if {$i1 != $i2} {
        fail "$::env(GUIDES): guide '$line' runs across its layer"
      }
      for {set j [expr {max($j1, $first_row)}]} {$j < $j2 && $j <= $last_row} {incr j} {
        dict incr wires "$name $i1 $j"
      }
    }
  } else {
    fail "$::env(GUIDES): unparsed line '$line'"
  }
}
close $handle
if {$state ne "name" || !$boxes} {
  fail "$::env(GUIDES): ends within a net or holds no guide"
}

# per layer: capacity in tracks, what the grid books beside the wires (blockages, straps
# and the layer's adjustment), the wires, and gcells booked to capacity
set layer_sums {}
set cell_sums {}
foreach name $routing_layers {
  set layer [$tech findLayer $name]
  set capacity 0.0
  set held 0.0
  set wired 0
  set full 0
  for {set i 0} {$i < $columns} {incr i} {
    foreach j $rows {
      set cap [$grid getCapacity $layer $i $j]
      set used [$grid getUsage $layer $i $j]
      set count [expr {[dict exists $wires "$name $i $j"] ? [dict get $wires "$name $i $j"] : 0}]
      if {$count > $used} {
        fail "$name gcell $i $j: $count wires of the guides, but $used tracks booked in the grid"
      }
      dict set cell_sums $name $i $j [list $count [expr {$cap - ($used - $count)}]]
      set capacity [expr {$capacity + $cap}]
      set held [expr {$held + $used - $count}]
      incr wired $count
      if {$cap > 0 && $used >= $cap} {
        incr full
      }
    }
  }
  if {$capacity == 0} {
    continue
  }
  set free [expr {$capacity - $held}]
  dict set layer_sums $name [list $capacity $held $wired $full]
  record band_capacity_tracks $name "tracks through the band's gcells, summed" [format %.0f $capacity]
  record band_held_tracks $name "tracks booked without a wire (blockages, straps, layer adjustment)" [format %.0f $held]
  record band_wire_tracks $name "tracks taken by the wires of the guides" $wired
  record band_usage_pct $name "booked tracks of the capacity" [format %.1f [expr {100.0 * ($wired + $held) / $capacity}]]
  record band_wire_pct $name "wires of the tracks not held" \
    [expr {$free > 0 ? [format %.1f [expr {100.0 * $wired / $free}]] : "none free"}]
  record band_full_gcells $name "gcells booked to capacity, of [expr {$columns * [llength $rows]}]" $full
}
if {![dict size $layer_sums]} {
  fail "the band has no routing capacity"
}

# tightest window of the band: the square of gcells, the size of the router's own report,
# whose wires take the largest share of the tracks left free on one layer; of windows with
# equal shares the one with the most wires
set tightest ""
set filled {}
dict for {name sums} $layer_sums {
  for {set i 0} {$i <= $columns - $window_gcells} {incr i} {
    for {set k 0} {$k <= [llength $rows] - $window_gcells} {incr k} {
      set wired 0
      set free 0.0
      foreach j [lrange $rows $k [expr {$k + $window_gcells - 1}]] {
        for {set column $i} {$column < $i + $window_gcells} {incr column} {
          lassign [dict get $cell_sums $name $column $j] count left
          incr wired $count
          set free [expr {$free + $left}]
        }
      }
      if {$free <= 0} {
        continue
      }
      set share [expr {100.0 * $wired / $free}]
      if {$share >= 100.0} {
        dict set filled "$i $k" 1
      }
      if {$tightest eq "" || $share > [lindex $tightest 0]
          || ($share == [lindex $tightest 0] && $wired > [lindex $tightest 1])} {
        set tightest [list $share $wired $name $i [lindex $rows $k]]
      }
    }
  }
}
lassign $tightest share wired name i j
set window [format "%s (%.1f, %.1f) (%.1f, %.1f) um" $name [um [lindex $grid_x $i]] [um [lindex $grid_y $j]] \
  [um [lindex $grid_x $i+$window_gcells]] [um [lindex $grid_y $j+$window_gcells]]]
record band_tightest_pct window "$window, $wired wires, share of the tracks not held" [format %.1f $share]
record band_filled_windows window "windows of $window_gcells x $window_gcells gcells whose wires take every free track of a layer" \
  [dict size $filled]

# power of the workload run, from the whole sign-off
record power_mw top "check power: $power_run" [format %.2f [dict get $signoff power_mw]]

set handle [open $table w]
puts $handle "figure,scope,subject,value"
foreach entry $figures {
  puts $handle [join [lmap field $entry {
    expr {[regexp {[",]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
  }] ,]
}
close $handle
puts "interface figures of $design: [llength $figures] figures in $table"
