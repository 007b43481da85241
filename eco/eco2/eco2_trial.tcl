# Trial of the class remap on the placed top, in spare cell types

# Release 1.4 adds `from` and `to` to FLOOR and remaps a result's class in
# metal alone. This trial maps that logic onto the spares' cell types as new
# cells beside the cells of their cones, on the top after its clock tree,
# and times it at one corner. It sizes the top's spare clusters and is never
# part of the released layout.

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
set output $::env(OUTPUT)
set corner $::env(CORNER)
source $flow_dir/helpers.tcl
source $flow_dir/backend.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]

read_views [list $corner]
read_db $results/cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clean slate
# The trial sizes the clusters, so the clusters of the database in hand go
# first. Their flops leave their chains open, which func timing ignores.
set removed 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "trial: $removed spare cells removed"

proc worst_to {pins kind} {
  set worst 1e9
  foreach path [find_timing_paths -to $pins -path_delay $kind -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

estimate_parasitics -placement
set kind [expr {$corner eq "FF" ? "min" : "max"}]
foreach {label pattern} {"head (res_data D)" u_output.res_data*/D "buffer entries (entry_data D)" u_output.g_entry*.entry_data*/D} {
  puts [format "trial before the mapping at %s, %s: %.1f ps" $corner $label [worst_to [get_pins $pattern] $kind]]
}
report_checks -path_delay $kind -to [get_pins u_output.res_data*/D] -format full -digits 1 > $output/trial_before_$corner.rpt

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "trial: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "trial: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mean_place {names} {
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [centre [find_inst $name]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# New cells
# Each cell is named after its group and starts at the mean place of the
# fixed cells of its cone, and detailed placement then legalizes it.
set new_cells {}
set cell_count 0
proc add_cell {group base place pins} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "trial: no master $base"
  }
  set name trial_${group}_[incr ::cell_count]
  set inst [odb::dbInst_create $::block $master $name]
  lassign $place x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    if {$net eq "new"} {
      set net [odb::dbNet_create $::block ${name}_$pin]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells [list $group $base $name]
  return $inst
}

proc output_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

set flops_of_register {}
proc register_bits {pattern} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Command side
# from and to are held beside u_command: eight scan flops behind a clock
# gate that opens on the FLOOR write or the command reset, loaded from
# command_data[23:16] and cleared through their data by the reset.
set clock_net [pin_net {u_command.floor_write$_DFF_P_} CLK]
set scan_enable_net [pin_net {u_command.floor_write$_DFF_P_} SE]
set write_n [pin_net {u_command.floor_write$_DFF_P_} QN]
set reset_n [pin_net {command_reset_n$_DFF_P_} QN]
set command_cone {}
for {set bit 16} {$bit < 24} {incr bit} {
  lappend command_cone "u_command.command_data\[$bit\]\$_DFF_P_" "u_command.response_data\[$bit\]\$_DFF_P_"
}
set command_place [mean_place $command_cone]

# command_reset_n's flop gives QN, the reset asserted high
set reset_high $reset_n
set reset_low [output_net [add_cell command INVx2 $command_place [list A $reset_high Y new]] Y]
set enable [output_net [add_cell command NAND2x1 $command_place [list A $write_n B $reset_low Y new]] Y]
set gate [add_cell command ICGx1 $command_place [list CLK $clock_net ENA $enable SE $scan_enable_net GCLK new]]
set gated_clock [output_net $gate GCLK]

set field_inverted {}
for {set bit 0} {$bit < 8} {incr bit} {
  set data_n [pin_net "u_command.command_data\[[expr {16 + $bit}]\]\$_DFF_P_" QN]
  set data [output_net [add_cell command NOR2x1 $command_place [list A $data_n B $reset_high Y new]] Y]
  set flop [add_cell command SDFHx1 $command_place [list CLK $gated_clock D $data SE $scan_enable_net SI $data QN new]]
  lappend field_inverted [output_net $flop QN]
}

# Readback into response_data[23:16] on a FLOOR read (op 7 in EXECUTE)
set op_n [lmap bit {0 1 2} {pin_net "u_command.command_op\[$bit\]\$_DFF_P_" QN}]
set state_n [lmap bit {0 1} {pin_net "u_command.state\[$bit\]\$_DFF_P_" QN}]
set op_low [output_net [add_cell command NOR2x1 $command_place [list A [lindex $op_n 0] B [lindex $op_n 1] Y new]] Y]
set state_1 [output_net [add_cell command INVx2 $command_place [list A [lindex $state_n 1] Y new]] Y]
set op_state [output_net [add_cell command NOR2x1 $command_place [list A [lindex $op_n 2] B $state_1 Y new]] Y]
set executing [output_net [add_cell command NOR2x1 $command_place [list A [lindex $state_n 0] B $state_1 Y new]] Y]
set read_both [output_net [add_cell command AND2x2 $command_place [list A $op_low B $op_state Y new]] Y]
set read_n [output_net [add_cell command NAND2x1 $command_place [list A $read_both B $executing Y new]] Y]
for {set bit 0} {$bit < 8} {incr bit} {
  set flop_name "u_command.response_data\[[expr {16 + $bit}]\]\$_DFF_P_"
  set d_pin [[find_inst $flop_name] findITerm D]
  set old [$d_pin getNet]
  set term [output_net [add_cell command NOR2x1 $command_place [list A $read_n B [lindex $field_inverted $bit] Y new]] Y]
  $d_pin disconnect
  set merged [add_cell command OR2x2 $command_place [list A $old B $term Y new]]
  $d_pin connect [output_net $merged Y]
}

# Route to the east strip
# One buffer at each end of every field bit's wire
set route_place_west $command_place
set output_cone [register_bits {u_output.res_data*}]
set output_place [mean_place $output_cone]
set route_place_middle [lmap west $route_place_west east $output_place {expr {($west + $east) / 2.0}}]
set field_far {}
foreach net $field_inverted {
  set near [output_net [add_cell route_west BUFx2 $route_place_west [list A $net Y new]] Y]
  lappend field_far [output_net [add_cell route_middle BUFx2 $route_place_middle [list A $near Y new]] Y]
}

# Output side
# far-end repeaters, all eight bits still inverted
set field_east [lmap net $field_far {output_net [add_cell route_east BUFx2 $output_place [list A $net Y new]] Y}]

# Local copies of from and to for a select, through the cells given: the
# compare takes from inverted, and the select to as its form needs it
proc field_copies {group place from_cell to_cell} {
  set ::from_n {}
  set ::to_bits {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend ::from_n [output_net [add_cell $group $from_cell $place [list A [lindex $::field_east $bit] Y new]] Y]
    lappend ::to_bits [output_net [add_cell $group $to_cell $place [list A [lindex $::field_east [expr {4 + $bit}]] Y new]] Y]
  }
}

# One class select: the class in `old` is compared with from, and each bit
# becomes to where `keep_n` allows and the match holds. Returns the new bits.
proc class_select {group place old keep_n} {
  set equal {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend equal [output_net [add_cell $group XOR2x1 $place [list A [lindex $old $bit] B [lindex $::from_n $bit] Y new]] Y]
  }
  set differ_low [output_net [add_cell $group NAND2x1 $place [list A [lindex $equal 0] B [lindex $equal 1] Y new]] Y]
  set differ_high [output_net [add_cell $group NAND2x1 $place [list A [lindex $equal 2] B [lindex $equal 3] Y new]] Y]
  if {$keep_n eq {}} {
    set select [output_net [add_cell $group NOR2x1 $place [list A $differ_low B $differ_high Y new]] Y]
    set select_n [output_net [add_cell $group OR2x2 $place [list A $differ_low B $differ_high Y new]] Y]
  } else {
    set match [output_net [add_cell $group NOR2x1 $place [list A $differ_low B $differ_high Y new]] Y]
    set select [output_net [add_cell $group AND2x2 $place [list A $match B $keep_n Y new]] Y]
    set select_n [output_net [add_cell $group NAND2x1 $place [list A $match B $keep_n Y new]] Y]
  }
  # At the head the select is an AOI22 on the inverted class and to, so
  # that the class's last step is one gate; at the write side an OAI22 and
  # an inverter
  set bits {}
  for {set bit 0} {$bit < 4} {incr bit} {
    if {$keep_n eq {}} {
      set merged [output_net [add_cell $group OAI22x1 $place [list A1 $select_n A2 [lindex $::to_bits $bit] \
        B1 $select B2 [lindex $old $bit] Y new]] Y]
      lappend bits [add_cell $group INVx2 $place [list A $merged Y new]]
    } else {
      set old_n [output_net [add_cell $group INVx2 $place [list A [lindex $old $bit] Y new]] Y]
      lappend bits [add_cell $group AOI22x1 $place [list A1 $select A2 [lindex $::to_bits $bit] \
        B1 $select_n B2 $old_n Y new]]
    }
  }
  return $bits
}

set variant $::env(VARIANT)
if {$variant eq "head"} {
  # At the buffer's head, after the floor's select: a result whose
  # confidence left as 0 under a nonzero floor was replaced and is never
  # remapped.
  # The floor is nonzero when any floor_level bit is set (the flops give QN).
  # Its gates stand by the FLOOR register.
  set level_names [lmap bit {0 1 2 3} {string cat "u_output.floor_level\[$bit\]\$_DFF_P_"}]
  set floor_place [mean_place $level_names]
  set level_n [lmap name $level_names {pin_net $name QN}]
  set low_pair [output_net [add_cell floor AND2x2 $floor_place [list A [lindex $level_n 0] B [lindex $level_n 1] Y new]] Y]
  set high_pair [output_net [add_cell floor AND2x2 $floor_place [list A [lindex $level_n 2] B [lindex $level_n 3] Y new]] Y]
  set floor_set [output_net [add_cell floor NAND2x1 $floor_place [list A $low_pair B $high_pair Y new]] Y]
  field_copies output $output_place BUFx2 BUFx2
  for {set slot 0} {$slot < 4} {incr slot} {
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "u_output.res_data\[[expr {8 * $slot + $bit}]\]\$_DFF_P_"
    }
    set place [mean_place $names]
    set group slot$slot
    set old {}
    set d_pins {}
    foreach name $names {
      set d_pin [[find_inst $name] findITerm D]
      lappend d_pins $d_pin
      lappend old [$d_pin getNet]
    }
    set zero_low [output_net [add_cell $group NOR2x1 $place [list A [lindex $old 4] B [lindex $old 5] Y new]] Y]
    set zero_high [output_net [add_cell $group NOR2x1 $place [list A [lindex $old 6] B [lindex $old 7] Y new]] Y]
    set zero_floor [output_net [add_cell $group AND2x2 $place [list A $zero_high B $floor_set Y new]] Y]
    set keep_n [output_net [add_cell $group NAND2x1 $place [list A $zero_low B $zero_floor Y new]] Y]
    foreach d_pin [lrange $d_pins 0 3] cell [class_select $group $place $old $keep_n] {
      $d_pin disconnect
      $d_pin connect [output_net $cell Y]
    }
  }
} elseif {$variant eq "write"} {
  # Where each lane's result enters the buffer: the lane's class pins feed
  # the select, whose outputs drive the nets that went to the entries. The
  # floor still acts at the head, so a replaced result leaves as code.
  # The fields cross the die in a cycle of their own into a copy in the east
  # strip, on flops that the tree clocks every cycle, so that the select
  # sees them from close by.
  set lane_places {}
  foreach lane {0 1 2 3} {
    lappend lane_places [lindex [[[find_inst u_lane$lane] findITerm "res_data\[0\]"] getAvgXY] 2]
  }
  set copy_place [list [lindex $output_place 0] [expr {([tcl::mathfunc::min {*}$lane_places] + [tcl::mathfunc::max {*}$lane_places]) / 2.0}]]
  set free_clock [pin_net {u_output.read_pointer[0]$_DFF_P_} CLK]
  set output_scan_enable [pin_net {u_output.read_pointer[0]$_DFF_P_} SE]
  set field_copy [lmap net $field_east {
    output_net [add_cell copy SDFHx1 $copy_place [list CLK $free_clock D $net SE $output_scan_enable SI $net QN new]] QN
  }]

  # one trunk buffer a bit for lanes 0 and 1 and one for lanes 2 and 3
  set trunks {}
  foreach half {south north} {
    dict set trunks $half [lmap net $field_copy {
      output_net [add_cell copy BUFx2 $copy_place [list A $net Y new]] Y
    }]
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    set inst [find_inst u_lane$lane]
    set group lane$lane
    set old {}
    set loads {}
    set x 0.0
    set y 0.0
    for {set bit 0} {$bit < 4} {incr bit} {
      set iterm [$inst findITerm "res_data\[$bit\]"]
      set net [$iterm getNet]
      lappend loads $net
      set raw [odb::dbNet_create $block trial_${group}_raw$bit]
      $iterm disconnect
      $iterm connect $raw
      lappend old $raw
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / 4.0}]
      set y [expr {$y + $pin_y / 4.0}]
    }
    set field_east [dict get $trunks [expr {$lane < 2 ? "south" : "north"}]]
    field_copies $group [list $x $y] INVx2 BUFx2
    foreach net $loads cell [class_select $group [list $x $y] $old {}] {
      set driver [$cell findITerm Y]
      set spare [$driver getNet]
      $driver disconnect
      $driver connect $net
      odb::dbNet_destroy $spare
    }
  }
} else {
  error "trial: VARIANT is head or write, not $variant"
}

# Legalize and time
detailed_placement
check_placement
estimate_parasitics -placement

set counts {}
foreach cell $new_cells {
  lassign $cell group base name
  dict incr counts "$group $base"
}
puts "trial cells by group and type"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-12s %-8s %3d" {*}$key [dict get $counts $key]]
}
puts "trial cells: [llength $new_cells]"

set places {}
foreach cell $new_cells {
  lassign $cell group base name
  lassign [centre [find_inst $name]] x y
  dict lappend places $group [list $x $y]
}
foreach group [dict keys $places] {
  set points [dict get $places $group]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  puts [format "trial group %s: %d cells about (%.2f, %.2f)" $group [llength $points] \
    [expr {$sum_x / [llength $points] / $dbu}] [expr {$sum_y / [llength $points] / $dbu}]]
}


set head_pins [get_pins -quiet [expr {$variant eq "head" ? {u_output.res_data*/D} : {u_output.g_entry*.entry_data*/D}}]]
set floor_pins [get_pins -quiet trial_command_*/D]
set readback_pins {}
for {set bit 16} {$bit < 24} {incr bit} {
  lappend readback_pins {*}[get_pins -quiet [string map {[ \\[ ] \\]} "u_command.response_data\[$bit\]\$_DFF_P_/D"]]
}
set gate_pins [get_pins -quiet trial_command_*/ENA]
foreach {label pins} [list [expr {$variant eq "head" ? "head (res_data D)" : "buffer entries (entry_data D)"}] $head_pins "from and to flops" $floor_pins \
  "readback (response_data 23:16)" $readback_pins "new clock gate" $gate_pins] {
  if {[llength $pins] == 0} {
    error "trial: no pins for $label"
  }
  puts [format "trial %s slack at %s, %s: %.1f ps over %d pins" [expr {$kind eq "max" ? "setup" : "hold"}] \
    $corner $label [worst_to $pins $kind] [llength $pins]]
}

report_checks -path_delay $kind -through [get_pins [expr {$variant eq "head" ? "trial_slot*/Y" : "trial_lane*/Y"}]] \
  -format full -digits 1 -fields {fanout cap slew} > $output/trial_${variant}_$corner.rpt
report_checks -path_delay $kind -to $floor_pins -format full -digits 1 > $output/trial_${variant}_floor_$corner.rpt
report_checks -path_delay $kind -to $readback_pins -format full -digits 1 > $output/trial_${variant}_readback_$corner.rpt
write_def $output/trial_${variant}_$corner.def
