source flow/common.tcl

set mode $::env(MODE)
set blocks $::env(BLOCKS)
set corners {slow typ fast}
set path_count 10
set faults 0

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

proc first_names {names} {
  if {![llength $names]} {
    return ""
  }
  set shown [lrange $names 0 2]
  if {[llength $names] > 3} {
    lappend shown "and [expr {[llength $names] - 3}] more"
  }
  return ": [join $shown {, }]"
}

# inputs
set inputs [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]
foreach {module netlist spef} $blocks {
  lappend inputs $netlist $spef
}
foreach scene $corners {
  lappend inputs $kit/lib/sg13g2_stdcell_[dict get $cell_corners $scene].lib
  lappend inputs $kit/lib/${memory_master}_[dict get $memory_corners $scene].lib
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "FAIL  cannot read $path"
    exit 1
  }
}
file mkdir $out
set report $out/flat_timing.$mode.rpt
file delete -force $report

# libraries, without LEF, because with a technology read the netlist is linked flat and
# read_spef -path finds no instance
define_corners {*}$corners
foreach scene $corners {
  read_liberty -corner $scene $kit/lib/sg13g2_stdcell_[dict get $cell_corners $scene].lib
  read_liberty -corner $scene $kit/lib/${memory_master}_[dict get $memory_corners $scene].lib
}

# netlists, each partition as its own routed netlist rather than its timing view
read_verilog $::env(NETLIST)
foreach {module netlist spef} $blocks {
  read_verilog $netlist
}
link_design $design

set unbound {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == false"] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unbound [get_full_name $cell]
  }
}
foreach cell [get_cells -quiet -hierarchical * -filter "is_hierarchical == true"] {
  set name [get_full_name $cell]
  if {![llength [get_cells -quiet $name/*]]} {
    lappend unbound $name
  }
}
judge [expr {![llength $unbound]}] \
  "linked: [llength $unbound] instances have neither a Liberty cell nor a netlist[first_names $unbound]"

# parasitics, each partition's own once for each instance and corner
foreach scene $corners {
  read_spef -corner $scene $::env(SPEF)
}
foreach {module netlist spef} $blocks {
  set copies [get_cells -quiet -hierarchical * -filter "ref_name == $module"]
  judge [llength $copies] "$module: [llength $copies] instances in $design"
  foreach copy $copies {
    foreach scene $corners {
      read_spef -corner $scene -path [get_full_name $copy] $spef
    }
  }
}

set text [captured {report_parasitic_annotation -report_unannotated}]
set counted {}
set drivers {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counted $section $count
    dict set drivers $section {}
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    dict lappend drivers $section $pin
  } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
    puts $line
  } elseif {[string trim $line] ne ""} {
    puts "FAIL  parasitics: unparsed line '$line'"
    exit 1
  }
}
if {![dict exists $counted unannotated] || ![dict exists $counted "partially unannotated"]} {
  puts "FAIL  parasitics: no annotation summary"
  exit 1
}

# a driver whose net has no load has no wire either, and is listed apart
set open {}
set dangling {}
foreach name [dict get $drivers unannotated] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $ports]} {
    lappend open $name
  } else {
    lappend dangling $name
  }
}
set partial [dict get $drivers "partially unannotated"]
judge [expr {![llength $open]}] "parasitics: [llength $open] loaded nets without parasitics[first_names $open]"
judge [expr {![llength $partial]}] "parasitics: [llength $partial] nets with loads not reached[first_names $partial]"
if {[llength $dangling]} {
  puts "note  [llength $dangling] drivers without load or wire[first_names $dangling]"
}

# constraints of the mode on the built tree
# the port budgets count from the mean clock arrival over every register of the linked
# design, the partitions' included, so ports are timed from a later edge than in the top's
# own run, where the partitions are timing views
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the partitions' own crossings between clocks keep the exceptions of the partition's
# constraints, which the top's constraints leave out because the timing views hide them
if {[info exists ::env(BLOCK_SDC)] && $::env(BLOCK_SDC) ne ""} {
  set handle [open $::env(BLOCK_SDC)]
  set taken 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_(max_delay|false_path) .*-from \[(get_clocks|all_registers -clock) \S+( -edge_triggered)?\] .*-to \[get_clocks \S+\]$} $line]} {
      eval $line
      incr taken
    }
  }
  close $handle
  puts "note  $taken exceptions between clocks taken from $::env(BLOCK_SDC)"
}

set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock}]
set kind ""
set found {}
foreach line [split $text "\n"] {
  if {[regexp {There (?:is|are) (\d+) (.+?)\.$} $line -> count kind]} {
    dict set found $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend found $kind $name
  } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
    puts $line
  } elseif {[string trim $line] ne ""} {
    puts "FAIL  constraints: unparsed line '$line'"
    exit 1
  }
}
# an endpoint reached only from an input without a delay counts as unconstrained here even
# where a set_max_delay bounds it, so each one is looked up again
dict for {kind names} $found {
  if {![string match "*unconstrained*" $kind]} {
    continue
  }
  set open {}
  foreach name $names {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    set text [captured {report_checks -to $object -path_delay max -digits 3}]
    if {![regexp {max_delay} $text] || ![regexp {slack \((MET|VIOLATED)\)} $text]} {
      lappend open $name
    } else {
      puts "note  $name is bounded by a maximum delay only"
    }
  }
  if {[llength $open]} {
    dict set found $kind $open
  } else {
    dict unset found $kind
  }
}

# a spare flop's clock pin is tied low on purpose, so a spare's pin counts only where a tie
# cell drives it
set tied 0
dict for {kind names} $found {
  if {![string match "*unclocked*" $kind]} {
    continue
  }
  set open {}
  foreach name $names {
    set spare 0
    if {[string match spare_* $name] || [string match */spare_* $name]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
        -filter "direction == output"] {
        if {[string match $spare_tie_cell [get_property [get_cells -of_objects $driver] ref_name]]} {
          set spare 1
        }
      }
    }
    if {$spare} {
      incr tied
    } else {
      lappend open $name
    }
  }
  if {[llength $open]} {
    dict set found $kind $open
  } else {
    dict unset found $kind
  }
}
puts "note  $tied register clock pins tied low by a spare group's tie cell"
judge [expr {![dict size $found]}] "constrained: mode $mode"
dict for {kind names} $found {
  puts "      [llength $names] $kind[first_names $names]"
}

# slack by corner
puts [format "%-6s %-6s %10s %10s %10s %10s" mode corner setup "setup tns" hold "hold tns"]
foreach scene $corners {
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  set setup_total [total_negative_slack -max -scene $scene]
  set hold_total [total_negative_slack -min -scene $scene]
  foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      puts "FAIL  $scene: no timed path ($value)"
      exit 1
    }
  }
  puts [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $scene $setup $setup_total $hold $hold_total]
  dict set slack $scene max $setup
  dict set slack $scene min $hold
}

# worst paths
foreach scene $corners {
  foreach side {max min} check {setup hold} {
    set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    judge [expr {[dict get $slack $scene $side] >= 0}] [format "%s %s at %s: %.3f ns, %s to %s" \
      $check $mode $scene [dict get $slack $scene $side] $start $end]
    report_checks -path_delay $side -scenes $scene -group_path_count $path_count -endpoint_path_count 1 \
      -format full_clock_expanded -digits 3 >> $report
  }
}
puts "paths in $report"

if {$faults} {
  puts "flat timing of $design in mode $mode: FAIL, $faults faults"
  exit 1
}
puts "flat timing of $design in mode $mode: pass"
