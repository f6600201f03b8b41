include = ["signoff/dsb_top.limits.toml", "signoff/dsb_top.common.toml"]
design = "designs/dsb_top_rehearsal.json"

# the build folder of the release, which a run may name with -D build=FOLDER
[vars]
build = "build"

# the patched RTL's netlist is the reference for the changed layout
[files]
synth = "$build/rehearsal/dsb_top/synth.v"
def = "$build/rehearsal/dsb_top/final.def"
gds = "$build/rehearsal/dsb_top/final_fill.gds"

# the partitions are the changed partition's views and layout
[[macro]]
name = "dsb_partition"
lef = "$build/rehearsal/dsb_partition/dsb_partition.lef"
gds = "$build/rehearsal/dsb_partition/final_fill.gds"
lib = { slow = "$build/rehearsal/dsb_partition/dsb_partition_slow.lib", typical = "$build/rehearsal/dsb_partition/dsb_partition_typ.lib", fast = "$build/rehearsal/dsb_partition/dsb_partition_fast.lib" }
report = "$build/rehearsal/signoff/dsb_partition/report.json"

# a metal-only change of the release's routed top
[frozen]
start = "$build/dsb_top/final.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# the outline of the requirements, as in the locked limits; the release's die misses it,
# which signoff/pending lists
[[goal]]
figure = "die_area_um2"
max = 7000000
