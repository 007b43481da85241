# Placement: global placement, scan stitching, repair, legalization, timing

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
source $flow_dir/helpers.tcl
source $flow_dir/checks.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]
source $flow_dir/views.tcl

read_db $results/floorplan.odb
read_sdc_strictly $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's list, but for its bar on scan flops and clock gates, which
# the netlist holds and repair may size. The DC clock gates stay barred:
# their setup time is about twice that of the plain ones, and the front
# end's pixel gate, whose enable comes from a port, missed it by 66 ps once
# repair had chosen one (run 10).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC*}

# Global placement
global_placement -timing_driven -density $place_density
place_macro_gates $macro_masters $macro_halo
source $flow_dir/scripts/spare_cells.tcl

# Synchronizer stages together, then the scan chains
source $flow_dir/scripts/sync_pairs.tcl
source $flow_dir/scripts/scan_stitch.tcl

# The placed netlist before any repair, for the trial of a new clock
write_db $results/unrepaired.odb

# Repair and legalize. A setup pass mends the port registers that the
# placer pulled away from their pins, which drive the pin through an
# inverter because the scan flop has only QN.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# Congestion from a first global route
if {$congestion_report} {
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -congestion_iterations 30 -congestion_report_file $results/congestion.rpt -allow_congestion -verbose
}

write_stage $results place
write_verilog -remove_cells $tap_master $results/place.v

# Stop on what the continuous-integration run must never let through
check_constrained
check_macros
check_supplies
report_layout_failures
