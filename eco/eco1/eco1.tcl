# ECO 1 on the released top's routed database: the functional patch, new
# cells placed beside their registers with every other cell held, new logic
# repaired, and incremental global and detailed routing

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
source $flow_dir/helpers.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]

read_views {SS FF}
read_db $::env(START)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC*}
file mkdir $results

# Connections of every net, to find the ones to route again
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Everything but the fill stays where it is
set fill_removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco1: $fill_removed fill cells out"

set held_nets [hold_prerouted_nets]
set pins_before [net_pins]
set places_before [cell_places]
set old_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend old_cells [list [$inst getName] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

# Patch
global_route -start_incremental
source $::env(EDITS)
eco_sweep $::eco_touched_nets
puts "eco1: [llength $::eco_added] cells added, [llength $::eco_removed] removed"
foreach removed $::eco_removed {
  puts "eco1: removed [lindex $removed 0] ([lindex $removed 1])"
}

# Placement of the new cells
# Every old cell is locked, so the legalizer moves only the new ones, each
# from the spot beside its registers that the patch gave it.
proc hold_old_cells {} {
  foreach entry $::old_cells {
    set inst [[ord::get_db_block] findInst [lindex $entry 0]]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
    }
  }
}

proc release_old_cells {} {
  foreach entry $::old_cells {
    lassign $entry name status touch
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
      $inst setDoNotTouch $touch
    }
  }
}

hold_old_cells
detailed_placement
check_placement -verbose
global_route -end_incremental

# Timing of the new logic on the global routes
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts [format "eco1 placed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair of the new logic only
# The old cells and every net that gained no pin in the patch are held, so
# buffers go onto the new nets and onto the old nets that the patch loads
# anew, such as the command payload that now also runs to the floor
# register across the die. Setup is repaired on the routed, extracted wires
# by the routed repair that follows: on global routes the new paths read
# 30 ps worse than after routing.
proc hold_old_nets {pins_before} {
  set held {}
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set gained 1
    if {[dict exists $pins_before $name]} {
      set gained 0
      set before [dict get $pins_before $name]
      foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $before} {
          set gained 1
          break
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni $before} {
          set gained 1
          break
        }
      }
    }
    if {$gained} {
      incr open
    } elseif {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "eco1: $open nets open to repair"
  return $held
}

proc release_nets {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

set held_for_repair [hold_old_nets $pins_before]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if {[worst_slack -min] < $eco_hold_margin} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -skip_pin_swap
  set_dont_use $hold_cells
}
release_nets $held_for_repair
detailed_placement
check_placement -verbose
global_route -end_incremental
release_old_cells
estimate_parasitics -global_routing
puts [format "eco1 repaired: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Routing
# Every net whose pins changed, or whose cells were moved or resized, loses
# its wires and is routed anew from the incremental global route.
proc route_changed {pins_before places_before report} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco1: [dict size $changed] nets to route"
  return [route_in_detail $report]
}

proc extract {results} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $results/eco1.spef
  read_spef $results/eco1.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

set calls [route_changed $pins_before $places_before $results/eco1_drc.rpt]
extract $results
puts [format "eco1 routed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Setup and hold on the extracted wires
# Only the new cells are resized and buffers go only onto their nets, with
# every old cell held, so that the routed repair that follows has nothing
# left to do on the old logic.
set eco1_setup_margin 5
if {[worst_slack -max] < $eco1_setup_margin || [worst_slack -min] < $eco_hold_margin} {
  set pins_routed [net_pins]
  set places_routed [cell_places]
  global_route -start_incremental
  hold_old_cells
  set held_for_repair [hold_old_nets $pins_before]
  if {[worst_slack -max] < $eco1_setup_margin} {
    repair_timing -setup -setup_margin $eco1_setup_margin -skip_pin_swap
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco1_setup_margin -skip_pin_swap
    set_dont_use $hold_cells
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  release_old_cells
  release_nets $held_for_repair
  incr calls [route_changed $pins_routed $places_routed $results/eco1_drc.rpt]
  extract $results
  puts [format "eco1 repaired on routed wires: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# Flavor swaps
# The floor's select sits behind the released head multiplexer, whose cells
# are RVT and LVT and may not be resized or moved. A cell on a failing path
# takes the SLVT cell of the same size instead: footprint and pins stay, so
# no cell moves and no wire changes. A swap stays only if the endpoint gains
# setup and keeps its hold margin.
proc swap_flavors {margin hold_margin} {
  set swapped 0
  set tried {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq {} || [get_property $endpoint slack_max] >= $margin} {
        continue
      }
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $tried $name] || [regexp {^(DFF|SDF|ICG)} $master]
        || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
        continue
      }
      dict set tried $name 1
      set setup [get_property $endpoint slack_max]
      set inst [[ord::get_db_block] findInst $name]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $name ${stem}SL
      if {[get_property $endpoint slack_max] <= $setup || [get_property $endpoint slack_min] < $hold_margin} {
        replace_cell $name $master
      } else {
        incr swapped
      }
      $inst setDoNotTouch $touch
    }
  }
  return $swapped
}

if {[worst_slack -max] < $eco1_setup_margin} {
  set swapped [swap_flavors $eco1_setup_margin $eco_hold_margin]
  puts [format "eco1 flavor swaps: %d cells to SLVT, setup %.1f ps, hold %.1f ps" $swapped [worst_slack -max] [worst_slack -min]]
}
foreach net $held_nets {
  $net clearSpecial
}
global_connect
write_stage $results route

set markers [router_markers $results/eco1_drc.rpt]
puts "router markers: $markers after $calls calls"
if {$markers > 0} {
  lappend ::layout_failures "eco1: $markers markers left by the router"
}

# Placement report of the new cells
set report [open $results/eco1_cells.txt w]
puts $report "# new cells with their places (um)"
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name]} {
    if {[lindex [dict get $places_before $name] 0] ne [$inst getLocation]} {
      incr moved
      puts $report "moved $name"
    }
    continue
  }
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $report
puts "eco1: $moved old cells moved"
if {$moved > 0} {
  lappend ::layout_failures "eco1: $moved old cells moved"
}
report_layout_failures
