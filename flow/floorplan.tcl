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
place_table_macros $flow_dir/pins/$design.macros
if {[info commands add_level_blockages] ne {}} {
  add_level_blockages
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $flow_dir/$power_grid

# Pins, every signal pin where the level's pin table puts it
set pin_table $flow_dir/pins/$design.pins
set table_rows [dict create]
set table_file [open $pin_table]
while {[gets $table_file line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "pin"} {
    continue
  }
  if {[llength $fields] != 9} {
    error "$pin_table: cannot read the row '$line'"
  }
  set name [lindex $fields 1]
  if {[dict exists $table_rows $name]} {
    error "$pin_table: $name has two rows"
  }
  dict set table_rows $name [lrange $fields 3 end]
}
close $table_file

set block [ord::get_db_block]
set expected_boxes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $table_rows $name]} {
    error "$pin_table: port $name has no row"
  }
  lassign [dict get $table_rows $name] edge layer x y width depth
  set size [expr {$edge in {west east} ? [list $depth $width] : [list $width $depth]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  lassign $size size_x size_y
  dict set expected_boxes $name [list $layer \
    [ord::microns_to_dbu [expr {$x - $size_x / 2.0}]] [ord::microns_to_dbu [expr {$y - $size_y / 2.0}]] \
    [ord::microns_to_dbu [expr {$x + $size_x / 2.0}]] [ord::microns_to_dbu [expr {$y + $size_y / 2.0}]]]
}
foreach name [dict keys $table_rows] {
  if {![dict exists $expected_boxes $name]} {
    error "$pin_table: $name names no port of $design"
  }
}

# The placed rectangles must be the table's exactly
foreach name [dict keys $expected_boxes] {
  set boxes {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$boxes ne [list [dict get $expected_boxes $name]]} {
    error "pin $name placed as $boxes, the table gives [dict get $expected_boxes $name]"
  }
}
puts "floorplan: [dict size $expected_boxes] pins placed from $pin_table"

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
