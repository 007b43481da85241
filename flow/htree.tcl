# Top clock H-tree: buffers, nets and M6/M7 wires from the clk pin to the six taps

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : $results}]
source $flow_dir/helpers.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]
source $flow_dir/views.tcl

read_db $results/place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc microns {dbu} {
  return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Taps of the partitions
set frontend [find_macros_of pcc_frontend]
set lanes [sort_by_name [find_macros_of pcc_lane]]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]"
}
set frontend_tap [pin_center [$frontend findITerm clk]]
set lane_taps [lmap lane $lanes {pin_center [$lane findITerm clk]}]
set lane_x [lindex $lane_taps 0 0]
foreach tap $lane_taps {
  if {abs([lindex $tap 0] - $lane_x) > 0.01} {
    error "the lane clock pins are not in one column"
  }
}

# Geometry of the tree
# The lanes' clock pins stand in one column, 67 um apart, and the front end's
# pin is far to the south-west, so a symmetric H centred on the die would
# branch inside the keep-out. We fold it into the channel between the front
# end and the lane column instead. The hub lies in that channel at the middle
# height of the four lane pins, two clusters lie one arm below and above it,
# level with the middle of each lane pair, and every cluster buffer drives a
# single tap. The lane branches set the branch length, the distance from a
# cluster to its lane pin. The front end's driver sits in the lower cluster,
# shifted east and north by the same amount, which keeps its arm and makes
# its branch as long as a lane's. The root of the top's own tree is placed in
# the channel one branch below the upper cluster, among the top's registers
# at the junction of the channels, so all six paths run through three
# buffers, a 67 um arm and a 119.5 um branch on the present floorplan.
set frontend_box [$frontend getBBox]
set lane_box [[lindex $lanes 0] getBBox]
set channel_x [microns [expr {([$frontend_box xMax] + [$lane_box xMin]) / 2}]]
set lower_y [expr {([lindex $lane_taps 0 1] + [lindex $lane_taps 1 1]) / 2.0}]
set upper_y [expr {([lindex $lane_taps 2 1] + [lindex $lane_taps 3 1]) / 2.0}]
set hub [list $channel_x [expr {($lower_y + $upper_y) / 2.0}]]
set arm [expr {($upper_y - $lower_y) / 2.0}]
set lower_cluster [list $channel_x $lower_y]
set upper_cluster [list $channel_x $upper_y]
set branch 0.0
foreach tap [lrange $lane_taps 0 1] {
  set branch [expr {max($branch, [distance $lower_cluster $tap])}]
}
foreach tap [lrange $lane_taps 2 3] {
  set branch [expr {max($branch, [distance $upper_cluster $tap])}]
}

set shift [expr {($branch - [distance $lower_cluster $frontend_tap]) / 2.0}]
set hub_excess 0.0
if {$shift >= 0} {
  if {$channel_x + $shift > [microns [$lane_box xMin]] - $macro_halo - 2.0} {
    error "the front end's branch cannot be matched from the lower cluster (shift $shift um)"
  }
  set frontend_driver [list [expr {$channel_x + $shift}] [expr {$lower_y + $shift}]]
} else {
  # The front end's pin (in the middle of its south edge) lies farther from
  # the hub than any lane pin, so no point keeps both its arm and its branch.
  # The driver moves west to the channel's edge and then south until its
  # branch matches a lane's, and the hub net carries the difference.
  set hub_excess [expr {-2.0 * $shift}]
  set west [expr {min($hub_excess, $channel_x - [microns [$frontend_box xMax]] - $macro_halo - 2.0)}]
  set frontend_driver [list [expr {$channel_x - $west}] [expr {$lower_y - ($hub_excess - $west)}]]
  if {abs([distance $frontend_driver $frontend_tap] - $branch) > 0.01} {
    error "the front end's branch cannot be matched from the lower cluster (shift $shift um)"
  }
}
set own_root [list $channel_x [expr {$upper_y - $branch}]]
if {[lindex $own_root 1] < [microns [[ord::get_db_core] yMin]]} {
  error "the root of the top's own tree falls below the core"
}

# Trunk buffer at the foot of the channel, beside the clk pin
set core_bottom [microns [[ord::get_db_core] yMin]]
set trunk [list $channel_x [expr {$core_bottom + 1.0}]]

# Buffers
# BUFx16f is the strongest buffer whose input still loads the hub lightly
# (2.2 fF). Its output resistance is small beside that of a 120 um branch,
# so a tap's delay follows its wire, which is what we match. A 120 um branch
# on M6 or M7 carries about 18 fF and 1.5 kOhm, which gives a slew near
# 40 ps at SS, and sets the longest segment between buffers.
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]

proc add_buffer {name location} {
  lassign $location x y
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation [ord::microns_to_dbu [expr {$x - 0.5 * [microns [$::buffer_master getWidth]]}]] \
    [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name driver loads} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# Sinks of the top's own registers, before the tree takes over the clk net
set own_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend own_sinks $iterm
  }
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Cells and nets
# A buffer is never named after a net, since a Verilog netlist has one name
# space for both and the sign-off's netlist reader stopped on htree_hub
# (run 7).
set trunk_buffer [add_buffer htree_trunk_buffer $trunk]
set hub_buffer [add_buffer htree_hub_buffer $hub]
set drivers [list \
  frontend [add_buffer htree_frontend $frontend_driver] \
  lane0 [add_buffer htree_lane0 $lower_cluster] \
  lane1 [add_buffer htree_lane1 $lower_cluster] \
  lane2 [add_buffer htree_lane2 $upper_cluster] \
  lane3 [add_buffer htree_lane3 $upper_cluster] \
  own [add_buffer htree_own $upper_cluster]]
set root_buffer [add_buffer clk_top_root $own_root]

[$trunk_buffer findITerm A] connect $clock_net
set tree_nets [list $clock_net \
  [add_net htree_trunk $trunk_buffer [list [$hub_buffer findITerm A]]] \
  [add_net htree_hub $hub_buffer [lmap {name driver} $drivers {$driver findITerm A}]]]
set tap_loads [list \
  frontend [$frontend findITerm clk] \
  lane0 [[lindex $lanes 0] findITerm clk] \
  lane1 [[lindex $lanes 1] findITerm clk] \
  lane2 [[lindex $lanes 2] findITerm clk] \
  lane3 [[lindex $lanes 3] findITerm clk] \
  own [$root_buffer findITerm A]]
foreach {name load} $tap_loads {
  lappend tree_nets [add_net htree_tap_$name [dict get $drivers $name] [list $load]]
}

# The top's own registers hang from the sixth tap. Their tree is built
# below clk_top_root by the clock tree stage.
add_net clk_top $root_buffer $own_sinks

puts [format "htree: hub %.1f %.1f, arm %.1f um, branch %.1f um, front end shift %.1f um, front end arm +%.1f um" \
  {*}$hub $arm $branch $shift $hub_excess]

# Legalize
detailed_placement
check_placement -verbose
set tree_buffers [concat [list $trunk_buffer $hub_buffer $root_buffer] [dict values $drivers]]
foreach inst $tree_buffers {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}
foreach net $tree_nets {
  set_dont_touch [$net getName]
}

# Route the tree alone
# Every other signal net is made special for the routers, which then leave
# it alone, and restored afterwards, because the top's nets are routed in
# the routing stage. The tree gets double width and spacing on M6 and M7.
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $tree_nets $net] < 0 && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net setSpecial
    lappend held_nets $net
  }
}

set tech [[ord::get_db] getTech]
set rule_widths {}
set rule_spacings {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  lappend rule_widths $name [expr {2 * [microns [$layer getWidth]]}]
  lappend rule_spacings $name [expr {2 * [microns [$layer getSpacing]]}]
}
create_ndr -name htree_double -width $rule_widths -spacing $rule_spacings
foreach net $tree_nets {
  assign_ndr -ndr htree_double -net [$net getName]
}

set_routing_layers -signal M6-M7 -clock M6-M7
global_route -verbose
detailed_route -output_drc $output/htree_drc.rpt -verbose 1

foreach net $held_nets {
  $net clearSpecial
}

# Room beside the tree
# The top's own nets route on M6 and M7 too. In run 15 they ran along the
# 120 um M7 branch down the channel to the top's own tree, which came to
# 25 fF against 20 fF in run 14 and put that tap 15.4 ps behind lane 3's.
# Obstructions over the two tracks on each side of every M6 and M7 segment
# of the tree keep them off.
proc tree_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {$previous ne {} && [lindex $previous 0] eq $layer && [lrange $previous 1 2] ne $point} {
        lappend segments [list $layer {*}[lrange $previous 1 2] {*}$point]
      }
      set previous [list $layer {*}$point]
    }
  }
  return $segments
}

# Each obstruction is a strip of the layer's width on a track, so that the
# tree wire keeps the plain spacing to it: a strip as wide as two tracks
# needs the wide-metal spacing. Strips keep the plain spacing from every
# other tree wire, which may run beside this one from the same cluster, and
# stay 0.5 um clear of every line end, since closer to one they broke the
# end-of-line rules.
proc remove_interval {intervals low high} {
  set kept {}
  foreach interval $intervals {
    lassign $interval start end
    if {$high <= $start || $low >= $end} {
      lappend kept $interval
      continue
    }
    if {$low > $start} {
      lappend kept [list $start $low]
    }
    if {$high < $end} {
      lappend kept [list $high $end]
    }
  }
  return $kept
}

set tree_segments {}
foreach net $tree_nets {
  foreach segment [tree_segments $net] {
    if {[lindex $segment 0] in {M6 M7}} {
      lappend tree_segments $segment
    }
  }
}

# Areas that no strip may touch, per layer
set line_end_room [ord::microns_to_dbu 0.5]
set keep_clear {}
foreach segment $tree_segments {
  lassign $segment name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  set margin [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  dict lappend keep_clear $name [list [expr {min($x0, $x1) - $margin}] [expr {min($y0, $y1) - $margin}] \
    [expr {max($x0, $x1) + $margin}] [expr {max($y0, $y1) + $margin}]]
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    dict lappend keep_clear $name [list [expr {$x - $line_end_room}] [expr {$y - $line_end_room}] \
      [expr {$x + $line_end_room}] [expr {$y + $line_end_room}]]
  }
}

set kept_tracks 2
set obstructions 0
foreach segment $tree_segments {
  lassign $segment name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  set width [$layer getWidth]
  set pitch [$layer getPitch]
  set horizontal [expr {$y0 == $y1}]
  set start [expr {$horizontal ? min($x0, $x1) : min($y0, $y1)}]
  set end [expr {$horizontal ? max($x0, $x1) : max($y0, $y1)}]
  set center [expr {$horizontal ? $y0 : $x0}]
  foreach side {1 -1} {
    for {set track 1} {$track <= $kept_tracks} {incr track} {
      set offset [expr {$center + $side * $track * $pitch}]
      set low_side [expr {$offset - $width / 2}]
      set high_side [expr {$offset + $width / 2}]
      set intervals [list [list $start $end]]
      foreach box [dict get $keep_clear $name] {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$horizontal && $box_y0 < $high_side && $box_y1 > $low_side} {
          set intervals [remove_interval $intervals $box_x0 $box_x1]
        } elseif {!$horizontal && $box_x0 < $high_side && $box_x1 > $low_side} {
          set intervals [remove_interval $intervals $box_y0 $box_y1]
        }
      }
      foreach interval $intervals {
        lassign $interval low high
        if {$high - $low < 4 * $pitch} {
          continue
        }
        if {$horizontal} {
          odb::dbObstruction_create $block $layer $low $low_side $high $high_side
        } else {
          odb::dbObstruction_create $block $layer $low_side $low $high_side $high
        }
        incr obstructions
      }
    }
  }
}
puts "htree: $obstructions obstructions beside the tree on M6 and M7"

# Wire per net and layer
report_wire_length -net [lmap net $tree_nets {$net getName}] -global_route -detailed_route -verbose

write_stage $output htree
