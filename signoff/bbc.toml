include = "signoff/bbc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/bbc.v"
def = "build/flow/final/bbc.def"
gds = "build/flow/final/bbc.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbc_shift.sdc"]
