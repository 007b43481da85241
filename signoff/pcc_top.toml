include = ["signoff/pcc_top.limits.toml", "signoff/pcc_top.common.toml"]
design = "designs/pcc_top.json"

[files]
synth = "build/synth/top/pcc_top.v"
def = "build/layout/pcc_top/final.def"
gds = "build/layout/pcc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_top_shift.sdc"]
