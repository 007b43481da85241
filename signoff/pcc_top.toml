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

# Directed tests of the macro clock gates and coefficient reuse
[[extra_bench]]
top = "pcc_gating_tb"
files = ["tb/pcc_model_pkg.sv", "tb/pcc_scene_pkg.sv", "tests/gating/pcc_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=first,zones +seed=1",
  "+test=write +seed=2",
  "+test=readback +seed=3",
  "+test=commit,mode +seed=4",
  "+test=core_reset +seed=5",
  "+test=apb_reset +seed=6",
  "+test=banks +seed=7",
]

# Power on the workload at TT, the partitions included: four lanes at 9.5,
# the front end at 40.0 and the top's own 1.45 mW (run 14) add up to 79.45 mW.
[[goal]]
figure = "power_mw"
max = 80.0
