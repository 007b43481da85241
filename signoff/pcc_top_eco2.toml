include = ["signoff/pcc_top.limits.toml", "signoff/pcc_top.common.toml"]
design = "designs/pcc_top_eco2.json"

[files]
synth = "build/eco2/synth/pcc_top.v"
def = "build/eco2/layout/final.def"
gds = "build/eco2/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_top_shift.sdc"]

# Release 1.3.1's top as the same checkout's flow builds it: the ECO adds,
# moves and removes no cell, so the base layers, pins and outline stay
[frozen]
start = "build/layout/pcc_top/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.4 is made in metal alone on release 1.3.1's routed, filled top: its cells are the top's spares"

[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "setup_slack_ns"
min = 0.003

[[goal]]
figure = "hold_slack_ns"
min = 0.003

# The mapped change (flow/eco2_patch.tcl): 193 spares rewired and up to
# three spare hold buffers. Each takes one or two new nets and cuts one or
# two tie nets, the lanes' class pins and the response bits move to nets of
# their own, and the spare flops' clocks leave the tree's leaf nets: 248
# nets in the first routing and a few more in the hold repair, about 260,
# with a fifth in hand.
[[goal]]
figure = "nets_rerouted"
max = 320

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
