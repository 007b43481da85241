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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC*}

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

# Buffers that drive a pin, back to the logic or the port before them
proc buffer_chain {pin_name} {
  set chain {}
  set net [[get_pin_iterm $pin_name] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc get_pin_iterm {pin_name} {
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}

# Swaps a cell for the next one in a list while the endpoint's setup slack
# rises and its hold slack keeps the margin
proc speed_up {inst faster endpoint margin} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $faster $master]
  if {$index < 0 || $index == [llength $faster] - 1} {
    return 0
  }
  set setup [get_property $endpoint slack_max]
  set next [lindex $faster [expr {$index + 1}]]
  $inst setDoNotTouch 0
  replace_cell $name $next
  if {[get_property $endpoint slack_max] <= $setup || [get_property $endpoint slack_min] < $margin} {
    replace_cell $name $master
    set next {}
  }
  return [expr {$next ne {}}]
}

# Swaps a cell for the one before it in a list while the endpoint's hold
# slack rises and its setup slack keeps the margin
proc slow_down {inst faster endpoint} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $faster $master]
  if {$index <= 0} {
    return 0
  }
  set hold [get_property $endpoint slack_min]
  set next [lindex $faster [expr {$index - 1}]]
  $inst setDoNotTouch 0
  replace_cell $name $next
  if {[get_property $endpoint slack_min] <= $hold || [get_property $endpoint slack_max] < $::eco_setup_margin} {
    replace_cell $name $master
    set next {}
  }
  return [expr {$next ne {}}]
}

# Slack on the routed wires
extract $results
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
# Both modes hold scan_en by case analysis, so its tree's slew is read with
# the case lifted. With the spare flops on it, one buffer of the lane's
# tree, which detours through the band under the first macro, came to
# 343 ps of slew on extracted wires against 320 (development build).
unset_case_analysis [get_ports $scan_enable]
set slew_misses [sta::max_slew_violation_count]
read_sdc_strictly $::env(SDC)
set_propagated_clock [all_clocks]
puts [format "before repair: setup %.1f ps, hold %.1f ps, %d slew misses with scan_en free" \
  $setup_before $hold_before $slew_misses]

# Repair
# Extraction can leave a few ps of hold or setup short where the global
# route's estimate promised them. Setup repair resizes cells (in the front
# end it took 73 hold buffers down a size, where FF still had 30 ps of hold
# to spare, run 8) and hold repair adds buffers. Every net on a new, moved
# or resized cell is routed again from the global route's guides, since its
# old wires no longer fit its pins.
set calls 0
if {$hold_before < $eco_hold_margin || $setup_before < $eco_setup_margin || $slew_misses > 0} {
  set before [cell_states]
  global_route -start_incremental
  if {$slew_misses > 0} {
    unset_case_analysis [get_ports $scan_enable]
    repair_design
    read_sdc_strictly $::env(SDC)
    set_propagated_clock [all_clocks]
  }
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -skip_pin_swap
    set_dont_use $hold_cells
  }

  # Port paths
  # Repair leaves the port buffers as they are, and does not trade a hold
  # cell on a port path for a faster one. The front end missed setup by
  # 10 ps into pixel_q[59]/SI behind an HB2 cell with 11 ps of hold to
  # spare at FF, and by 7 ps at lane2_data[36], whose BUFx2 port buffer
  # drives 100 um (run 8). On each failing port path the hold cells step
  # down towards a plain buffer, and an output's port buffer steps up, as
  # long as setup gains and hold keeps a margin of eco_port_hold_margin.
  # An input's port buffer steps up too, where it drives a long wire.
  set hold_ladder {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  set port_ladder {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max $eco_setup_margin] {
    set endpoint [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $endpoint direction] eq "output" && [get_ports -quiet [get_full_name $endpoint]] ne {}} {
      set net [[[ord::get_db_block] findBTerm [get_full_name $endpoint]] getNet]
      set driver [[$net getFirstOutput] getInst]
      while {[speed_up $driver $port_ladder $endpoint $eco_port_hold_margin]} {}
    } elseif {[get_ports -quiet [get_full_name $start]] ne {}} {
      foreach inst [buffer_chain [get_full_name $endpoint]] {
        set ladder [expr {[string match port_buffer* [$inst getName]] ? $port_ladder : $hold_ladder}]
        while {[get_property $endpoint slack_max] < $eco_setup_margin && [speed_up $inst $ladder $endpoint $eco_port_hold_margin]} {}
      }
    }
    puts [format "port path %s to %s: %.1f ps" [get_full_name $start] [get_full_name $endpoint] [get_property $endpoint slack_max]]
  }

  # Port inputs short of hold
  # With the wires extracted, hold repair could not add delay on a scan
  # input into the lane's first scan flop, whose clock comes 45 ps after the
  # mean arrival, and left 2.9 ps (run 10). The hold cells on such a path
  # step up the ladder instead, while setup keeps its margin.
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max $eco_port_hold_margin] {
    set endpoint [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $start]] eq {}} {
      continue
    }
    foreach inst [buffer_chain [get_full_name $endpoint]] {
      if {[string match port_buffer* [$inst getName]]} {
        continue
      }
      while {[get_property $endpoint slack_min] < $eco_port_hold_margin && [slow_down $inst $hold_ladder $endpoint]} {}
    }
    puts [format "port hold %s to %s: %.1f ps" [get_full_name $start] [get_full_name $endpoint] [get_property $endpoint slack_min]]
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

# Scan inputs, from the fixed pins to the first flop of each chain
foreach port [get_ports scan_in*] {
  set path [find_timing_paths -corner SS -path_delay max -from $port]
  if {$path eq {}} {
    puts "scan input [get_full_name $port]: no timed path"
    continue
  }
  puts [format "scan input %s to %s: setup %.1f ps at SS" [get_full_name $port] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
report_layout_failures
