source flow/common.tcl
source flow/outline.tcl

read_db $out/scan.odb
read_libraries
read_sdc $::env(SDC)
set block [ord::get_db_block]

source flow/rc/$design.tcl
set_routing_layers -signal $signal_layers

# fenced regions hold their named cells, and the placer closes them to all others
if {[info exists regions]} {
  foreach {name spec} $regions {
    if {![dict get $spec fence]} {
      continue
    }
    set region [odb::dbRegion_create $block $name]
    set box [region_box $block $spec]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      foreach pattern [dict get $spec patterns] {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    if {$members == 0} {
      error "region $name: no cell matches [dict get $spec patterns]"
    }
    puts [format "region %s: %d cells fenced in %.2f %.2f %.2f %.2f" $name $members {*}$box]
  }
}

# every port meets a buffer of its own, which the placer puts beside the pin
buffer_ports

# buffer_ports leaves out inputs under case analysis, such as the top's scan inputs into
# the partitions, which switch in the shift mode; these get their buffer here. Every port
# buffer is kept dont_touch, since the timing repair within global placement took out
# the one on the top's mac_out_ready
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    error "output [$bterm getName] has no buffer of its own"
  }
  set buffered [odb::dbNet_create $block [plain_name [$bterm getName]]_buffered]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  port_buffer $block $bterm $net $buffered
  incr added
}
puts "port buffers: $added added beside those of buffer_ports"

if {[info exists place_padding]} {
  dict with place_padding {
    set names [lmap inst [$block getInsts] {$inst getName}]
    set padded {}
    foreach pattern $patterns {
      lappend padded {*}[lsearch -all -inline -glob $names $pattern]
    }
    set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
    puts "placement padding of $sites sites on [llength $padded] cells of $patterns"
  }
}

set routability_options {}
if {[info exists place_routability_target]} {
  lappend routability_options -routability_target_rc_metric $place_routability_target
}
global_placement -density $place_density -timing_driven -routability_driven {*}$routability_options
detailed_placement
check_placement

# ideal clocks, wires by estimate
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage place
