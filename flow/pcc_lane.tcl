# pcc_lane layout settings

set macro_masters {fakeram7_64x256}
set block_lefs {}
set block_libs {}

# Outline. The height is fixed by the stack of four lanes at the top. The
# first synthesis gives 2,930 um2 of cells once the flops are scan flops,
# which at 54 % need 5,430 um2 beside the 3,112 um2 of the two macros. On a
# core 53.7 um tall that is 159 um, so the lane is 160 um wide.
set die_width 160.0
set die_height 55.0
set core_margin 0.54
set utilization_target 54.0

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5

# Macros, placed from flow/pins/pcc_lane.macros
set macro_halo 1.0

# Taps and power
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set power_grid pdn_block.tcl
set power_strap_width 0.12
set power_strap_offset 1.2
set power_via_options {}

# Pins. Each stands where flow/pins/pcc_lane.pins puts it, and these are the
# edges that the floorplan gives each interface. The macros leave a band of
# about 6 um along the south edge, which holds the east pins.
set pin_sides {
  west  {rst_n pix_valid pix_data* ld_valid ld_op* ld_sel* ld_addr* ld_slice* ld_data* ld_rvalid ld_rdata*}
  east  {res_valid res_data*}
  south {clk scan_en scan_in* scan_out*}
}

# Placement
set place_density 0.65
set congestion_report 1

# Scan chains as {port index, clock}
set scan_chains {
  {0 clk}
  {1 clk}
}
set sync_first_stage {*sync_stage1*}

# Room for the wires west of the first macro
# Every wire from the west pins passes through the band under coefficient
# macro 0, since M5 over the macro runs north-south. With the load logic
# packed into the west column and the band, the first global route
# overflowed by 5,019 there. Soft blockages keep the band and all but a
# strip of the column along the pins free of cells. The strip holds the
# port registers (157 flops, 74 um2 with their inverters and buffers) and
# little else. Without it the registers moved east of the macro and their
# port paths missed setup by over 100 ps once routed, and with a strip of
# 5 um the logic came back and the route overflowed by 2,339.
set port_strip 3.0

proc add_level_blockages {} {
  set core [ord::get_db_core]
  set west [expr {[$core xMin] / 1000.0}]
  set south [expr {[$core yMin] / 1000.0}]
  set north [expr {[$core yMax] / 1000.0}]
  set box [[lindex [sort_by_name [find_macros_of fakeram7_64x256]] 0] getBBox]
  set macro_west [expr {[$box xMin] / 1000.0}]
  set macro_east [expr {[$box xMax] / 1000.0}]
  set macro_south [expr {[$box yMin] / 1000.0}]
  create_blockage -soft -region [list [expr {$west + $::port_strip}] $south $macro_west $north]
  create_blockage -soft -region [list $macro_west $south $macro_east $macro_south]

  # Room beside each macro's pin field
  # The read pins stand 48 nm apart on M4. With cells up to the halo the
  # router left 3 end-of-line markers at macro 0's pins, where a wire from
  # one read pin ran north past the others, and further calls did not clear
  # them (run 8). With 1.5 um of room and the spare cells in, one such
  # marker came back at y 16.8, and the nets that the router then took up
  # again detoured and cost 131 ps of setup (development build).
  set second [[lindex [sort_by_name [find_macros_of fakeram7_64x256]] 1] getBBox]
  set second_west [expr {[$second xMin] / 1000.0}]
  set second_south [expr {[$second yMin] / 1000.0}]
  create_blockage -soft -region [list $macro_east $macro_south [expr {$macro_east + $::macro_halo + $::pin_field_room}] $north]
  create_blockage -soft -region [list [expr {$second_west - $::macro_halo - $::pin_field_room}] $second_south $second_west $north]
}
set pin_field_room 2.5

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Clusters of at most 25 um. At 40 um one leaf took a register that stood
# 39 um from the rest of its cluster, across the band under macro 0, and its
# routed clock pin reached 83 ps of slew at TT.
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
set macro_gate_cell ICGx4_ASAP7_75t_L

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
# Sign-off reads port-path hold about 1.8 ps below the routed repair's own
# figure (run 9: 3 ps here, 1.2 ps there)
set eco_port_hold_margin 5
set hold_cells {HB*xp67_ASAP7_75t_*}

# Routing
# A reserve of 0.25, as in the placement stage, left a global-route overflow
# of 16 after the clock tree, and 0.15 one of 1. At 0.10 one M3 edge came
# one track over at the south-east corner of coefficient macro 0, where the
# band's wires turn north along its pins, and at 0.05 the same edge and one
# of M4 (run 10). As in the front end, the global route keeps no reserve
# and the detailed router, which has the tracks, judges that corner.
set route_adjustment 0.0

# Fill, one pair of cells for each implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Spare cells
# Fourteen clusters of 25 cells: four scan flops, one clock gate, 18 gates
# and a tie-high and a tie-low cell, 350 in all. The port strip is kept
# free by staying 4 um from every pin.
set spare_clusters 14
set spare_beside {}
set spare_clock_regions {}
set spare_margin 2.0
set spare_pin_room 0.0
set spare_channel_width 0.0
set spare_pin_clearance 4.0
