# Release 1.4's class remap in the top's spare cell types

# Each group names the cells whose place it stands beside, and each cell
# takes the nearest free spare of its type to that place. A net is named
# new:NAME for a net of the patch, pin:INSTANCE/PIN for the net on a pin of
# the released layout, was:INSTANCE/PIN for the net that a cut took from
# that pin, and keep leaves a spare's pin as it is (a flop's tree clock).
# A spare flop's QN keeps its scan chain, and its new loads join that net.

# FLOOR's from and to, by u_command
# Clock gate with FLOOR's own enable, the write or the core reset. The data
# are command_data[23:16] with the core reset (the synchronizer's QN is the
# reset asserted high) clearing them.
# The gate delays the flops' clock, so the reset reaches their data through
# a buffer, to hold at FF.
patch_group command {cells u_command.command_data* u_command.response_data*}
patch_cell command ICGx1 {CLK keep SE keep ENA pin:u_output.u_floor_gate.u_icg/ENA GCLK new:remap_clock}
patch_cell command BUFx2 {A {pin:u_core_reset_sync.sync_stage2$_DFF_P_/QN} Y new:remap_reset}
for {set bit 0} {$bit < 8} {incr bit} {
  set source "u_command.command_data\[[expr {16 + $bit}]\]\$_DFF_P_"
  patch_cell command NOR2x1 [list A pin:$source/QN B new:remap_reset Y new:remap_d$bit]
  patch_cell command SDFHx1 [list CLK new:remap_clock D new:remap_d$bit QN new:remap_n$bit]
}

# Readback into response_data[23:16] on a FLOOR read: state EXECUTE (1),
# op 7, and the receiver out of reset (both of its resets' flops give QN)
patch_cell command OR2x2 {A {pin:command_reset_n$_DFF_P_/QN} B {pin:u_command.u_apb_reset_sync.sync_stage2$_DFF_P_/QN} Y new:receiver_reset}
patch_cell command INVx2 {A {pin:u_command.state[1]$_DFF_P_/QN} Y new:state_1}
patch_cell command NOR2x1 {A {pin:u_command.command_op[0]$_DFF_P_/QN} B {pin:u_command.command_op[1]$_DFF_P_/QN} Y new:op_low}
patch_cell command NOR2x1 {A {pin:u_command.command_op[2]$_DFF_P_/QN} B {pin:u_command.state[0]$_DFF_P_/QN} Y new:op_state}
patch_cell command NOR2x1 {A new:state_1 B new:receiver_reset Y new:running}
patch_cell command AND2x2 {A new:op_low B new:op_state Y new:floor_op}
patch_cell command NAND2x1 {A new:floor_op B new:running Y new:readback_n}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop "u_command.response_data\[[expr {16 + $bit}]\]\$_DFF_P_"
  patch_cut $flop/D new:response_d$bit
  patch_cell command NOR2x1 [list A new:readback_n B new:remap_n$bit Y new:readback$bit]
  patch_cell command OR2x2 [list A was:$flop/D B new:readback$bit Y new:response_d$bit]
}

# Route to the east strip
# The fields stay inverted along the route and turn at its east end, where
# the copy takes them on every edge of the tree's clock.
patch_group output {cells u_output.res_data*}
patch_group route0 {between command output 0.33}
patch_group route1 {between command output 0.67}
for {set bit 0} {$bit < 8} {incr bit} {
  patch_cell command BUFx2 [list A new:remap_n$bit Y new:route_a$bit]
  patch_cell route0 BUFx2 [list A new:route_a$bit Y new:route_b$bit]
  patch_cell route1 BUFx2 [list A new:route_b$bit Y new:route_c$bit]
  patch_cell output INVx2 [list A new:route_c$bit Y new:copy_d$bit]
  patch_cell output SDFHx1 [list CLK keep D new:copy_d$bit QN new:copy_n$bit]
  patch_cell output BUFx2 [list A new:copy_n$bit Y new:south_n$bit]
  patch_cell output BUFx2 [list A new:copy_n$bit Y new:north_n$bit]
}

# The select where each lane's result enters the buffer
# A class equal to from is written as to. The lane's class pins move to a
# net of their own, and the select drives the nets that they drove.
for {set lane 0} {$lane < 4} {incr lane} {
  set group lane$lane
  set trunk [expr {$lane < 2 ? "south" : "north"}]
  patch_group $group [list pins u_lane$lane {res_data\[[0-3]\]}]
  for {set bit 0} {$bit < 4} {incr bit} {
    patch_cut "u_lane$lane/res_data\[$bit\]" new:${group}_class$bit
    patch_cell $group BUFx2 [list A new:${trunk}_n$bit Y new:${group}_from_n$bit]
    patch_cell $group INVx2 [list A new:${trunk}_n[expr {4 + $bit}] Y new:${group}_to$bit]
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    patch_cell $group XOR2x1 [list A new:${group}_class$bit B new:${group}_from_n$bit Y new:${group}_equal$bit]
  }
  patch_cell $group NAND2x1 [list A new:${group}_equal0 B new:${group}_equal1 Y new:${group}_differ_low]
  patch_cell $group NAND2x1 [list A new:${group}_equal2 B new:${group}_equal3 Y new:${group}_differ_high]
  patch_cell $group NOR2x1 [list A new:${group}_differ_low B new:${group}_differ_high Y new:${group}_match]
  patch_cell $group OR2x2 [list A new:${group}_differ_low B new:${group}_differ_high Y new:${group}_match_n]
  for {set bit 0} {$bit < 4} {incr bit} {
    patch_cell $group OAI22x1 [list A1 new:${group}_match_n A2 new:${group}_to$bit B1 new:${group}_match \
      B2 new:${group}_class$bit Y new:${group}_merged$bit]
    patch_cell $group INVx2 [list A new:${group}_merged$bit Y "was:u_lane$lane/res_data\[$bit\]"]
  }
}
