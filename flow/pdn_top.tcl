# Top power grid: an M8 and M9 mesh over everything, M5 straps down to the
# top's own rails, and via stacks onto the partitions' M5 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core_box [ord::get_db_core]
set core_x [expr {[$core_box xMin] / 1000.0}]
set core_y [expr {[$core_box yMin] / 1000.0}]

# M9 runs north-south under the SoC's bumps, VDD and VSS each on a 50 um
# grid with VSS 25 um east of VDD. Seven straps of each net in every 50 um
# put one under each of its bumps, and the two nets alternate half a pitch
# apart.
set bump_pitch 50.0
set vdd_bump_x 8.74
set vss_bump_x [expr {$vdd_bump_x + $bump_pitch / 2}]
set m9_width 2.0
set m9_pitch [format %.3f [expr {$bump_pitch / 7}]]
proc first_strap {x low pitch} {
  return [expr {$x - floor(($x - $low) / $pitch) * $pitch}]
}
# Each pair starts with its VSS strap
set m9_spacing [expr {floor(($m9_pitch / 2 - $m9_width) * 1000) / 1000.0}]
set m9_first [first_strap $vss_bump_x [expr {$core_x + $m9_width / 2}] $m9_pitch]

# M8 runs east-west. The drop analysis draws a partition's current at the
# middle of each of its M5 straps, so a VDD and a VSS strap straddle the
# front end's middle row, where most of the current enters. At this pitch
# no lane's middle row is more than 2.5 um from a strap of either net.
set m8_width 1.2
set m8_spacing 1.0
set m8_pitch [expr {2 * ($m8_width + $m8_spacing)}]
set frontend_box [[find_macros_of pcc_frontend] getBBox]
set frontend_middle [expr {([$frontend_box yMin] + [$frontend_box yMax]) / 2000.0}]
set m8_vdd [expr {$frontend_middle - ($m8_width + $m8_spacing) / 2}]
set m8_first [first_strap $m8_vdd [expr {$core_y + $m8_width / 2}] $m8_pitch]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$m8_first - $core_y}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset [expr {$m9_first - $core_x}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stacks from M5 to M8 take seven rows of cuts at a pitch of 80 nm.
# Their M6 pads then span 0.53 um across the layer, under the deck's 640 nm
# limit on M6 width, and the 80 nm pitch keeps the 45 nm spacing of V6 cuts
# (run 7). At most two columns: three made M7 pads 192 nm wide, an even
# multiple of the minimum M7 width, which the deck forbids (run 10).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows 7 -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions bring their supply on M5 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.08 -max_rows 7 -max_columns 2

pdngen

# Every bump must land on an M9 strap of its net
proc strap_under {net_name x} {
  set x [ord::microns_to_dbu $x]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] <= $x && $x <= [$box xMax]} {
        return 1
      }
    }
  }
  return 0
}
set die_box [[ord::get_db_block] getDieArea]
foreach {net_name bump_x} [list VDD $vdd_bump_x VSS $vss_bump_x] {
  for {set x $bump_x} {$x < [$die_box xMax] / 1000.0} {set x [expr {$x + $bump_pitch}]} {
    if {![strap_under $net_name $x]} {
      error "no M9 strap of $net_name under the bumps at x = $x um"
    }
  }
}
