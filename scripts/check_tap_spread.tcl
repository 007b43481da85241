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
set clock_net [[$block findBTerm clk] getNet]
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
# A routed top is extracted. Before that, extraction is refused because the
# other nets are open, and the placement estimate gave a branch ending on a
# block pin twice the slew of an equally long one ending on a cell, which
# put the partitions' taps 20 ps behind the top's own. The tree alone is
# then routed globally on M6 and M7, as the H-tree stage routes it, and
# priced from those routes.
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets $net
  }
}
if {$open_nets eq {}} {
  set parasitics "extracted wires"
  set spef [file rootname $database]_tap_spread_$corner.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  set parasitics "global routes of the tree on M6 and M7"
  foreach net [$block getNets] {
    if {![string match htree_* [$net getName]] && $net ne $clock_net && ![$net isSpecial]
        && [$net getSigType] ni {POWER GROUND}} {
      $net setSpecial
    }
  }
  set_routing_layers -signal M6-M7 -clock M6-M7
  global_route
  estimate_parasitics -global_routing
}

proc arrival {pin_name edge} {
  return [get_property [get_pins $pin_name] arrival_max_$edge]
}

# Arrivals
puts "tap spread at $corner, from $parasitics"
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
