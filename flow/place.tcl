source flow/common.tcl
source flow/outline.tcl

read_db $out/scan.odb
read_libraries
read_sdc $::env(SDC)
set block [ord::get_db_block]

set_extraction_rules_file $rc_rules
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

global_placement -density $place_density -timing_driven -routability_driven
detailed_placement
check_placement

# ideal clocks, wires by estimate
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage place
