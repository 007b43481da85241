# ECO 2 on the released top's routed database, in metal alone: the patch's
# cells are the nearest free spares of their types, their pins are cut from
# the tie cells and joined to the patch's nets, and only the changed nets
# are routed again. No cell is added, moved, resized or removed.

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
source $flow_dir/helpers.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]

read_views {SS}
read_db $::env(START)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set places_before [cell_places]
set pins_before [net_pins]
set held_nets [hold_prerouted_nets]

# Patch reader
set groups {}
set patch_cells {}
set cuts {}
proc patch_group {name place} {
  dict set ::groups $name $place
}
proc patch_cell {group type pins} {
  lappend ::patch_cells [list $group $type $pins]
}
proc patch_cut {pin net} {
  lappend ::cuts [list $pin $net]
}
source $::env(PATCH)

proc find_iterm {reference} {
  set slash [string last / $reference]
  set name [string range $reference 0 [expr {$slash - 1}]]
  set pin [string range $reference [expr {$slash + 1}] end]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: no pin $pin on $name"
  }
  return $iterm
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Group places: the mean of the cells or pins named, or a point between two
# groups
proc group_place {name} {
  set args [lassign [dict get $::groups $name] kind]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  switch $kind {
    cells {
      foreach inst [$::block getInsts] {
        foreach pattern $args {
          if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
            break
          }
        }
      }
    }
    pins {
      lassign $args inst_name pattern
      foreach iterm [[$::block findInst $inst_name] getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          lassign [$iterm getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    between {
      lassign $args first second fraction
      lassign [group_place $first] x0 y0
      lassign [group_place $second] x1 y1
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    default {
      error "eco2: group $name has no place of kind $kind"
    }
  }
  if {$count == 0} {
    error "eco2: nothing placed matches group $name"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Free spares by type
# A spare is free while its logic inputs (a flop's data, a gate's enable)
# hang on its cluster's tie nets.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> type]} {
    continue
  }
  if {[string match TIE* $type]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_high [$net getName]] && ![string match spare_*_low [$net getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $type $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach type [lsort [dict keys $free]] {
  puts "eco2: [llength [dict get $free $type]] free spares of $type"
}

# Nets of the patch
set patch_nets {}
set was {}
foreach cut $cuts {
  lassign $cut pin net
  set iterm [find_iterm $pin]
  dict set was $pin [$iterm getNet]
}

proc patch_net {spec} {
  if {[string match pin:* $spec]} {
    set net [[find_iterm [string range $spec 4 end]] getNet]
    if {$net eq "NULL"} {
      error "eco2: $spec has no net"
    }
    return $net
  }
  if {[string match was:* $spec]} {
    set pin [string range $spec 4 end]
    if {![dict exists $::was $pin]} {
      error "eco2: $spec names no cut"
    }
    return [dict get $::was $pin]
  }
  if {[string match new:* $spec]} {
    set name [string range $spec 4 end]
    if {![dict exists $::patch_nets $name]} {
      dict set ::patch_nets $name [odb::dbNet_create $::block eco2_$name]
    }
    return [dict get $::patch_nets $name]
  }
  error "eco2: cannot read net $spec"
}

# Spare flops keep their scan chain on QN: the patch net of QN becomes the
# chain's net, which takes the patch's loads too
proc join_output {spec net} {
  if {![string match new:* $spec]} {
    error "eco2: an output must drive a new net, not $spec"
  }
  set name [string range $spec 4 end]
  if {[dict exists $::patch_nets $name]} {
    set made [dict get $::patch_nets $name]
    foreach iterm [$made getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $made
  }
  dict set ::patch_nets $name $net
}

# Cuts first, so that was: names the old nets. The router follows every
# change from here on.
global_route -start_incremental
foreach cut $cuts {
  lassign $cut pin spec
  set iterm [find_iterm $pin]
  $iterm disconnect
  $iterm connect [patch_net $spec]
}

# Mapping
set report [open $results/eco2_spares.txt w]
puts $report "# patch cell, group, type, spare taken, its cluster, distance from the group's place (um)"
set taken {}
set index 0
foreach cell $patch_cells {
  lassign $cell group type pins
  incr index
  lassign [group_place $group] x y
  if {![dict exists $free $type] || [llength [dict get $free $type]] == 0} {
    error "eco2: no free spare of $type left for cell $index of group $group"
  }
  set best {}
  set best_distance 1e30
  foreach inst [dict get $free $type] {
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  regexp {^spare_([^_]+)_} [$best getName] -> cluster
  puts $report [format "%3d %-8s %-8s %-24s %-8s %6.1f" $index $group $type [$best getName] $cluster [um $best_distance]]
  lappend taken [list $group $type [$best getName] $cluster [um $best_distance]]
  $best setDoNotTouch 0

  foreach {pin spec} $pins {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco2: $type has no pin $pin"
    }
    if {$spec eq "keep"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        join_output $spec [$iterm getNet]
      } else {
        set net [patch_net $spec]
        $iterm connect $net
      }
    } else {
      set net [patch_net $spec]
      $iterm disconnect
      $iterm connect $net
    }
  }
}
close $report
puts "eco2: [llength $taken] spares taken"

# The patch must leave no net without a driver or without a load
dict for {name net} $patch_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco2: net $name has $drivers drivers and $loads loads"
  }
}

# Routing of the changed nets
set changed {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name 1
  }
}
dict for {name pins} $pins_before {
  if {[$block findNet $name] eq "NULL"} {
    error "eco2: net $name was removed"
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco2: [dict size $changed] nets to route"
set rerouted [open $results/eco2_nets.txt w]
puts $rerouted [join [lsort [dict keys $changed]] \n]
close $rerouted

global_route -end_incremental -congestion_report_file $results/eco2_congestion.rpt
set calls [route_in_detail $results/eco2_drc.rpt]
foreach net $held_nets {
  $net clearSpecial
}
global_connect

# Nothing moved
set moved 0
set places_after [cell_places]
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend ::layout_failures "eco2: cell $name removed"
  } elseif {[dict get $places_after $name] ne $place} {
    lappend ::layout_failures "eco2: cell $name moved or resized"
    incr moved
  }
}
if {[dict size $places_after] != [dict size $places_before]} {
  lappend ::layout_failures "eco2: [expr {[dict size $places_after] - [dict size $places_before]}] cells added"
}
puts "eco2: $moved cells moved or resized, [expr {[dict size $places_after] - [dict size $places_before]}] added"

write_db $results/patched.odb
set markers [router_markers $results/eco2_drc.rpt]
puts "router markers: $markers after $calls calls"
if {$markers > 0} {
  lappend ::layout_failures "eco2: $markers markers left by the router"
}
report_layout_failures
