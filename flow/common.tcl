set design $::env(DESIGN)
set kit $::env(KIT_DIR)
set out $::env(OUTPUT_DIR)
source $::env(SETTINGS)

# the kit names its corners apart for cells and memories
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc read_libraries {} {
  global kit memory_master corner cell_corners memory_corners
  read_liberty $kit/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  read_liberty $kit/lib/${memory_master}_[dict get $memory_corners $corner].lib
  foreach view $::env(BLOCK_VIEWS) {
    read_liberty ${view}_$corner.lib
  }
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
  write_def $out/$stage.def
}
