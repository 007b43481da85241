# Top power grid: an M8 and M9 mesh over everything, M5 straps down to the
# top's own rails, and via stacks onto the partitions' M5 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stacks from M5 to M8 are cut to four rows at a pitch of 80 nm. Sized
# to the 1.6 um strap, their M6 pads broke the deck's 640 nm limit on M6
# width and its 45 nm spacing of V6 cuts (run 7).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions bring their supply on M5 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.08 -max_rows 4

pdngen
