# pcc_top layout settings

set macro_masters {}
set block_lefs [list build/layout/pcc_lane/pcc_lane.lef build/layout/pcc_frontend/pcc_frontend.lef]
set block_libs [list build/layout/pcc_lane/pcc_lane_CORNER.lib build/layout/pcc_frontend/pcc_frontend_CORNER.lib]

# Outline, 3:2. The front end must lie under the monitor keep-out, which
# sets the height, and the lanes stack east of it with 12 um channels.
set die_width 390.0
set die_height 260.0
set core_margin 0.54

# Routing. M8 and M9 carry only power.
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Monitor keep-out: 6 % of the die, a square of 78 um centred 30 % across
# and 60 % up. No cells and no signal wires on M1 to M7.
set keepout {78.0 117.0 156.0 195.0}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Partitions, placed from flow/pins/pcc_top.macros
set macro_halo 1.0

# The keep-out takes a placement blockage, obstructions on the routing
# layers, and no rows, so that neither taps nor rails reach into it
proc add_level_blockages {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign $::keepout left bottom right top
  create_blockage -region $::keepout
  foreach name $::keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [ord::microns_to_dbu $bottom] || [$box yMin] >= [ord::microns_to_dbu $top]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set x_start [$box xMin]
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {([ord::microns_to_dbu $left] - $x_start) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x_start $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$x_start + (([ord::microns_to_dbu $right] - $x_start + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($x_end - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Taps and power
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set power_grid pdn_top.tcl

# Pins. Pixels enter on the west edge beside the front end, results leave
# on the east edge, and APB, clocks, resets and scan are on the south edge.
# Every pin stands where flow/pins/pcc_top.pins puts it, the clock pin in
# the middle, where the H-tree starts.
set pin_sides {
  west  {pix_valid pix_data* pix_ready}
  east  {res_valid res_data* res_ready}
  south {clk rst_n pclk presetn apb_* scan_en scan_in* scan_out*}
}

# Placement
set place_density 0.55
set congestion_report 0

# Scan chains of the top's own registers as {port index, clock}. Chains 0
# to 11 run through the partitions and are wired in the netlist.
set scan_chains {
  {12 clk}
  {13 clk}
  {14 clk}
  {15 pclk}
}
set sync_first_stage {*sync_stage1*}

# Clock tree
# The top's own registers hang below the sixth tap of the H-tree. Their
# tree is built below the tap's buffer, and its insertion target counts
# from the tap, like a partition's from its pin.
set clock_tree_input htree
set clock_tap_pin clk_top_root/A
# SLVT buffers, as in the front end. In LVT the tree below the tap came to
# 331 to 348 ps for 3,156 registers spread over both strips and the
# channels, 45 ps past the shared target, and those registers clocked late
# took hold buffers on every path from a partition, 8.8% of the top's cell
# area against its 8% (run 10).
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_cluster_size 32
set clock_cluster_diameter 25
set clock_max_skew 25
# Shared insertion target behind each tap. The top's own tree spans the
# die and stands about 310 ps behind its tap at SS (run 7), so every
# partition pads up to that and skew across the levels stays small.
set clock_insertion_target 310
set clock_padding_cell BUFx4_ASAP7_75t_L
set clock_padding_step 22
set clock_gate_late 22
set clock_gate_cell ICGx8DC_ASAP7_75t_L

# Repair
set port_buffer BUFx2_ASAP7_75t_R
set scan_enable scan_en
set setup_margin 10
set hold_margin 15
set route_hold_margin 5
# The routed repair aims at 6 ps of setup, since sign-off's own extraction
# reads about 2 ps less and its bar is 3 ps (the front end signed off
# release 1.2 with 0.6 ps where the repair had aimed at 3 ps)
set eco_setup_margin 6
# On extracted wires the routed repair buys back hold below this margin
set eco_hold_margin 5
set eco_port_hold_margin 3
set hold_cells {HB*xp67_ASAP7_75t_*}

# Routing
# No reserve: the top's wires take about 2% of M2 to M7. With a reserve of
# 0.10 the gcell column cut by the keep-out's east edge (x 156) kept two
# tracks of M7 for three wires and the route overflowed by 1.
set route_adjustment 0.0
set prerouted_nets {clk htree_*}

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set block_gds [list build/layout/pcc_lane/final.gds build/layout/pcc_frontend/final.gds]

# Spare cells
# The clusters stand beside the cells that a change of the output rule or
# the command path touches, sized by release 1.3.1's trial mapping of the
# class remap onto the spare cell types on the placed top. At the
# buffer's head the remap missed setup by about 250 ps, so it goes where
# each lane's result enters the buffer: a select cluster by each lane's
# result pins, the FLOOR fields and their readback by u_command, a copy of
# the fields in the east strip, and buffers along the route between them
# in the channel above lane 0. The output cluster holds the XOR2 and AOI22
# gates for a change at the head. One cluster each by u_apb (pclk), the
# input buffer and the counters take the rest. The top's own cells stand in
# the channels between the partitions, so its spares may too.
set spare_clusters 11
set spare_beside {}
set spare_anchors {
  command  command  {cells u_command.command_data* u_command.response_data*}
  output   output   {cells u_output.res_data*}
  lane0    select   {pins u_lane0 res_data*}
  lane1    select   {pins u_lane1 res_data*}
  lane2    select   {pins u_lane2 res_data*}
  lane3    select   {pins u_lane3 res_data*}
  route0   route    {between command output 0.33}
  route1   route    {between command output 0.67}
  apb      standard {cells u_apb.*}
  input    standard {cells u_input.*}
  counters standard {cells u_counters.*}
}
set spare_mixes {
  command {
    inv  INVx2   3
    buf  BUFx2   12
    nand NAND2x1 3
    nor  NOR2x1  20
    and  AND2x2  2
    or   OR2x2   9
    flop SDFHx1  9
    gate ICGx1   1
  }
  output {
    inv  INVx2   16
    buf  BUFx2   26
    nand NAND2x1 4
    nor  NOR2x1  4
    and  AND2x2  2
    or   OR2x2   2
    xor  XOR2x1  16
    aoi  AOI22x1 16
    oai  OAI22x1 2
    flop SDFHx1  8
    gate ICGx1   1
  }
  select {
    inv  INVx2   9
    buf  BUFx2   5
    nand NAND2x1 2
    nor  NOR2x1  2
    or   OR2x2   2
    xor  XOR2x1  4
    oai  OAI22x1 4
  }
  route {
    inv  INVx2   2
    buf  BUFx2   8
    bufx BUFx4   2
  }
  standard {
    inv  INVx2   4
    buf  BUFx2   3
    nand NAND2x1 2
    nor  NOR2x1  2
    and  AND2x2  2
    or   OR2x2   2
    xor  XOR2x1  1
    aoi  AOI22x1 1
    oai  OAI22x1 1
    flop SDFHx1  4
    gate ICGx1   1
  }
}
set spare_clock_regions {pclk north-west}
set spare_margin 2.0
set spare_pin_room 0.0
set spare_channel_width 0.0
set spare_pin_clearance 3.0
