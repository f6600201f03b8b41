source flow/settings/dsb_partition.tcl

# routes above the specification's top layer
set signal_layers Metal2-TopMetal1
