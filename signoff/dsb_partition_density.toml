include = ["signoff/dsb_partition.limits.toml", "signoff/dsb_partition.common.toml"]
design = "designs/dsb_partition.json"

# the kit's density rules on the partition's filled GDS, run once a release with drc alone
# (make density); the release's configuration leaves them off, since the block can't meet
# the global minimum of TopMetal1, which the top fills over the partitions, nor that of
# TopMetal2, which the chip fills (Integration notes, Metal fill)
[vars]
build = "build"

[files]
synth = "$build/dsb_partition/synth.v"
def = "$build/dsb_partition/final.def"
gds = "$build/dsb_partition/final_fill.gds"

[decks]
density = true

[[goal]]
figure = "die_area_um2"
max = 1988100
