include = ["signoff/dsb_partition.limits.toml", "signoff/dsb_partition.common.toml"]
design = "designs/dsb_partition.json"

# the build folder, which a run may name with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/dsb_partition/synth.v"
def = "$build/dsb_partition/final.def"
gds = "$build/dsb_partition/final_fill.gds"

# the outline of 1,005.60 x 1,976.94 um that the floorplan derives at the 62% starting
# utilization with the spare cells counted (Floorplan, Sizes); the block stays over
# the 7 mm2 of the requirements, which signoff/pending lists under the top's goal
[[goal]]
figure = "die_area_um2"
max = 1988100
