# Spare cells in clusters, for later changes in metal alone

# One mix in every cluster of every level, with a tie-high and a tie-low
# cell that hold all the spare inputs
set spare_mix {
  inv  INVx2   4
  buf  BUFx2   3
  nand NAND2x1 2
  nor  NOR2x1  2
  and  AND2x2  2
  or   OR2x2   2
  xor  XOR2x1  1
  aoi  AOI22x1 1
  oai  OAI22x1 1
  flop SDFHx1  4
  gate ICGx1   1
}

set block [ord::get_db_block]
set core [ord::get_db_core]
set dbu_per_micron [$block getDbUnitsPerMicron]

proc um {dbu} {
  return [expr {$dbu / double($::dbu_per_micron)}]
}

# Free spots
# Spots on a grid inside the rows, less every blockage, every macro with its
# halo, the rooms beside a macro's pin field, the channels between macros
# and the strips along the ports, each grown by the margin.
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set spot_pitch [expr {max(1.0, sqrt(($core_x1 - $core_x0) * ($core_y1 - $core_y0) / 20000.0))}]
set columns [expr {int(($core_x1 - $core_x0) / $spot_pitch)}]
set lines [expr {int(($core_y1 - $core_y0) / $spot_pitch)}]

set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [um [expr {[$first_row yMax] - [$first_row yMin]}]]
set row_spans {}
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [um [$box xMin]] [um [$box xMax]]]
  dict set row_orients [$box yMin] [$row getOrient]
}

proc row_base {y} {
  set index [expr {int(floor(($y - $::core_y0) / $::row_height))}]
  return [expr {round(($::core_y0 + $index * $::row_height) * $::dbu_per_micron)}]
}

array unset free_spot
for {set i 0} {$i < $columns} {incr i} {
  set x [expr {$core_x0 + ($i + 0.5) * $spot_pitch}]
  for {set j 0} {$j < $lines} {incr j} {
    set y [expr {$core_y0 + ($j + 0.5) * $spot_pitch}]
    set base [row_base $y]
    if {![dict exists $row_spans $base]} {
      continue
    }
    foreach span [dict get $row_spans $base] {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set free_spot($i,$j) [list $x $y]
        break
      }
    }
  }
}

proc exclude_box {x0 y0 x1 y1 grow} {
  set i0 [expr {max(0, int(floor(($x0 - $grow - $::core_x0) / $::spot_pitch - 0.5)))}]
  set i1 [expr {min($::columns - 1, int(ceil(($x1 + $grow - $::core_x0) / $::spot_pitch - 0.5)))}]
  set j0 [expr {max(0, int(floor(($y0 - $grow - $::core_y0) / $::spot_pitch - 0.5)))}]
  set j1 [expr {min($::lines - 1, int(ceil(($y1 + $grow - $::core_y0) / $::spot_pitch - 0.5)))}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {![info exists ::free_spot($i,$j)]} {
        continue
      }
      lassign $::free_spot($i,$j) x y
      if {$x > $x0 - $grow && $x < $x1 + $grow && $y > $y0 - $grow && $y < $y1 + $grow} {
        unset ::free_spot($i,$j)
      }
    }
  }
}

# Core edge
exclude_box $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $spare_margin}] 0
exclude_box $core_x0 [expr {$core_y1 - $spare_margin}] $core_x1 $core_y1 0
exclude_box $core_x0 $core_y0 [expr {$core_x0 + $spare_margin}] $core_y1 0
exclude_box [expr {$core_x1 - $spare_margin}] $core_y0 $core_x1 $core_y1 0

# Blockages, soft and hard
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  exclude_box [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $spare_margin
}

# Macros with their halos and pin-field rooms
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo $macro_halo
  if {[$inst getHalo] ne "NULL"} {
    set halo [um [[$inst getHalo] xMin]]
  }
  set x0 [expr {[um [$box xMin]] - $halo}]
  set y0 [expr {[um [$box yMin]] - $halo}]
  set x1 [expr {[um [$box xMax]] + $halo}]
  set y1 [expr {[um [$box yMax]] + $halo}]
  lappend macro_boxes [list $x0 $y0 $x1 $y1]
  exclude_box $x0 $y0 $x1 $y1 $spare_margin
  if {$spare_pin_room <= 0} {
    continue
  }
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set nearest {}
    set nearest_distance 100
    foreach side {west east south north} distance [list [expr {[$pin xMin] - [$box xMin]}] \
      [expr {[$box xMax] - [$pin xMax]}] [expr {[$pin yMin] - [$box yMin]}] [expr {[$box yMax] - [$pin yMax]}]] {
      if {$distance < $nearest_distance} {
        set nearest $side
        set nearest_distance $distance
      }
    }
    if {$nearest ne {}} {
      dict set sides $nearest 1
    }
  }
  foreach side [dict keys $sides] {
    switch $side {
      west  { exclude_box [expr {$x0 - $spare_pin_room}] $y0 $x0 $y1 $spare_margin }
      east  { exclude_box $x1 $y0 [expr {$x1 + $spare_pin_room}] $y1 $spare_margin }
      south { exclude_box $x0 [expr {$y0 - $spare_pin_room}] $x1 $y0 $spare_margin }
      north { exclude_box $x0 $y1 $x1 [expr {$y1 + $spare_pin_room}] $spare_margin }
    }
  }
}

# Channels
# The gap between two macros that face each other closer than the channel
# width. It runs on by that width where one macro ends first, which takes
# in the junctions of the top's channels.
proc channel_span {a0 a1 b0 b1} {
  set reach $::spare_channel_width
  return [list [expr {max(min($a0, $b0), max($a0, $b0) - $reach)}] [expr {min(max($a1, $b1), min($a1, $b1) + $reach)}]]
}
foreach first $macro_boxes {
  foreach second $macro_boxes {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && $bx0 - $ax1 < $spare_channel_width && min($ay1, $by1) > max($ay0, $by0)} {
      lassign [channel_span $ay0 $ay1 $by0 $by1] low high
      exclude_box $ax1 $low $bx0 $high $spare_margin
    }
    if {$by0 >= $ay1 && $by0 - $ay1 < $spare_channel_width && min($ax1, $bx1) > max($ax0, $bx0)} {
      lassign [channel_span $ax0 $ax1 $bx0 $bx1] low high
      exclude_box $low $ay1 $high $by0 $spare_margin
    }
  }
}

# Port strips
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      exclude_box [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $spare_pin_clearance
    }
  }
}

set spots {}
foreach key [lsort -dictionary [array names free_spot]] {
  lappend spots $free_spot($key)
}
if {[llength $spots] < $spare_clusters} {
  error "spare cells: [llength $spots] free spots for $spare_clusters clusters"
}
puts [format "spare cells: %d free spots at a pitch of %.2f um, %.0f um2" [llength $spots] $spot_pitch \
  [expr {[llength $spots] * $spot_pitch * $spot_pitch}]]

# Nearest free spot, kept clear of the clusters given
proc nearest_spot {x y {taken {}}} {
  set best {}
  set best_distance 1e30
  foreach spot $::spots {
    set distance [expr {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y)}]
    set clear 1
    foreach centre $taken {
      if {hypot([lindex $spot 0] - [lindex $centre 0], [lindex $spot 1] - [lindex $centre 1]) < $::cluster_gap} {
        set clear 0
      }
    }
    if {$clear && $distance < $best_distance} {
      set best $spot
      set best_distance $distance
    }
  }
  return $best
}

# The clock of most of a unit's scan flops
proc unit_clock {module} {
  set counts {}
  foreach inst [$::block getInsts] {
    if {[string match "$module.*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      set clock [clock_source [$inst findITerm CLK]]
      if {$clock ne {}} {
        dict incr counts $clock
      }
    }
  }
  if {$counts eq {}} {
    error "spare cells: no clocked scan flop in $module"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Clusters beside named modules, each at least two margins and a cluster
# apart from the last. Each takes the clock of most of its unit's flops.
set anchor_clocks {}
set cluster_gap [expr {2 * $spare_margin + 3.0}]
set anchors {}
set spare_anchor_list [expr {[info exists spare_anchors] ? $spare_anchors : {}}]
set spare_mix_of {}
foreach module $spare_beside {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match "$module.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
      set sum_y [expr {$sum_y + [um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "spare cells: no cell of $module"
  }
  set spot [nearest_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lmap anchor $anchors {lrange $anchor 1 2}]]
  lappend anchors [list [string map {u_ {}} $module] {*}$spot]
  dict set anchor_clocks [string map {u_ {}} $module] [unit_clock $module]
}

# Clusters at the cells, pins or route of a change
# Each entry names the cluster, its mix and its place: the mean place of
# the cells whose names match, of a macro's pins, or a point on the line
# between two clusters named before it. A cluster at a unit's cells takes
# that unit's clock, any other the clock of its region.
proc mean_of_insts {patterns} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
        set sum_y [expr {$sum_y + [um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spare cells: no cell matches $patterns"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc mean_of_pins {inst_name pattern} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spare cells: no instance $inst_name"
  }
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "spare cells: no pin of $inst_name matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set anchor_points {}
foreach {name mix place} $spare_anchor_list {
  set args [lassign $place kind]
  set unit {}
  switch $kind {
    cells {
      set point [mean_of_insts $args]
      set unit [lindex [split [lindex $args 0] .] 0]
    }
    pins {
      set point [mean_of_pins {*}$args]
    }
    between {
      lassign $args first second fraction
      lassign [dict get $anchor_points $first] x0 y0
      lassign [dict get $anchor_points $second] x1 y1
      set point [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    default {
      error "spare cells: cluster $name has no place of kind $kind"
    }
  }
  set spot [nearest_spot {*}$point [lmap anchor $anchors {lrange $anchor 1 2}]]
  dict set anchor_points $name $point
  lappend anchors [list $name {*}$spot]
  if {$unit ne {}} {
    dict set anchor_clocks $name [unit_clock $unit]
  }
  if {![dict exists $spare_mixes $mix]} {
    error "spare cells: cluster $name names no mix $mix"
  }
  dict set spare_mix_of $name [dict get $spare_mixes $mix]
  puts [format "spare cluster %s wanted at (%.2f, %.2f), mix %s" $name {*}$point $mix]
}

# The other clusters, spread evenly
# Seeds are taken farthest first, then moved a few times to the middle of
# the spots nearest each (Lloyd's relaxation), and snapped to a free spot.
set spread_count [expr {$spare_clusters - [llength $anchors]}]
set centres [lmap anchor $anchors {lrange $anchor 1 2}]
set seeds {}
if {$centres eq {}} {
  set sum_x 0.0
  set sum_y 0.0
  foreach spot $spots {
    set sum_x [expr {$sum_x + [lindex $spot 0]}]
    set sum_y [expr {$sum_y + [lindex $spot 1]}]
  }
  set first [nearest_spot [expr {$sum_x / [llength $spots]}] [expr {$sum_y / [llength $spots]}]]
  lappend seeds $first
  incr spread_count -1
}
for {set n 0} {$n < $spread_count} {incr n} {
  set best {}
  set best_distance -1
  foreach spot $spots {
    set nearest 1e30
    foreach centre [concat $centres $seeds] {
      set nearest [expr {min($nearest, hypot([lindex $spot 0] - [lindex $centre 0], [lindex $spot 1] - [lindex $centre 1]))}]
    }
    if {$nearest > $best_distance} {
      set best $spot
      set best_distance $nearest
    }
  }
  lappend seeds $best
}

set fixed_count [llength $centres]
for {set round 0} {$round < 10} {incr round} {
  set all [concat $centres $seeds]
  set sums [lrepeat [llength $all] {0.0 0.0 0}]
  foreach spot $spots {
    lassign $spot x y
    set nearest 1e30
    set owner 0
    set index 0
    foreach centre $all {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set owner $index
      }
      incr index
    }
    lassign [lindex $sums $owner] sum_x sum_y count
    lset sums $owner [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
  }
  set moved {}
  foreach seed $seeds sum [lrange $sums $fixed_count end] {
    lassign $sum sum_x sum_y count
    if {$count == 0} {
      lappend moved $seed
    } else {
      lappend moved [nearest_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set seeds $moved
}

set clusters $anchors
set index [llength $anchors]
foreach seed $seeds {
  lappend clusters [list c$index {*}$seed]
  incr index
}

# Threshold voltage by the cells around each cluster
set flavours {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flavours [list [um $x] [um $y] $flavour]
}

proc cluster_flavour {x y} {
  for {set radius 10.0} {$radius <= 80.0} {set radius [expr {2 * $radius}]} {
    set counts {R 0 L 0 SL 0}
    foreach item $::flavours {
      lassign $item cell_x cell_y flavour
      if {abs($cell_x - $x) < $radius && abs($cell_y - $y) < $radius} {
        dict incr counts $flavour
      }
    }
    set best R
    foreach flavour {R L SL} {
      if {[dict get $counts $flavour] > [dict get $counts $best]} {
        set best $flavour
      }
    }
    if {[dict get $counts $best] >= 20} {
      return $best
    }
  }
  return $best
}

# Clock of the ungated registers
# From the clock port through buffers to the first net that clocks a scan
# flop directly. At the top that is the port's own net until the H-tree
# takes its loads over.
proc register_clock_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spare cells: no net on clock port $port"
  }
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 8 && $nets ne {}} {incr depth} {
    set following {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          return $net
        }
        if {[regexp {^(BUF|CLKBUF)} [$master getName]] && [$iterm isInputSignal]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend following [$output getNet]
          }
        }
      }
    }
    set nets $following
  }
  error "spare cells: no scan flop clocked from port $port"
}

# Clusters take the clock of the first scan chain unless their quarter of
# the core is given another
proc cluster_clock {x y} {
  foreach {clock region} $::spare_clock_regions {
    set west [expr {$x < ($::core_x0 + $::core_x1) / 2.0}]
    set south [expr {$y < ($::core_y0 + $::core_y1) / 2.0}]
    set quarter [expr {$south ? "south" : "north"}]-[expr {$west ? "west" : "east"}]
    if {$region eq $quarter} {
      return $clock
    }
  }
  return [lindex $::scan_chains 0 1]
}

set scan_enable_net [[$block findBTerm $scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  error "spare cells: $scan_enable drives no net"
}

proc spare_master {base flavour} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spare cells: no master ${base}_ASAP7_75t_$flavour"
  }
  return $master
}

# Cells
# Inputs of the AND-type gates are tied high and all others low, so that
# each cluster holds both constants for a change to use. A flop's data and
# the gate's enable are tied low, their test enable is on the scan enable
# and the scan input is left to the scan stitch.
set high_kinds {nand and aoi}
set spare_total 0
set spare_area 0
set sites [[[lindex [$block getRows] 0] getSite] getWidth]
foreach cluster $clusters {
  lassign $cluster name x y
  set flavour [cluster_flavour $x $y]
  set clock [expr {[dict exists $anchor_clocks $name] ? [dict get $anchor_clocks $name] : [cluster_clock $x $y]}]
  set clock_net [register_clock_net $clock]
  set prefix spare_${name}

  set high_cell [odb::dbInst_create $block [spare_master TIEHIx1 $flavour] ${prefix}_tiehi0]
  set low_cell [odb::dbInst_create $block [spare_master TIELOx1 $flavour] ${prefix}_tielo0]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  [$high_cell findITerm H] connect $high_net
  [$low_cell findITerm L] connect $low_net
  set cells [list $high_cell $low_cell]
  set kept [list $high_cell $low_cell]

  set mix [expr {[dict exists $spare_mix_of $name] ? [dict get $spare_mix_of $name] : $spare_mix}]
  foreach {kind base count} $mix {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [spare_master $base $flavour] ${prefix}_$kind$n]
      lappend cells $inst
      set sequential 0
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        switch $pin {
          CLK {
            $iterm connect $clock_net
            set sequential 1
          }
          SE {
            $iterm connect $scan_enable_net
          }
          SI {
          }
          default {
            $iterm connect [expr {$kind in $high_kinds ? $high_net : $low_net}]
          }
        }
      }
      if {!$sequential} {
        lappend kept $inst
      }
    }
  }

  # A small block of rows at the spot, for detailed placement to legalize
  set rows_used [expr {max(4, int(ceil([llength $cells] / 12.0)))}]
  set row_y [row_base [expr {$y - $rows_used * $row_height / 2.0}]]
  set row_width 0
  foreach inst $cells {
    set row_width [expr {$row_width + [[$inst getMaster] getWidth]}]
  }
  set row_width [expr {$row_width / $rows_used + $sites}]
  set start_x [expr {round(($x * $dbu_per_micron - $row_width / 2) / $sites) * $sites}]
  set cursor $start_x
  foreach inst $cells {
    if {$cursor + [[$inst getMaster] getWidth] > $start_x + $row_width} {
      set cursor $start_x
      set row_y [expr {$row_y + round($row_height * $dbu_per_micron)}]
    }
    $inst setLocation $cursor $row_y
    if {[dict exists $row_orients $row_y]} {
      $inst setOrient [dict get $row_orients $row_y]
    }
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }

  # Repair may neither size nor remove the logic and ties. The flops and
  # the gate stay free, because the tree builder stops on a clock sink it
  # may not touch.
  foreach inst $kept {
    set_dont_touch [get_cells [$inst getName]]
  }
  set_dont_touch [get_nets [list [$high_net getName] [$low_net getName]]]

  incr spare_total [llength $cells]
  puts [format "spare cluster %s at (%.2f, %.2f) on %s, %d cells, %s" $name $x $y [$clock_net getName] [llength $cells] $flavour]
}
global_connect
puts [format "spare cells: %d in %d clusters, %.1f um2" $spare_total [llength $clusters] $spare_area]
