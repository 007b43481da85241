# Speed grade trial: worst setup path of each unit and kind on a placed level

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
set output $::env(OUTPUT)
source $flow_dir/helpers.tcl
source $flow_dir/$design.tcl
source $flow_dir/views.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $results/$stage.odb

# After the clock tree the constraints count port delays from the mean
# clock arrival at the registers
if {$stage ni {place unrepaired}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$stage ni {place unrepaired}} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
file mkdir $output

# Worst endpoints, for grouping by unit
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 \
  > $output/${design}_${stage}_endpoints.txt

# Groups: name, start pattern, end pattern (cells unless port:)
proc group_objects {pattern} {
  if {$pattern eq "*"} {
    return {}
  }
  if {[string match port:* $pattern]} {
    return [get_ports [string range $pattern 5 end]]
  }
  if {[string match clock:* $pattern]} {
    return [get_clocks [string range $pattern 6 end]]
  }
  if {[string match pin:* $pattern]} {
    return [get_pins [string range $pattern 4 end]]
  }
  return [get_cells $pattern]
}

set groups {
  pcc_lane {
    {coefficient_read    u_coef*           *u_distance.mean_* }
    {coefficient_read    u_coef*           *u_distance.u*_3* }
    {difference          *                 *u_distance.delta* }
    {products            *                 *u_distance.product* }
    {row_sums            *                 *u_distance.sum* }
    {row_adds_and_scale  *                 *u_distance.y* }
    {squares             *                 *u_distance.square* }
    {distance_sum        *                 *u_distance.distance_9* }
    {limit_compare       *                 *u_distance.confidence* }
    {limit_compare       *                 *u_distance.candidate* }
    {select              *                 u_select.* }
    {load_port           port:ld_*         * }
    {pixel_port          port:pix_*        * }
    {result_port         *                 port:res_* }
    {clock_gate_enable   *                 pin:*u_icg/ENA }
  }
  pcc_frontend {
    {grant_loop          lane_column*.u_buffer.head* lane_column*.u_buffer.head* }
    {grant_loop          priority_lane*    lane_column*.u_buffer.head* }
    {grant_to_select     lane_column*.u_buffer.head* bank_select*.u_select.* }
    {macro_access        u_bank*           * }
    {byte_select         *                 bank_select*.u_select.* }
    {bank_merge          *                 merge_* }
    {ready_rule          *                 pix_ready* }
    {reorder_live        *                 live* }
    {retire_pointer      *                 read_* }
    {lane_queue          *                 lane_column*.u_buffer.* }
    {pixel_port          port:pix_*        * }
    {lane_port           *                 port:lane* }
    {load_port           port:ld_*         * }
    {clock_gate_enable   *                 pin:*u_icg/ENA }
  }
  pcc_top {
    {frontend_to_lanes   u_frontend        u_lane* }
    {lanes_to_output     u_lane*           * }
    {input_to_frontend   *                 u_frontend }
    {load_to_partitions  u_command.*       u_lane* }
    {load_to_partitions  u_command.*       u_frontend }
    {output_write        *                 u_output.g_entry* }
    {output_head         *                 u_output.res_* }
    {counters            *                 u_counters.* }
    {input_skid          *                 u_input.* }
    {command             *                 u_command.* }
    {pixel_port          port:pix_*        * }
    {result_port         port:res_*        * }
    {result_port         *                 port:res_* }
    {clock_gate_enable   clock:clk         pin:*u_icg/ENA }
  }
}

set report [open $output/${design}_${stage}_groups.txt w]
foreach group [dict get $groups $design] {
  lassign $group name from to
  set options {}
  set from_objects [group_objects $from]
  set to_objects [group_objects $to]
  if {$from ne "*"} {
    if {$from_objects eq {}} {
      puts $report "$name $from -> $to: no start matches"
      continue
    }
    lappend options -from $from_objects
  }
  if {$to ne "*"} {
    if {$to_objects eq {}} {
      puts $report "$name $from -> $to: no end matches"
      continue
    }
    lappend options -to $to_objects
  }
  with_output_to_variable text {
    report_checks -path_delay max {*}$options -format end -digits 1
  }
  set slack none
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
    }
  }
  puts $report [format "%-20s %-30s %-30s %8s" $name $from $to $slack]
  report_checks -path_delay max {*}$options -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    >> $output/${design}_${stage}_paths.txt
}
close $report
