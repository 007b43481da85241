# pcc_lane in scan shift mode
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The coefficient macros have only a typical view, so they get twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Scan enable held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port
# The top's ports take 40% of the shift period outside the engine. We give the
# top's wiring another 10%, so each partition port counts as half the period.
set outside [at_mean_arrival clk]
set port_share [expr {0.5 * 10000}]
set_input_delay {*}$outside -max $port_share [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
