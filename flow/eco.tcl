# Last repair on the routed database, on extracted wires

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
source $flow_dir/helpers.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]

read_views {SS FF}
read_db $results/route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

set held_nets [hold_prerouted_nets]

# The constraints are read on the extracted wires, as sign-off reads them,
# since the port delays count from the registers' mean clock arrival. Read
# before extraction, that mean came out without the wires and a port path
# of the lane showed 13 ps less setup slack than the routing stage had found.
# A plain read goes first: after the parasitics the first read printed a
# note on the file's origin, which the strict read took for a warning.
proc extract {results} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $results/eco.spef
  read_spef $results/eco.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_sdc_strictly $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set states [$inst getName] [list [cell_state $inst] $nets]
  }
  return $states
}

# Slack on the routed wires
extract $results
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "before repair: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Repair
# Extraction can leave a few ps of hold or setup short where the global
# route's estimate promised them. Setup repair resizes cells (in the front
# end it took 73 hold buffers down a size, where FF still had 30 ps of hold
# to spare, run 8) and hold repair adds buffers. Every net on a new, moved
# or resized cell is routed again from the global route's guides, since its
# old wires no longer fit its pins.
set calls 0
if {$hold_before < $eco_hold_margin || $setup_before < 0} {
  set before [cell_states]
  global_route -start_incremental
  if {$setup_before < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -skip_pin_swap
    set_dont_use $hold_cells
  }
  detailed_placement
  global_route -end_incremental

  set touched {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && $net ni $touched} {
        lappend touched $net
      }
    }
  }
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach net_name [lindex $state 1] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && $net ni $touched} {
          lappend touched $net
        }
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets to route again"

  set calls [route_in_detail $results/eco_drc.rpt]
  report_cell_shares {}
  extract $results
}
foreach net $held_nets {
  $net clearSpecial
}
write_stage $results eco

# Router markers
set markers 0
if {$calls > 0} {
  set markers [router_markers $results/eco_drc.rpt]
}
puts "router markers: $markers after $calls calls"
if {$markers > 0} {
  lappend ::layout_failures "eco: $markers markers left by the router"
}

# Timing on extracted wires
foreach corner {SS FF} {
  puts "corner $corner, extracted"
  report_checks -corner $corner -path_delay max -group_path_count 3 -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts [format "clock insertion: %.1f ps at SS, %.1f ps at FF" [mean_clock_arrival clk SS] [mean_clock_arrival clk FF]]
report_layout_failures
