# Checks that stop the flow: constraints that match nothing or leave an
# endpoint unconstrained, macros placed illegally, and unconnected supplies

# Read the constraints and fail on any warning, since a pattern that
# matches nothing is only a warning to the timer
proc read_sdc_strictly {sdc_file} {
  sta::redirect_string_begin
  read_sdc $sdc_file
  set warnings [sta::redirect_string_end]
  if {[string trim $warnings] ne {}} {
    puts $warnings
    lappend ::layout_failures "constraints: $sdc_file reads with warnings"
  }
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  if {[string trim $report] ne {}} {
    puts $report
    lappend ::layout_failures "constraints: unconstrained endpoints, unclocked registers or loops"
  }
}

# Every macro fixed, inside the core and clear of every other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [ord::get_db_core]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend ::layout_failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend ::layout_failures "macro $name lies outside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend ::layout_failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
}

# Every supply pin of every instance on a supply net, and each supply net in
# one piece
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [$iterm getNet] eq "")} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    lappend ::layout_failures "supplies: $open supply pins on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend ::layout_failures "supplies: $net is not one connected grid ($message)"
    }
  }
}

proc report_layout_failures {} {
  if {$::layout_failures eq {}} {
    puts "layout checks: pass"
    return
  }
  foreach failure $::layout_failures {
    puts "layout check failed: $failure"
  }
  error "[llength $::layout_failures] layout checks failed"
}

set layout_failures {}
