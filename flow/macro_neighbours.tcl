# Timing between each macro and the registers around it, on the routed
# database: the macro's clock arrival against the registers' mean, and the
# worst hold (FF) and setup (SS) slack of the paths into and out of it

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
source $flow_dir/helpers.tcl
source $flow_dir/backend.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]

read_views {SS FF}
read_db $results/eco.odb
source $platform_dir/setRC.tcl
read_spef $results/eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst_slack {delay corner direction inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set option [expr {$direction eq "in" ? "-to" : "-through"}]
  set paths [find_timing_paths $option $pins -path_delay $delay -corner $corner -group_path_count 1]
  if {$paths eq {}} {
    error "no $delay path $direction of [$inst getName] at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

set arrivals [dict get [::clock_arrival::sinks clk] SS]
puts [format "registers' mean clock arrival at SS: %.1f ps" [mean_clock_arrival clk SS]]
puts [format "%-12s %12s %10s %10s %10s %10s" macro "clock (ps)" "hold in" "hold out" "setup in" "setup out"]
foreach master $macro_masters {
  foreach inst [sort_by_name [find_macros_of $master]] {
    set arrival {}
    dict for {pin latency} $arrivals {
      if {[get_full_name $pin] eq "[$inst getName]/clk"} {
        set arrival $latency
      }
    }
    if {$arrival eq {}} {
      error "no clock arrival at [$inst getName]/clk"
    }
    puts [format "%-12s %12.1f %10.1f %10.1f %10.1f %10.1f" [lindex [split [$inst getName] .] 0] $arrival \
      [worst_slack min FF in $inst] [worst_slack min FF out $inst] [worst_slack max SS in $inst] [worst_slack max SS out $inst]]
  }
}
