# Hand-off netlist and parasitics of a finished level, or its constraints of one mode

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set design $::env(DESIGN)
set results $::env(RESULTS)
set handoff $::env(HANDOFF)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
source $flow_dir/helpers.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]
source $flow_dir/views.tcl

read_db $results/final.odb
file mkdir $handoff

# Netlist and parasitics
# The kit has one set of extraction rules for all corners, so the SPEF of
# SS, TT and FF hold the same values. They are written from one extraction
# to keep them identical.
if {$mode eq ""} {
  write_verilog -remove_cells [concat $tap_master $fill_cells] $handoff/$design.v
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach spef_corner {SS TT FF} {
    write_spef $handoff/${design}_$spef_corner.spef
  }
  puts "handoff: wrote $design.v and ${design}_{SS,TT,FF}.spef"
} else {
  # Constraints of one mode
  # The ports' delays refer to the register nearest the mean clock arrival,
  # which is found on the extracted wires, so the SPEF is read first.
  read_spef $handoff/${design}_SS.spef
  set ::clock_tree_built 1
  read_sdc $root_dir/constraints/${design}_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff/${design}_$mode.sdc
  puts "handoff: wrote ${design}_$mode.sdc"
}
