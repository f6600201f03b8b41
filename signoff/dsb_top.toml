include = ["signoff/dsb_top.limits.toml", "signoff/dsb_top.common.toml"]
design = "designs/dsb_top.json"

# the build folder, which a run may name with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/dsb_top/synth.v"
def = "$build/dsb_top/final.def"
gds = "$build/dsb_top/final_fill.gds"

[[macro]]
name = "dsb_partition"
lef = "$build/dsb_partition/dsb_partition.lef"
gds = "$build/dsb_partition/final_fill.gds"
lib = { slow = "$build/dsb_partition/dsb_partition_slow.lib", typical = "$build/dsb_partition/dsb_partition_typ.lib", fast = "$build/dsb_partition/dsb_partition_fast.lib" }
report = "$build/signoff/dsb_partition/report.json"

# the outline of the requirements, as in the locked limits; the present die misses it,
# which signoff/pending lists
[[goal]]
figure = "die_area_um2"
max = 7000000
