# Stitch the scan flops into chains by location, after global placement.
# Each clock domain gets the chains that the settings give it, of equal
# length within two flops. The first stage of a synchronizer always goes
# straight ahead of its second stage, so it never ends a chain and its
# output reaches no other flop. The scan pins stand where the pin table
# puts them, and each chain starts and ends at the flops nearest its pins.

set block [ord::get_db_block]

proc flop_center {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq {}} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  dict lappend domains $clock $inst
}

# Chains per domain from the settings
set chains_of {}
foreach chain $scan_chains {
  lassign $chain index clock
  dict lappend chains_of $clock $index
}
foreach clock [dict keys $domains] {
  if {![dict exists $chains_of $clock]} {
    error "scan stitch: flops on $clock but no chain for it"
  }
}

# Scan-in net of a chain, made if the port drives nothing yet
proc scan_in_net {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port scan_in\[$index\]"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $net
  }
  return $net
}

# The scan-out port leaves its constant for the last flop's output. The
# constant's tie cell and port buffer then drive nothing and are removed.
proc connect_scan_out {block index net} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port scan_out\[$index\]"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unloaded $old
  }
  $bterm connect $net
}

proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc pin_center {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "scan stitch: no placed pin $port"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position in a list of units of the one whose flop lies nearest a point
proc nearest_unit {units point end} {
  lassign $point x y
  set best -1
  set best_distance {}
  set position 0
  foreach unit $units {
    lassign [flop_center [lindex $unit $end]] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  return $best
}

dict for {clock flops} $domains {
  # Synchronizer stages travel as pairs
  set paired {}
  set units {}
  foreach flop $flops {
    if {[string match $sync_first_stage [$flop getName]]} {
      set second [lindex [synchronizer_path $flop] end]
      if {$second eq {}} {
        error "scan stitch: no second stage found for [$flop getName]"
      }
      dict set paired [$second getName] 1
      lappend units [list $flop $second]
    }
  }
  foreach flop $flops {
    if {![string match $sync_first_stage [$flop getName]] && ![dict exists $paired [$flop getName]]} {
      lappend units [list $flop]
    }
  }

  # Vertical strips by x, one a chain
  set keyed {}
  foreach unit $units {
    lassign [flop_center [lindex $unit 0]] x y
    lappend keyed [list $x $y $unit]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set indices [dict get $chains_of $clock]
  set count [llength $indices]
  set total [llength $flops]
  set chain 0
  set taken 0
  set strips [lrepeat $count {}]
  foreach item $keyed {
    set size [llength [lindex $item 2]]
    if {$chain < $count - 1 && $taken + $size > ($chain + 1) * $total / double($count) + 0.5} {
      incr chain
    }
    lset strips $chain [concat [lindex $strips $chain] [list $item]]
    incr taken $size
  }

  # Strips go to the chains from west to east by the middle of their pins
  set placed {}
  foreach index $indices {
    lassign [pin_center $block "scan_in\[$index\]"] in_x
    lassign [pin_center $block "scan_out\[$index\]"] out_x
    lappend placed [list [expr {($in_x + $out_x) / 2}] $index]
  }
  set indices {}
  foreach item [lsort -integer -index 0 $placed] {
    lappend indices [lindex $item 1]
  }

  # Each strip is walked up its west half and down its east half, so both
  # ends of a chain lie at the south edge. The unit nearest the scan-in pin
  # then moves to the front and the one nearest the scan-out pin to the end.
  set band 5000
  foreach index $indices strip $strips {
    set strip [lsort -integer -index 0 $strip]
    set half [expr {([llength $strip] + 1) / 2}]
    set walk {}
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {up down} {
      set rows {}
      foreach item $part {
        dict lappend rows [expr {[lindex $item 1] / $band}] $item
      }
      set row_keys [lsort -integer [dict keys $rows]]
      if {$direction eq "down"} {
        set row_keys [lreverse $row_keys]
      }
      set turn 0
      foreach row $row_keys {
        set items [lsort -integer -index 0 [dict get $rows $row]]
        if {$turn % 2} {
          set items [lreverse $items]
        }
        incr turn
        foreach item $items {
          lappend walk [lindex $item 2]
        }
      }
    }
    if {$walk eq {}} {
      error "scan stitch: chain $index on $clock is empty"
    }
    set first [nearest_unit $walk [pin_center $block "scan_in\[$index\]"] 0]
    set head [lindex $walk $first]
    set walk [lreplace $walk $first $first]
    if {$walk ne {}} {
      set last [nearest_unit $walk [pin_center $block "scan_out\[$index\]"] end]
      set tail [lindex $walk $last]
      set walk [concat [list $head] [lreplace $walk $last $last] [list $tail]]
    } else {
      set walk [list $head]
    }
    foreach unit $walk {
      lappend order {*}$unit
    }

    set previous [scan_in_net $block $index]
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }
    connect_scan_out $block $index $previous

    set ends {}
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] flop [list [lindex $order 0] [lindex $order end]] {
      lassign [pin_center $block $port] pin_x pin_y
      lassign [flop_center $flop] flop_x flop_y
      lappend ends [format "%.1f" [expr {(abs($pin_x - $flop_x) + abs($pin_y - $flop_y)) / 1000.0}]]
    }
    puts "scan stitch: chain $index on $clock, [llength $order] flops, ends [lindex $ends 0] and [lindex $ends 1] um from their pins"
  }
}
