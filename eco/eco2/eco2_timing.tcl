# Timing of ECO 2's top at one corner and mode, on extracted wires

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
set corner $::env(CORNER)
set mode $::env(MODE)
source $flow_dir/helpers.tcl
source $flow_dir/backend.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]

# One corner a session, so that the fast views keep their own delays
read_views [list $corner]
read_db $results/eco.odb
source $platform_dir/setRC.tcl
if {![file exists $results/eco2.spef]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/eco2.spef
}
read_spef $results/eco2.spef
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

set kind [expr {$corner eq "FF" ? "min" : "max"}]
set label [expr {$kind eq "max" ? "setup" : "hold"}]

proc worst {pins kind} {
  set worst {}
  foreach path [find_timing_paths -to $pins -path_delay $kind -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The patch's endpoints: the spare flops and gate that it took, the
# response bits that read them back, and the buffer's entries
set taken {}
set report [open $results/eco2_spares.txt]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*\d+\s+\S+\s+(SDFH\S*|ICG\S*)\s+(\S+)} $line -> type name]} {
    lappend taken $name
  }
}
close $report
set groups [list \
  "FLOOR's from and to, and their copy" [get_pins -of_objects [get_cells $taken] -filter "direction == input && name != CLK"] \
  "readback (response_data 23:16)" [get_pins -quiet [lmap bit {16 17 18 19 20 21 22 23} {string map {[ \\[ ] \\]} "u_command.response_data\[$bit\]\$_DFF_P_/D"}]] \
  "buffer entries" [get_pins u_output.g_entry*.entry_data*/D]]
foreach {name pins} $groups {
  if {[llength $pins] == 0} {
    error "eco2 timing: no pins for $name"
  }
  set slack [worst $pins $kind]
  if {$slack eq {}} {
    error "eco2 timing: no timed path to $name"
  }
  puts [format "eco2 %s at %s in %s, %s: %.1f ps" $label $corner $mode $name $slack]
}
puts [format "eco2 %s at %s in %s, worst: %.1f ps" $label $corner $mode [expr {$kind eq "max" ? [worst_slack -max] : [worst_slack -min]}]]
report_checks -path_delay $kind -through [get_nets eco2_*] -group_path_count 5 -format full -digits 1 \
  > $results/eco2_${mode}_$corner.rpt

# Every net of the patch: its routed length and the worst slack through it
set nets_file [open $results/eco2_nets_${mode}_$corner.tsv w]
puts $nets_file "net\tlength_um\tslack_ps"
set changed {}
set list [open $results/eco2_nets_all.txt]
foreach name [split [string trim [read $list]] \n] {
  lappend changed $name
}
close $list
foreach name $changed {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco2 timing: net $name is gone"
  }
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / 1000.0}]
  }
  set slack {}
  set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$sta_net ne {}} {
    foreach path [find_timing_paths -through $sta_net -path_delay $kind -group_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq {} || $value < $slack} {
        set slack $value
      }
    }
  }
  puts $nets_file [format "%s\t%.1f\t%s" $name $length [expr {$slack eq {} ? "untimed" : [format %.1f $slack]}]]
}
close $nets_file
