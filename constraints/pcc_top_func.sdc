# pcc_top in functional mode
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 870 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Scan enable held low, as in every functional use
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {res_valid res_data*}]

# Pixel stream
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 380 [get_ports {pix_valid pix_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {pix_valid pix_data*}]
set_output_delay {*}$core_outside -max 380 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_ready]

# Result stream
set_input_delay {*}$core_outside -max 470 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 470 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data*}]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# The chains are idle in this mode. Chain 15 runs through the APB registers,
# so its ends count against pclk and the others against clk, each at the 40%
# of the period that shift mode gives.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max [expr {0.4 * 870}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * 870}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and presetn are asynchronous and reach only the first stage of their
# own synchronizer. The delay is a reference for the bounds below, which
# replace the budget.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]

# Crossings between clk and pclk
# Every crossing is a synchronizer or a payload that a synchronized toggle
# qualifies. Its wire is bounded to one period of clk, the faster clock, and
# hold is left unchecked because the capturing side samples at no fixed phase.
set crossing_bound 870
set first_stages [get_cells -hierarchical *sync_stage1*]
set core_first_stages [get_cells -hierarchical {u_command?*sync_stage1* u_core_reset_sync?sync_stage1*}]
set apb_first_stages [get_cells -hierarchical {u_apb?*sync_stage1*}]

# Reset ports into the first stage of their own synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}] -to $first_stages
# A reset port may change at any time, so no hold check
set_false_path -hold -from [get_ports {rst_n presetn}] -to $first_stages

# APB reset and request toggle into the core synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to $core_first_stages
# The core samples them at no fixed phase, so no hold check
set_false_path -hold -from [get_clocks pclk] -to $core_first_stages

# Core reset, status and acknowledge toggle into the APB synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $apb_first_stages
# The APB side samples them at no fixed phase, so no hold check
set_false_path -hold -from [get_clocks clk] -to $apb_first_stages

# Command payload, held on the APB side while its request toggle crosses
set payload [get_cells {u_apb?request_op* u_apb?request_index* u_apb?request_high* u_apb?request_data*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $payload -to [get_clocks clk]
# The core takes the payload two synchronizer stages after it settled, so no hold check
set_false_path -hold -from $payload -to [get_clocks clk]

# Command response, held in the core while its acknowledge toggle crosses
set response [get_cells {u_command?response_error* u_command?response_data*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $response -to [get_clocks pclk]
# The APB side takes the response two synchronizer stages after it settled, so no hold check
set_false_path -hold -from $response -to [get_clocks pclk]
