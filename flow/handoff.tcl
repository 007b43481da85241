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
  read_sdc [expr {[info exists ::env(SDC_$mode)] ? $::env(SDC_$mode) : "$root_dir/constraints/${design}_$mode.sdc"}]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff/${design}_$mode.sdc

  # write_sdc leaves the units out, so they are put in after current_design.
  # They are the session's own, which the first Liberty read has set.
  set units [list -time [sta::unit_scaled_suffix time] \
    -capacitance [sta::unit_scaled_suffix capacitance] \
    -resistance [string map {ohm Ohm} [sta::unit_scaled_suffix resistance]]]
  set sdc_file [open $handoff/${design}_$mode.sdc]
  set lines [split [read -nonewline $sdc_file] \n]
  close $sdc_file
  set at [lsearch -regexp $lines {^current_design\M}]
  if {$at < 0} {
    error "no current_design in ${design}_$mode.sdc"
  }
  set sdc_file [open $handoff/${design}_$mode.sdc w]
  puts $sdc_file [join [linsert $lines [expr {$at + 1}] "set_units $units"] \n]
  close $sdc_file
  puts "handoff: wrote ${design}_$mode.sdc with set_units $units"
}
