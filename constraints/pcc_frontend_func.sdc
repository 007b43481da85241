# pcc_frontend in functional mode
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] pcc_partition_budget.sdc]

# clk
create_clock -name clk -period 870 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The table banks have only a typical view, so they get twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable held low, as in every functional use
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Pixel input, lane outputs, load port and reset
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n pix_valid pix_data* ld_valid ld_op* ld_sel* ld_addr* ld_slice* ld_data*}]
set data_outputs [get_ports {pix_ready lane*_valid lane*_data* ld_rvalid ld_rdata*}]
set_input_delay {*}$outside -max $budget_input $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget_output $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan ports
# The chains are idle in this mode, but their ends are still timed through the
# top, whose ports take 40% of the period outside. The partition keeps a fixed
# 283 ps (32.5% of 870 ps) between its pin and the first or last flop of a
# chain, and the top's wire to its south edge gets the other 27.5%. A scan
# input's minimum delay is 0, so the hold cells that it needs at FF set its
# delay at SS whatever the period. At 30% of 870 ps, as at 943 ps, two chains
# would miss setup.
set scan_inside 283
set scan_outside [expr {870 - $scan_inside}]
set_input_delay {*}$outside -max $scan_outside [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
