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
# the front end at 40.0 and the top's own 1.45 mW (run 14) add up to 79.45 mW,
# against a goal of 80.0 mW at 943 ps, which scales to 86.7 mW at 870 ps.
[[goal]]
figure = "power_mw"
max = 86.7

# Margins that the routed repair aims for, so that every level signs off
# with at least 3 ps of setup and of hold at both corners
[[goal]]
figure = "setup_slack_ns"
min = 0.003

[[goal]]
figure = "hold_slack_ns"
min = 0.003

# Pins, their order, the outline and the hard macros are frozen from
# release 1.3.1 on, and compared with the start that the pin table's
# generator writes from the pin and macro tables
[frozen]
start = "flow/pins/pcc_top.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the pin and macro tables are the source of every signal pin and hard macro, and integration keeps them from release to release"
