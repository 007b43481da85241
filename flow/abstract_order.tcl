# Timing model of a routed partition, its constraints read before or after its parasitics

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
set output $::env(OUTPUT)
set order $::env(ORDER)
if {$order ni {constraints parasitics}} {
  error "ORDER is $order, not constraints or parasitics"
}
source $flow_dir/helpers.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]
source $flow_dir/views.tcl

read_db $results/eco.odb
file mkdir $output

# Constraints without driving cells, as the abstract reads them
set constraints [open $::env(SDC)]
set text [string map [list {[file dirname [info script]]} [list [file dirname [file normalize $::env(SDC)]]]] [read $constraints]]
close $constraints
set trimmed [open $output/abstract.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $trimmed $line
  }
}
close $trimmed

# Constraints first, as the abstract does
set ::clock_tree_built 1
if {$order eq "constraints"} {
  read_sdc $output/abstract.sdc
}
source $platform_dir/setRC.tcl
if {$order eq "constraints"} {
  set_propagated_clock [all_clocks]
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output/abstract.spef
read_spef $output/abstract.spef

# Or constraints on the extracted wires
if {$order eq "parasitics"} {
  read_sdc $output/abstract.sdc
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${design}_$corner $output/${design}_$corner.lib
write_sdc -no_timestamp $output/constraints.sdc

# Reference registers of the port delays, with their clock arrival and the
# mean over all registers, both on the extracted wires
set written [open $output/constraints.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $written]]]
close $written
set report [open $output/reference.txt w]
puts $report "mean [mean_clock_arrival clk]"
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> pin
  with_output_to_variable arrival [list report_arrival -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
    error "no rising arrival of clk at $pin:\n$arrival"
  }
  puts $report "reference $pin $early $late"
}
close $report
puts "abstract order: $design at $corner, $order first, [llength $references] reference pins"
