# Global routing, repair on the routed wires, detailed routing

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
source $flow_dir/helpers.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]

read_views {SS FF}
read_db $results/cts.odb
set ::clock_tree_built 1

# With the tree built the constraints time the design as they are read,
# and at a level with partition models that first timing notes which model
# pins form buses. The plain read takes that note, and the strict read sees
# only the constraints' own warnings.
if {$block_libs ne {}} {
  read_sdc $::env(SDC)
}
read_sdc_strictly $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC*}

set held_nets [hold_prerouted_nets]

# Global route
# The router goes on with overflow left, so its final table is read and any
# overflow stops the stage before detailed routing. The incremental route
# after repair prints no table, and the detailed router's markers judge it.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
tee -variable route_report [list global_route -congestion_iterations 50 -congestion_report_file $results/route_congestion.rpt -verbose]
check_overflow $route_report

# Repair on global-route parasitics
# Hold was mended with its full margin behind the tree. Here only a small
# margin is kept, since every hold buffer on a port path costs setup at SS
# about three times what it gives at FF.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The scan enable's tree again, now on routed wires, which detour through
# the band under the first macro to the port registers in the west strip
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 20
read_sdc_strictly $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set before_hold [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin -skip_pin_swap
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/route_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts "corner $corner, global route"
  report_checks -corner $corner -path_delay max -group_path_count 3 -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_cell_shares $before_hold

# Antennas
# Diodes go in only where the libraries have one; ASAP7 has neither
# diodes nor antenna rules.
set diodes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$master getName]
    }
  }
}
if {$diodes ne {}} {
  repair_antennas [lindex $diodes 0] -iterations 5 -ratio_margin 30
}

# Detailed route
set calls [route_in_detail $results/route_drc.rpt]
foreach net $held_nets {
  $net clearSpecial
}
write_stage $results route

# Router markers and antennas
set markers [router_markers $results/route_drc.rpt]
puts "router markers: $markers after $calls calls"
if {$markers > 0} {
  lappend ::layout_failures "routing: $markers markers left by the router"
}
if {[check_antennas] > 0} {
  lappend ::layout_failures "routing: antenna violations"
}

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
foreach corner {SS FF} {
  puts "corner $corner, extracted"
  report_checks -corner $corner -path_delay max -group_path_count 3 -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
puts [format "clock insertion: %.1f ps at SS, %.1f ps at FF" [mean_clock_arrival clk SS] [mean_clock_arrival clk FF]]
report_cell_shares {}

report_layout_failures
