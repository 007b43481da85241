include = "signoff/pcc_lane.limits.toml"
design = "designs/pcc_lane.json"

[files]
synth = "build/synth/lane/pcc_lane.v"
def = "build/layout/pcc_lane/final.def"
gds = "build/layout/pcc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_lane_shift.sdc"]

# Both SRAMs, since the top's bench that tests this partition holds all of
# the RTL
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Port budgets of the partition, from the plan's split of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 67.5]
output_pct = [0.0, 67.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.660]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched in layout, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["ld_addr[6]", "ld_addr[7]"]
reason = "the load port is the same on both partitions; a coefficient macro has 64 words, so the lane reads only the six low address bits"

# Directed tests of the macro clock gates and coefficient reuse
[[extra_bench]]
top = "pcc_gating_tb"
# The rest of the RTL, then the bench, as for the design's own bench
files = [
  "rtl/common/pcc_sync.sv",
  "rtl/common/pcc_table_bank.sv",
  "rtl/frontend/pcc_fe_arbiter.sv",
  "rtl/frontend/pcc_fe_byte_select.sv",
  "rtl/frontend/pcc_fe_lane_buffer.sv",
  "rtl/frontend/pcc_frontend.sv",
  "rtl/top/pcc_top_apb.sv",
  "rtl/top/pcc_top_command.sv",
  "rtl/top/pcc_top_counters.sv",
  "rtl/top/pcc_top_input.sv",
  "rtl/top/pcc_top_output.sv",
  "rtl/top/pcc_top.sv",
  "tb/pcc_model_pkg.sv",
  "tb/pcc_scene_pkg.sv",
  "tests/gating/pcc_gating_tb.sv",
]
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

# Power on the workload at TT. Release 1.1's lane draws 14.04 mW (run 14),
# 5.70 mW of it its two macros' clock edges; with the macros gated and the
# coefficient word reused, a lane sees a new zone once in eight beats, which
# gives about 9.05 mW. That goal of 9.5 mW scales with the clock to 10.3 mW
# at 870 ps (9.5 x 943 / 870).
[[goal]]
figure = "power_mw"
max = 10.3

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
start = "flow/pins/pcc_lane.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the pin and macro tables are the source of every signal pin and hard macro, and integration keeps them from release to release"
