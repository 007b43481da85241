# pcc_frontend layout settings

set macro_masters {fakeram_256x128}
set block_lefs {}
set block_libs {}

# Outline. The height is what the monitor keep-out leaves, 111 um, and holds
# the banks' 84 um between two bands for the east-west wiring. The width is
# set by the gaps, which need about 7 um for each pin field they hold. About
# 5 um (180 vertical tracks at three quarters of M3 and M5) serve the read
# pins and the byte select, and the rest the write bus and the wires between
# the bands. Eight banks then take 8 x (16.72 + 7.15) um plus the margins,
# 192 um. The 2,143 um2 of cells fill only 22 % of the core beside the
# banks, against the 50 % that the specification starts from, because here
# the wiring and not the logic sets the area.
set die_width 192.0
set die_height 111.0
set core_margin 0.54
set utilization_target 50.0

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5

# Banks, placed from flow/pins/pcc_frontend.macros
set macro_halo 0.5

# The gaps beside the write and address pins are kept for wires. Cells that
# the placer spread there from the bands took the vertical tracks that the
# write bus needs on its way down to the pins. The blockages are soft, so
# that taps and end caps may stay.
set wire_only_from 38.0

proc add_level_blockages {} {
  set core [ord::get_db_core]
  set boxes {}
  foreach bank [find_macros_of fakeram_256x128] {
    set box [$bank getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set bottom [expr {[lindex $boxes 0 1] / 1000.0 + $::wire_only_from}]
  set top [expr {[lindex $boxes 0 3] / 1000.0}]
  set west [$core xMin]
  foreach box [concat $boxes [list [list [$core xMax] 0 0 0]]] {
    set east [lindex $box 0]
    if {$east > $west} {
      create_blockage -soft -region [list [expr {$west / 1000.0}] $bottom [expr {$east / 1000.0}] $top]
    }
    set west [lindex $box 2]
  }
}

# Taps and power
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set power_grid pdn_block.tcl
# The M5 straps are the block's supply pins. At 0.12 um, with 2 mA through
# each strap, the top's drop analysis read 5.4 mV along the strap and 9.2 mV
# in the one-column via stack above it (run 10), so the straps take the
# next width that the deck allows, which holds two columns of cuts.
set power_strap_width 0.216
# On these straps the grid generator took three-cut and wide-cut vias down
# to M4, whose 96 nm pads on the banks' M4 pins broke the deck's rule
# against even multiples of the minimum M4 width (run 10). Two cuts a via,
# as on the lane's straps, keep the pads 24 nm tall.
set power_via_options {-max_columns 2 -dont_use_vias M5_M4widePWR0p864}
# The rails in a bank gap end at the halos, so a strap that falls in a halo
# feeds no rail there. At an offset of 1.2 um the rails beside bank 5's east
# edge ran 5.0 um to their first via, and release 1.2 put a tree buffer, the
# byte select gate and a leaf buffer at that dead end (0.44% drop on VSS).
# Moved 2.27 um east, every rail end in a gap lies within 3.1 um of a via of
# its net, at the cost of one strap of each net.
set power_strap_offset 3.468

# Pins. Every lane port leaves the east edge at the height of a band, lanes
# 0 and 1 at the south-east corner beside their reorder buffers and lanes 2
# and 3 at the north-east corner, where the channel to the upper lanes
# starts. Beside the banks their port registers would have to stand in the
# east gap, among the byte select of bank 7 or in the part kept for wires.
# The load port is on the north edge towards the load engine in the
# north-west. Every pin stands where flow/pins/pcc_frontend.pins puts it.
set pin_sides {
  west  {rst_n pix_valid pix_data* pix_ready}
  east  {lane0_* lane1_* lane2_* lane3_*}
  north {ld_valid ld_op* ld_sel* ld_addr* ld_slice* ld_data* ld_rvalid ld_rdata*}
  south {clk scan_en scan_in* scan_out*}
}
# pix_valid enables the pixel registers' clock gate, which the placer puts
# among those registers, in the middle of the west edge. From the pin 70 um
# south of it the enable missed the gate's setup by 30 ps after routing
# (run 10), so the table keeps the pin between 54 and 57 um.

# Placement, with a congestion map from a first global route. At a density
# of 0.62 the reorder buffers and the bank merge packed into the middle of
# the south band, whose west third stayed empty, and their own wiring
# overflowed M2 and M4 there. At 0.45 they spread along the band.
set place_density 0.45
set congestion_report 1

# Scan chains as {port index, clock}
set scan_chains {
  {0 clk}
  {1 clk}
  {2 clk}
  {3 clk}
}
set sync_first_stage {*sync_stage1*}

# Clock tree
# The tree is built from SLVT buffers. Its 3,676 sinks sit in 426 small
# leaves behind the reorder buffers' clock gates, nine to ten levels deep,
# and in LVT the mean insertion came to 295 ps against the shared target
# of 250 ps. In SLVT it is 263 ps. Larger or smaller clusters only made it
# later (319 ps at 48 sinks over 35 um, 344 ps at 20 over 18 um).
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
set clock_gate_cell ICGx8DC_ASAP7_75t_L
set macro_gate_cell ICGx4_ASAP7_75t_L

# The pixel gate's registers are port registers, which sign-off holds
# within 30 ps of the mean arrival, so its clock pin may be padded by at
# most this much. With the banks' clocks levelled the registers stood 0.8 ps
# late before padding (run 8), and at 22 the one buffer that its enable
# needs was refused.
set clock_gate_late 26

# Repair
# Hold is mended with a margin of 5 ps behind the tree, not 15. The worst
# hold paths are the pixel and scan inputs, whose minimum delay is 0, and
# each delay cell there costs about three times as much setup at SS.
set port_buffer BUFx2_ASAP7_75t_R
set scan_enable scan_en
set setup_margin 10
set hold_margin 5
set route_hold_margin 5
# The routed repair aims at 6 ps of setup, since sign-off's own extraction
# reads about 2 ps less and its bar is 3 ps (the front end signed off
# release 1.2 with 0.6 ps where the repair had aimed at 3 ps)
set eco_setup_margin 6
# On extracted wires the routed repair buys back hold below this margin
set eco_hold_margin 5
# Sign-off reads port-path hold about 1.8 ps below the routed repair's own
# figure (run 9: 1.9 ps here, 0.2 ps there), so the repair aims 5 ps high.
# The pixel and scan inputs have little room between hold at FF and setup
# at SS, and at 6 ps the pixel inputs kept only 1 ps of setup in
# development.
set eco_port_hold_margin 5
set hold_cells {HB*xp67_ASAP7_75t_*}

# Routing
# The global route keeps no reserve. At 0.10, as in the lane, it left 10
# edges one track over the reduced capacity (7 on M4 and 3 on M2), and at
# 0.05 it left 2, both on M2 and M4 in the north band over bank 3. Every
# one of them had free tracks, so the detailed router judges them.
set route_adjustment 0.0

# Fill, one pair of cells for each implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Spare cells
# Eight clusters of 25 cells, 200 in all. A bank's
# pin field takes the whole of an edge gap and half of an inner gap, about
# 7 um, so only the two bands are left.
set spare_clusters 8
set spare_beside {}
set spare_clock_regions {}
set spare_margin 2.0
set spare_pin_room 7.2
set spare_channel_width 16.0
set spare_pin_clearance 3.0
