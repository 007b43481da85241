# Synthesis of one level, run from the repository root:
#   gatesyn tools/synth.tcl LEVEL OUT_DIR [reference] [THREADS=n] [CLASSES=n]

lassign $argv level out_dir
set extra [lrange $argv 2 end]
set top pcc_$level
set reference_only [expr {"reference" in $extra}]
set threads 4
set options {}
foreach word $extra {
  if {[string match THREADS=* $word]} {
    set threads [string range $word 8 end]
  }
  if {[string match CLASSES=* $word]} {
    lappend options -parameter $word
  }
}
file mkdir $out_dir
set_thread_count $threads

# Libraries
# LVT is named first on purpose. It gives the tie cells and port buffers, and
# it is the only flavour allowed for flops below, so that clock-to-output stays
# short against the 180 ps port budgets without spending the SLVT share.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Cells kept out
# The scan swap turns DFFHQN into SDFH, so every flop must be an LVT DFFHQN.
# The platform bars the fractional-drive cells for pin access, and scan flops
# and clock gates are placed only by the scan step and the RTL's own wrapper.
set_dont_use {DFFHQx4* DFFHQN*_R DFFHQN*_SL DFFL* DFFASR* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Sources, leaves first
set common {
  rtl/common/pcc_sync.sv
  rtl/common/pcc_clock_gate.sv
  rtl/common/pcc_table_bank.sv
  rtl/common/pcc_coef_ram.sv
}
set frontend {
  rtl/frontend/pcc_fe_arbiter.sv
  rtl/frontend/pcc_fe_byte_select.sv
  rtl/frontend/pcc_fe_lane_buffer.sv
  rtl/frontend/pcc_frontend.sv
}
set lane {
  rtl/lane/pcc_lane_load.sv
  rtl/lane/pcc_lane_distance.sv
  rtl/lane/pcc_lane_select.sv
  rtl/lane/pcc_lane.sv
}
set top_files {
  rtl/top/pcc_top_input.sv
  rtl/top/pcc_top_output.sv
  rtl/top/pcc_top_counters.sv
  rtl/top/pcc_top_command.sv
  rtl/top/pcc_top_apb.sv
  rtl/top/pcc_top.sv
}
switch $level {
  frontend { set files [concat $common $frontend] }
  lane     { set files [concat $common $lane] }
  top {
    # The partitions are hardened apart and stay black boxes here.
    set files [concat $common $frontend $lane $top_files]
    lappend options -blackbox pcc_frontend -blackbox pcc_lane
  }
  default { error "unknown level $level" }
}
read_rtl -top $top {*}$options {*}$files

# Reference for the equivalence check
# The scan outputs are left out, because scan stitching rewires them after
# placement.
if {$reference_only} {
  remove_ports scan_out
  write_reference -findings $out_dir/reference.findings $out_dir/reference.v
  exit 0
}

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Where a select is still unknown after reset but both arms agree, the RTL gives
# a known value. Without this the netlist loses it, and a four-state simulation
# showed pix_ready unknown after reset.
set_design_rules -needed_arms

# Constraints
read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# The port delays count from the mean clock arrival at the registers, which
# the constraints can only measure once the tree is built. A zero latency makes
# synthesis count them the same way, instead of charging the ports with an
# estimated tree.
set_clock_latency 0 [all_clocks]

# Clock gates stay, even those that are always open.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
synthesize -effort high -stages $out_dir/stages

# Netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# Figures
set cells 0
set buffers 0
set flops 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  }
  if {[string match DFF* $name]} {
    incr flops
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}

# The estimate of the layout, by which the netlist was built, lists its
# latest paths with their slack.
set estimated_slack 1e30
set estimate [open $out_dir/estimate.txt]
foreach line [split [read $estimate] \n] {
  if {[regexp {^Path from .* slack (\S+)$} $line -> slack]} {
    set estimated_slack [expr {min($estimated_slack, $slack)}]
  }
}
close $estimate

set figures [open $out_dir/figures.txt w]
puts $figures "cells $cells"
puts $figures "cells_without_buffers [expr {$cells - $buffers}]"
puts $figures "flops $flops"
puts $figures "area_um2 [format %.1f $area]"
puts $figures "slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]"
puts $figures "estimated_slack_ps [format %.1f $estimated_slack]"
puts $figures "ideal_slack_ps [format %.1f [worst_slack -max]]"
close $figures
