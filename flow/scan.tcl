source flow/common.tcl

read_db $out/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set enable [[$block findBTerm $scan_enable_port] getNet]
foreach {plain scan} $scan_swap {
  dict set swap $plain [$db findMaster $scan]
}

# the scan flop has the plain flop's pins and two more, so the cell is made anew under
# its name; SCD stays open until the chains are stitched after placement
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $swap [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set master [dict get $swap [[$inst getMaster] getName]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable
}
global_connect

puts "scan: [llength $flops] flops swapped, enable on [$enable getName]"
save_stage scan
