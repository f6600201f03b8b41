source flow/common.tcl

read_db $out/final.odb
read_libraries
read_spef $out/[dict get $corner_parasitics $corner]

# the committed constraints of one mode, written out as read on the routed level, so that
# the port budgets name the register that stands at the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(MODE_SDC)
