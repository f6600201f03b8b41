include = ["signoff/dsb_partition.limits.toml", "signoff/dsb_partition.common.toml"]
design = "designs/dsb_partition_rehearsal.json"

# the build folder of the release, which a run may name with -D build=FOLDER
[vars]
build = "build"

# the patched RTL's netlist is the reference for the changed layout
[files]
synth = "$build/rehearsal/dsb_partition/synth.v"
def = "$build/rehearsal/dsb_partition/final.def"
gds = "$build/rehearsal/dsb_partition/final_fill.gds"

# a metal-only change of the release's routed partition
[frozen]
start = "$build/dsb_partition/final.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_38_flop"]
reason = "the change clocks spare flop spare_38_flop from a leaf of the core clock's tree, which a metal-only change must, and the tree's own cells and places stay"

# the release's outline, which a metal-only change keeps
[[goal]]
figure = "die_area_um2"
max = 1908300
