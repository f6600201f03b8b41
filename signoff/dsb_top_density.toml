include = ["signoff/dsb_top.limits.toml", "signoff/dsb_top.common.toml"]
design = "designs/dsb_top.json"

# the kit's density rules on the top's filled GDS, run once a release with drc alone
# (make density); the release's configuration leaves them off, since the block can't meet
# the global minimum of TopMetal2, which the chip fills (Integration notes, Metal fill)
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

[decks]
density = true

[[goal]]
figure = "die_area_um2"
max = 7000000
