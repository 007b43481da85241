# The top's supplies, blocks and crossings

# The SoC's bumps: VDD and VSS each on a 50 um grid, VSS offset by 25 um in
# both directions, each bump one feed point on the M9 strap of its net
# beneath it
[power]
# The workload run at floor 0, since the bench runs the workload at a
# nonzero floor as well, under another name
workload = "test=workload,seed=1"
sources.VDD = [
  ["M9", 8.74, 25.0], ["M9", 8.74, 75.0], ["M9", 8.74, 125.0], ["M9", 8.74, 175.0], ["M9", 8.74, 225.0],
  ["M9", 58.74, 25.0], ["M9", 58.74, 75.0], ["M9", 58.74, 125.0], ["M9", 58.74, 175.0], ["M9", 58.74, 225.0],
  ["M9", 108.74, 25.0], ["M9", 108.74, 75.0], ["M9", 108.74, 125.0], ["M9", 108.74, 175.0], ["M9", 108.74, 225.0],
  ["M9", 158.74, 25.0], ["M9", 158.74, 75.0], ["M9", 158.74, 125.0], ["M9", 158.74, 175.0], ["M9", 158.74, 225.0],
  ["M9", 208.74, 25.0], ["M9", 208.74, 75.0], ["M9", 208.74, 125.0], ["M9", 208.74, 175.0], ["M9", 208.74, 225.0],
  ["M9", 258.74, 25.0], ["M9", 258.74, 75.0], ["M9", 258.74, 125.0], ["M9", 258.74, 175.0], ["M9", 258.74, 225.0],
  ["M9", 308.74, 25.0], ["M9", 308.74, 75.0], ["M9", 308.74, 125.0], ["M9", 308.74, 175.0], ["M9", 308.74, 225.0],
  ["M9", 358.74, 25.0], ["M9", 358.74, 75.0], ["M9", 358.74, 125.0], ["M9", 358.74, 175.0], ["M9", 358.74, 225.0],
]
sources.VSS = [
  ["M9", 33.74, 50.0], ["M9", 33.74, 100.0], ["M9", 33.74, 150.0], ["M9", 33.74, 200.0], ["M9", 33.74, 250.0],
  ["M9", 83.74, 50.0], ["M9", 83.74, 100.0], ["M9", 83.74, 150.0], ["M9", 83.74, 200.0], ["M9", 83.74, 250.0],
  ["M9", 133.74, 50.0], ["M9", 133.74, 100.0], ["M9", 133.74, 150.0], ["M9", 133.74, 200.0], ["M9", 133.74, 250.0],
  ["M9", 183.74, 50.0], ["M9", 183.74, 100.0], ["M9", 183.74, 150.0], ["M9", 183.74, 200.0], ["M9", 183.74, 250.0],
  ["M9", 233.74, 50.0], ["M9", 233.74, 100.0], ["M9", 233.74, 150.0], ["M9", 233.74, 200.0], ["M9", 233.74, 250.0],
  ["M9", 283.74, 50.0], ["M9", 283.74, 100.0], ["M9", 283.74, 150.0], ["M9", 283.74, 200.0], ["M9", 283.74, 250.0],
  ["M9", 333.74, 50.0], ["M9", 333.74, 100.0], ["M9", 333.74, 150.0], ["M9", 333.74, 200.0], ["M9", 333.74, 250.0],
  ["M9", 383.74, 50.0], ["M9", 383.74, 100.0], ["M9", 383.74, 150.0], ["M9", 383.74, 200.0], ["M9", 383.74, 250.0],
]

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

# The register map decodes words only
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "bits 1:0 of the byte address are ignored (interface specification, APB ports)"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_command.acknowledge", "u_command.drained", "u_command.load_mode"]
reason = "request and acknowledge toggles of the command handshake, and the drained and load-mode status levels, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_stage1"]
reason = "core reset port, asserted at any time and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.sync_stage1"]
reason = "APB reset port, asserted at any time and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb.u_reset_sync.sync_stage2", "u_core_reset_sync.sync_stage2"]
reason = "each clock's synchronized reset also clears the other side of the command handshake, through a synchronizer of that side's clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_op", "u_apb.request_index", "u_apb.request_high", "u_apb.request_data"]
reason = "command payload, held on the APB side from the request toggle until the acknowledge returns; the core takes it when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_command.response_error", "u_command.response_data"]
reason = "command response, held in the core from the acknowledge toggle until the next request; the APB side takes it when the synchronized acknowledge toggle changes"
