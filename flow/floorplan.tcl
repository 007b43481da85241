# Floorplan: outline, macros, taps, power grid, pins and scan flops

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
source $flow_dir/helpers.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]
source $flow_dir/views.tcl

read_verilog $::env(NETLIST)
link_design $design

# Outline and rows
set die [list 0 0 $die_width $die_height]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros and blockages
place_level_macros
if {[info commands add_level_blockages] ne {}} {
  add_level_blockages
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $flow_dir/$power_grid

# Pins, first the ranges and then whole sides for the rest
set ranged {}
foreach range $pin_ranges {
  lassign $range patterns edge low high
  set names [names_of_ports $patterns]
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high
  lappend ranged {*}$names
}
set edge_of_side {west left east right north top south bottom}
foreach {side patterns} $pin_sides {
  set names {}
  foreach name [names_of_ports $patterns] {
    if {$name ni $ranged && $name ne [lindex $clock_pin 0]} {
      lappend names $name
    }
  }
  if {$names ne {}} {
    set_io_pin_constraint -pin_names $names -region [dict get $edge_of_side $side]:*
  }
}
lassign $clock_pin clock_port clock_side clock_offset
if {$clock_side in {south north}} {
  set location [list $clock_offset [expr {$clock_side eq "south" ? 0.0 : $die_height}]]
  place_pin -pin_name $clock_port -layer $vertical_pin_layer -location $location -force_to_die_boundary
} else {
  set location [list [expr {$clock_side eq "west" ? 0.0 : $die_width}] $clock_offset]
  place_pin -pin_name $clock_port -layer $horizontal_pin_layer -location $location -force_to_die_boundary
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# Scan flops. The constraints are read after the swap, because their
# exceptions name flops that the swap makes anew.
source $flow_dir/scripts/scan_swap.tcl
read_sdc $::env(SDC)

# Utilization as planned: cells over the core left beside the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_box [ord::get_db_core]
set core_area [expr {[$core_box dx] * [$core_box dy] / 1e6}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f %%" \
  $cell_area $macro_area $core_area $utilization]

write_stage $results floorplan
