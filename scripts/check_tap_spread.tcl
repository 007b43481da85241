# Clock arrival at the six H-tree taps of the top, and their spread

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set database $::env(DATABASE)
set spread_limit 15.0
source $flow_dir/pcc_top.tcl
source $flow_dir/views.tcl

read_db $database
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Taps are the single loads of the htree_tap nets
set block [ord::get_db_block]
set taps {}
foreach net [$block getNets] {
  if {![string match htree_tap_* [$net getName]]} {
    continue
  }
  set loads [$net getITerms]
  set loads [lsearch -all -inline -not -exact $loads [$net getFirstOutput]]
  if {[llength $loads] != 1} {
    puts "FAIL tap spread: [$net getName] has [llength $loads] loads"
    exit 1
  }
  set load [lindex $loads 0]
  lappend taps [$net getName] "[[$load getInst] getName]/[[$load getMTerm] getName]"
}
if {[llength $taps] != 12} {
  puts "FAIL tap spread: [expr {[llength $taps] / 2}] taps found, six expected"
  exit 1
}

# Wire parasitics
# The tree runs on M6 and M7 only, so its wires are estimated with those
# layers' resistance and capacitance, not the platform's clock average,
# which is four times as resistive. Extraction of a database whose other
# nets are still unrouted is refused as open.
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

proc arrival {pin_name edge} {
  return [get_property [get_pins $pin_name] arrival_max_$edge]
}

# Arrivals
puts "tap spread at $corner, wires estimated on M6 and M7"
set arrivals {}
foreach {name pin} $taps {
  foreach edge {rise fall} {
    set value [arrival $pin $edge]
    if {![string is double -strict $value]} {
      puts "FAIL tap spread: no arrival of clk at $pin"
      exit 1
    }
    dict set arrivals $edge $pin $value
  }
  puts [format "  %-16s %-22s rise %6.1f ps  fall %6.1f ps" [string range $name 10 end] $pin \
    [dict get $arrivals rise $pin] [dict get $arrivals fall $pin]]
}

set failed 0
foreach edge {rise fall} {
  set values [dict values [dict get $arrivals $edge]]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set spread [expr {$latest - $earliest}]
  if {$edge eq "rise"} {
    puts [format "insertion to the taps: %.1f to %.1f ps" $earliest $latest]
  }
  if {$spread > $spread_limit} {
    puts [format "FAIL tap spread (%s): %.1f ps, limit %.1f ps" $edge $spread $spread_limit]
    set failed 1
  } else {
    puts [format "tap spread (%s): %.1f ps, limit %.1f ps" $edge $spread $spread_limit]
  }
}
exit $failed
