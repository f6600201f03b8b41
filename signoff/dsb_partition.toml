include = "signoff/dsb_partition.limits.toml"
design = "designs/dsb_partition.json"

[files]
synth = "build/dsb_partition/synth.v"
def = "build/dsb_partition/final.def"
gds = "build/dsb_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dsb_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsb_partition.shift.sdc"]
