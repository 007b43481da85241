include = "signoff/pcc_top.limits.toml"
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

# Hardened partitions, from their own layouts
[[macro]]
name = "pcc_frontend"
lef = "build/layout/pcc_frontend/pcc_frontend.lef"
gds = "build/layout/pcc_frontend/final.gds"
lib = { slow = "build/layout/pcc_frontend/pcc_frontend_SS.lib", typical = "build/layout/pcc_frontend/pcc_frontend_TT.lib", fast = "build/layout/pcc_frontend/pcc_frontend_FF.lib" }

[[macro]]
name = "pcc_lane"
lef = "build/layout/pcc_lane/pcc_lane.lef"
gds = "build/layout/pcc_lane/final.gds"
lib = { slow = "build/layout/pcc_lane/pcc_lane_SS.lib", typical = "build/layout/pcc_lane/pcc_lane_TT.lib", fast = "build/layout/pcc_lane/pcc_lane_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched in layout, and scan_out is tied low in the RTL"
