# Partition power grid: M1 and M2 rails, M5 straps as the block's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name block -voltage_domains CORE -pins M5
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width $power_strap_width -spacing 0.072 -pitch 5.4 -offset $power_strap_offset
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5} {*}$power_via_options

# The macros' supply pins run east-west on M4, under the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5} {*}$power_via_options

pdngen
