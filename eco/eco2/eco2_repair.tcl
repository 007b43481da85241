# Hold repair of ECO 2 with spare buffers only
# Each round extracts the wires, finds the patch's pins that miss the hold
# margin at FF in either mode, puts the nearest free spare buffer in front
# of each, and routes the changed nets again. Nothing is sized or moved.

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
source $flow_dir/helpers.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]

read_views {FF}
read_db $results/patched.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set eco2_hold_margin 5

# The patch's own pins: those of the spares that it took and of the cells
# whose pins it cut
set patch_insts {}
set report [open $results/eco2_spares.txt]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*\d+\s+\S+\s+\S+\s+(\S+)} $line -> name]} {
    dict set patch_insts $name 1
  }
}
close $report

proc free_buffers {} {
  set buffers {}
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match BUFx2_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL" && [regexp {^spare_.*_(high|low)$} [$net getName]]} {
        lappend buffers $inst
      }
    }
  }
  return $buffers
}

proc hold_misses {} {
  set misses {}
  foreach mode {func shift} {
    read_sdc constraints/${::design}_$mode.sdc
    set_propagated_clock [all_clocks]
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $::eco2_hold_margin] {
      set pin [get_full_name [get_property $path endpoint]]
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {[dict exists $::patch_insts $inst] && ![dict exists $misses $pin]} {
        dict set misses $pin [get_property $path slack]
      }
    }
  }
  return $misses
}

set held_nets [hold_prerouted_nets]
set added {}
array set repaired_nets {}
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/eco2_repair.spef
  read_spef $results/eco2_repair.spef
  set ::clock_tree_built 1
  set misses [hold_misses]
  puts "eco2 repair round $round: [dict size $misses] patch pins under $eco2_hold_margin ps of hold at FF"
  if {[dict size $misses] == 0} {
    break
  }
  if {$round == 3} {
    lappend ::layout_failures "eco2: [dict size $misses] patch pins still miss hold after two rounds"
    break
  }

  global_route -start_incremental
  set touched {}
  dict for {pin slack} $misses {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set box [$inst getBBox]
    set best {}
    set best_distance 1e30
    foreach buffer [free_buffers] {
      set other [$buffer getBBox]
      set distance [expr {hypot([$other xMin] - [$box xMin], [$other yMin] - [$box yMin])}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "eco2 repair: no free spare buffer for $pin"
    }
    set old [$iterm getNet]
    set new [odb::dbNet_create $block eco2_hold_[llength $added]]
    set input [$best findITerm A]
    set tie [$input getNet]
    $best setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $iterm disconnect
    $input connect $old
    [$best findITerm Y] connect $new
    $iterm connect $new
    lappend added [list $pin [$best getName] $slack [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    puts [format "eco2 repair: %s (%.1f ps) behind %s" $pin $slack [$best getName]]
    foreach net [list $old $new $tie] {
      dict set touched [$net getName] $net
      set repaired_nets([$net getName]) 1
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_in_detail $results/eco2_repair_drc.rpt
}
foreach net $held_nets {
  $net clearSpecial
}
global_connect

# The nets that the repair changed join those of the patch
set handle [open $results/eco2_nets.txt]
set all [split [string trim [read $handle]] \n]
close $handle
foreach name [lsort [array names repaired_nets]] {
  if {$name ni $all} {
    lappend all $name
  }
}
set handle [open $results/eco2_nets_all.txt w]
puts $handle [join $all \n]
close $handle

set log [open $results/eco2_repair.txt w]
puts $log "# patch pin, hold slack at FF before (ps), spare buffer put in front, its distance (um)"
foreach entry $added {
  lassign $entry pin name slack distance
  puts $log [format "%s %.1f %s %.1f" $pin $slack $name $distance]
}
close $log
puts "eco2 repair: [llength $added] spare buffers added to the patch"

write_db $results/eco.odb
set markers [router_markers $results/eco2_repair_drc.rpt]
if {[llength $added] > 0 && $markers > 0} {
  lappend ::layout_failures "eco2 repair: $markers markers left by the router"
}
report_layout_failures
