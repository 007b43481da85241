# pcc_frontend layout settings

set macro_masters {fakeram_256x128}
set block_lefs {}
set block_libs {}

# Outline. The height is the banks' 84 um plus the band for the east-west
# wiring. The first synthesis gives 2,143 um2 of cells once the flops are
# scan flops, which at 50 % need 4,290 um2 beside the 11,236 um2 of the
# banks. On a core 97.9 um tall that is 158.6 um, so the front end is
# 160 um wide.
set die_width 160.0
set die_height 99.0
set core_margin 0.54
set utilization_target 50.0

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5

# Banks in one row on the south edge, in back-to-back pairs. Even banks are
# drawn as is (pins west), odd banks mirrored (pins east), so every pair
# shows its pins to the gaps on either side. An inner gap holds the
# registers of two banks, an edge gap those of one bank and the port
# registers of that edge, so all five gaps are alike. The banks are not
# flipped upside down, so that their address, enable and clock pins sit at
# the top of the edge, next to the arbiter in the band.
set macro_halo 0.5
set bank_gap_weights {1 1 1 1 1}

proc place_level_macros {} {
  set banks [sort_by_name [find_macros_of fakeram_256x128]]
  set core [ord::get_db_core]
  set west [expr {[$core xMin] / 1000.0}]
  set bottom [expr {[$core yMin] / 1000.0}]
  set core_width [expr {([$core xMax] - [$core xMin]) / 1000.0}]
  lassign [macro_size [lindex $banks 0]] width height
  set gap_total [expr {$core_width - [llength $banks] * $width}]
  set gap_unit [expr {$gap_total / [tcl::mathop::+ {*}$::bank_gap_weights]}]
  set x $west
  foreach {even odd} $banks weight [lrange $::bank_gap_weights 0 end-1] {
    set x [expr {$x + $weight * $gap_unit}]
    place_snapped $even $x $bottom R0
    place_snapped $odd [expr {$x + $width}] $bottom MY
    set x [expr {$x + 2 * $width}]
  }
}

# Taps and power
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set power_grid pdn_block.tcl

# Pins. Lanes 0 and 1 leave low on the east edge and lanes 2 and 3 near the
# north-east corner, where the channel to the upper lanes starts. The load
# port is on the north edge towards the load engine in the north-west.
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_sides {
  west  {rst_n pix_valid pix_data* pix_ready}
  east  {lane0_* lane1_* lane2_* lane3_*}
  north {ld_valid ld_op* ld_sel* ld_addr* ld_slice* ld_data* ld_rvalid ld_rdata*}
  south {clk scan_en scan_in* scan_out*}
}
set pin_ranges {
  {lane0_* right 6.0 42.0}
  {lane1_* right 42.0 80.0}
  {lane2_* right 80.0 89.5}
  {lane3_* right 89.5 98.5}
  {ld_* top 4.0 100.0}
}
set clock_pin {clk south 80.0}

# Placement, with a congestion map from a first global route
set place_density 0.62
set congestion_report 1

# Scan chains as {port index, clock}
set scan_chains {
  {0 clk}
  {1 clk}
  {2 clk}
  {3 clk}
}
set sync_first_stage {*sync_stage1*}
