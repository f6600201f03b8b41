set kit $::env(KIT_DIR)
set out $::env(OUTPUT_DIR)
source $::env(SETTINGS)

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$memory_master.lef
foreach view $::env(BLOCK_VIEWS) {
  read_lef $view.lef
}
read_def $out/final.def

# the whole level, then its south edge with the pins
save_image -width $image_width $out/final.png

set die [[ord::get_db_block] getDieArea]
set x1 [ord::dbu_to_microns [$die xMin]]
set y1 [ord::dbu_to_microns [$die yMin]]
set x2 [ord::dbu_to_microns [$die xMax]]
save_image -area [list $x1 $y1 [expr {min($x2, $x1 + 1000)}] [expr {$y1 + 300}]] -width 1500 $out/final_south.png
