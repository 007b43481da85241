# Abstract of a routed partition: LEF, and a timing model of one corner

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
source $flow_dir/helpers.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]
source $flow_dir/views.tcl

read_db $results/eco.odb

# The driving cells name the slow library and would add their delay to
# every arc of the model, so the model is timed without them. The copy
# sources its neighbours from the folder of the original.
set constraints [open $::env(SDC)]
set text [string map [list {[file dirname [info script]]} [list [file dirname [file normalize $::env(SDC)]]]] [read $constraints]]
close $constraints
set trimmed [open $results/abstract_$corner.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $trimmed $line
  }
}
close $trimmed

# Parasitics first, then the constraints, so that the reference register
# of the port delays is chosen from the clock arrivals on extracted wires,
# as the hand-off reads them. Behind the tree the ports count from its mean
# arrival.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/abstract_$corner.spef
read_spef $results/abstract_$corner.spef
set ::clock_tree_built 1
read_sdc $results/abstract_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
