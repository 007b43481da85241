# Clock tree, then timing repair at the slow and fast corners

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
source $flow_dir/helpers.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]

read_views {SS FF}

# A level with a clock tree of its own above the registers' trees (the
# top's H-tree) starts from that stage's database
read_db $results/[expr {[info exists clock_tree_input] ? $clock_tree_input : "place"}].odb
read_sdc_strictly $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform estimates clock wires at 51 ohm/um, nearly three times what
# the tree's M5 trunk has, and the tree then comes out too deep.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC*}

# Macro gates off the tree
# The builder would give each macro's gate and macro a branch of their own
# with its own latency. The gates' clock pins are taken off now and hung on
# the register tree next to them once it stands.
set gate_clock_pin CLK
set macro_clock_pin clk
set macro_clocks {}
foreach master $macro_masters {
  foreach inst [find_macros_of $master] {
    set gate [macro_clock_gate $inst]
    set iterm [$gate findITerm $gate_clock_pin]
    lappend macro_clocks [list $inst $gate [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# Tree
# Options that only some tree builders take come from the tool folder, by
# way of CLOCK_TREE_OPTIONS
set tree_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
  source $::env(CLOCK_TREE_OPTIONS)
}
# Below an H-tree the builder sees clk start at the output of the level's
# tap buffer. It then builds the level's own tree, with gated branches
# balanced, and never buffers the H-tree above. A list of nets in -clk_nets
# does the latter too, but leaves every gated branch about 80 ps behind
# the free registers. The constraints are read again once the tree stands.
if {[info exists clock_tap_pin]} {
  set tap_output [get_pins -of_objects [get_cells -of_objects [get_pins $clock_tap_pin]] -filter "direction == output"]
  create_clock -name clk -period [get_property [get_clocks clk] period] $tap_output
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none {*}$tree_options
if {[info exists clock_tap_pin]} {
  delete_clock [get_clocks clk]
}
set_propagated_clock [all_clocks]

# Macro gates onto the register tree
# The RTL's gate is the smallest, which gave the 25 fF of a macro's clock pin
# 160 ps of slew at FF and put the macro 100 ps behind the registers.
foreach entry $macro_clocks {
  lassign $entry inst gate root
  set iterm [$gate findITerm $gate_clock_pin]
  set box [$gate getBBox]
  set leaf [nearest_clock_leaf [[ord::get_db_block] findNet $root] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  $iterm connect $leaf
  replace_cell [$gate getName] $macro_gate_cell
  puts "macro clock: [$gate getName] ahead of [$inst getName] on [$leaf getName]"
}

detailed_placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc_strictly $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macros level with the registers
# An early macro gets buffers ahead of its gate. A late one has its gate
# moved up the register tree, a buffer at a time, and is then padded like
# an early one. Before the gates, a late macro stayed where it was, because
# on a net higher up the tree its pin and wire delayed every register below
# that net, and the front end's port registers for lanes 2 and 3 came 55 ps
# late (run 8); a gate's clock pin is a small load. On the nearest leaf,
# banks 3, 4 and 7 of the front end stood 60 ps behind the registers, and
# the skew across both levels came to 93.9 ps against 100.
proc macro_clock_arrival {pin_name} {
  dict for {pin arrival} [dict get [::clock_arrival::sinks clk] SS] {
    if {[get_full_name $pin] eq $pin_name} {
      return $arrival
    }
  }
  error "no clock arrival at $pin_name"
}

set register_mean [mean_clock_arrival clk SS]
set macro_gates {}
foreach entry $macro_clocks {
  lassign $entry inst gate
  lappend macro_gates [$gate getName]
  set pin_name [$inst getName]/$macro_clock_pin
  set arrival [macro_clock_arrival $pin_name]
  set before $arrival
  set raised 0
  while {$arrival > $register_mean + $clock_padding_step / 2.0 && $raised < 4} {
    set iterm [$gate findITerm $gate_clock_pin]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
    incr raised
    estimate_parasitics -placement
    set arrival [macro_clock_arrival $pin_name]
  }
  set pads 0
  while {$arrival < $register_mean - $clock_padding_step / 2.0 && $pads < 6} {
    set buffer [insert_buffer -buffer_cell $clock_padding_cell -load_pins [list [$gate getName]/$gate_clock_pin] \
      -buffer_name macro_clock_pad -net_name macro_clock_pad_net]
    set_dont_touch $buffer
    incr pads
    estimate_parasitics -placement
    set arrival [macro_clock_arrival $pin_name]
  }
  puts [format "macro clock %s: %.1f ps, was %.1f ps, registers %.1f ps, gate %d buffers up the tree, %d buffers ahead of it" \
    [$inst getName] $arrival $before $register_mean $raised $pads]
}

# Port buffers
# Sign-off wants a buffer between every switching port and the logic, and
# timing repair takes some of them out again, so each port gets one that
# repair may not touch.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  keep_port_buffer [get_full_name $port] $port_buffer
}

# Mean clock arrival at the registers behind a gate, through its buffers
proc gate_tree_arrival {gate corner} {
  set drivers [list [get_pins [$gate getName]/GCLK]]
  foreach name [clock_buffers_below $gate] {
    lappend drivers [get_pins $name/Y]
  }
  set pins {}
  foreach driver $drivers {
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      lappend pins [get_full_name $pin]
    }
  }
  set sum 0.0
  set count 0
  dict for {pin latency} [dict get [::clock_arrival::sinks clk] $corner] {
    if {[get_full_name $pin] in $pins} {
      set sum [expr {$sum + $latency}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register behind [$gate getName]"
  }
  return [expr {$sum / $count}]
}

# Clock gates fed from a port
# The macros' own gates are left out, since their macros are levelled above.
# The builder puts a gate about 100 ps ahead of the registers behind it, so
# an enable that comes from a port on the port budget misses the gate's
# setup. Buffers ahead of such a gate's clock pin move the gate and its
# registers later together, while the registers stay within
# clock_gate_late of the mean arrival, since they are port registers.
set late_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $macro_gates
      && [get_property [get_pins [$inst getName]/ENA] slack_max] < 0} {
    lappend late_gates [$inst getName]
  }
}
foreach gate $late_gates {
  set inst [[ord::get_db_block] findInst $gate]
  report_checks -through [get_pins $gate/ENA] -digits 1
  set before [get_property [get_pins $gate/ENA] slack_max]
  set added 0
  while {$added < 4} {
    estimate_parasitics -placement
    set late [expr {[gate_tree_arrival $inst SS] - [mean_clock_arrival clk SS]}]
    if {[get_property [get_pins $gate/ENA] slack_max] >= 0 || $late + $clock_padding_step > $clock_gate_late} {
      break
    }
    set buffer [insert_buffer -buffer_cell $clock_padding_cell -load_pins [list $gate/CLK] \
      -buffer_name clock_gate_pad -net_name clock_gate_pad_net]
    set_dont_touch $buffer
    incr added
  }
  puts [format "clock gate %s: %d buffers ahead, enable slack %.1f ps, was %.1f ps, registers %.1f ps late" \
    $gate $added [get_property [get_pins $gate/ENA] slack_max] $before $late]
}

# Insertion up to the shared target
# Every partition and the top's own logic are clocked at the same delay
# behind their tap, so a lane that comes out early gets buffers at its
# root. Hold at the partition boundaries depends on it.
estimate_parasitics -placement
set insertion [mean_clock_arrival clk SS]
puts [format "clock insertion before padding: %.1f ps" $insertion]
set root_net [[[ord::get_db_block] findBTerm clk] getNet]
set root_pin [[[ord::get_db_block] findBTerm clk] getBBox]
set root_xy [list [expr {([$root_pin xMin] + [$root_pin xMax]) / 2000.0}] [expr {[$root_pin yMax] / 1000.0 + 1.0}]]

# Below an H-tree the target counts from the level's own tap, and padding
# goes in behind the tap's buffer, since the H-tree is not to be touched
if {[info exists clock_tap_pin]} {
  set tap [get_pins $clock_tap_pin]
  with_output_to_variable arrival_text [list report_arrival -scene SS -digits 6 $tap]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival_text -> early late]} {
    error "no arrival of clk at $clock_tap_pin"
  }
  set tap_arrival [expr {($early + $late) / 2.0}]
  set clock_insertion_target [expr {$clock_insertion_target + $tap_arrival}]
  set tap_inst [[ord::get_db_block] findInst [get_full_name [get_property $tap instance]]]
  foreach output [$tap_inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set root_net [$output getNet]
    }
  }
  set root_box [$tap_inst getBBox]
  set root_xy [list [expr {[$root_box xMax] / 1000.0 + 1.0}] [expr {[$root_box yMin] / 1000.0}]]
  puts [format "clock tap %s at %.1f ps, root net %s" $clock_tap_pin $tap_arrival [$root_net getName]]
}

# The tap's buffer is under dont_touch, and repair will not put a buffer
# right after a driver it may not touch, so below a tap the padding goes in
# ahead of the net's loads instead
set pad_target [list -net [$root_net getName]]
if {[info exists clock_tap_pin]} {
  set pad_target [list -load_pins [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"]]
}
set added 0
while {$clock_insertion_target - $insertion > $clock_padding_step / 2 && $added < 12} {
  set buffer [insert_buffer -buffer_cell $clock_padding_cell {*}$pad_target -location $root_xy \
    -buffer_name clock_pad -net_name clock_pad_net]
  set_dont_touch $buffer
  incr added
  estimate_parasitics -placement
  set insertion [mean_clock_arrival clk SS]
}
puts [format "clock insertion: %.1f ps after %d root buffers, target %.1f ps" $insertion $added $clock_insertion_target]
detailed_placement

# Scan enable tree
# Both modes hold scan_en by case analysis, so repair leaves its net alone,
# yet sign-off reads the slew at every scan flop. The case is lifted for
# one pass of design repair.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
read_sdc_strictly $::env(SDC)
set_propagated_clock [all_clocks]

# Repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set before_hold [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_pin_swap
set_dont_use $hold_cells
detailed_placement
improve_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew
foreach corner {SS FF} {
  puts "corner $corner"
  report_checks -corner $corner -path_delay max -group_path_count 3 -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts [format "clock insertion: %.1f ps" [mean_clock_arrival clk SS]]
report_cell_shares $before_hold
report_design_area

write_stage $results cts
check_constrained
report_layout_failures
