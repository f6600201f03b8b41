
set kit_out [lindex $argv 0]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $pdk/sg13g2_stdcell
set memories $pdk/sg13g2_sram

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set memory_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C}
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist}

file delete -force $kit_out
foreach folder {lef lib gds cdl spice verilog} {
  file mkdir $kit_out/$folder
}

# standard cells
file copy $cells/lef/sg13g2_tech.lef $kit_out/lef/
file copy $cells/lef/sg13g2_stdcell.lef $kit_out/lef/
foreach corner $corners {
  file copy $cells/lib/sg13g2_stdcell_$corner.lib $kit_out/lib/
}
file copy $cells/gds/sg13g2_stdcell.gds $kit_out/gds/
file copy $cells/cdl/sg13g2_stdcell.cdl $kit_out/cdl/
file copy $cells/spice/sg13g2_stdcell.spice $kit_out/spice/
file copy $cells/verilog/sg13g2_stdcell.v $kit_out/verilog/
file copy $cells/verilog/sg13g2_udp.v $kit_out/verilog/

# memories, by name only
foreach macro $macros {
  file copy $memories/lef/$macro.lef $kit_out/lef/
  foreach corner $memory_corners {
    file copy $memories/lib/${macro}_$corner.lib $kit_out/lib/
  }
  file copy $memories/gds/$macro.gds $kit_out/gds/
  file copy $memories/cdl/$macro.cdl $kit_out/cdl/
  file copy $memories/verilog/$macro.v $kit_out/verilog/
}
file copy $memories/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit_out/verilog/

# the withdrawn macro must not be readable from here
set withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist
set found {}
foreach path [glob -directory $kit_out */*] {
  if {[string first $withdrawn [file tail $path]] >= 0} {
    lappend found $path
    continue
  }
  set handle [open $path rb]
  set text [read $handle]
  close $handle
  if {[string first $withdrawn $text] >= 0} {
    lappend found $path
  }
}
if {[llength $found] > 0} {
  file delete -force $kit_out
  puts stderr "kit: $withdrawn is named in [join $found {, }]"
  exit 1
}

set count [llength [glob -directory $kit_out */*]]
puts "kit: $count views in $kit_out, none of $withdrawn"
