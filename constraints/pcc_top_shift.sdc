# pcc_top in scan shift mode
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
# Both clocks shift at 100 MHz and stay asynchronous, as no chain crosses.
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Scan enable held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {res_valid res_data*}]

# Every port
# Each port takes 40% of the period outside the engine. The APB ports and
# chain 15, which runs through the APB registers, count against pclk.
set port_share [expr {0.4 * 10000}]
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs [get_ports [concat rst_n pix_valid pix_data* res_ready scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat pix_ready res_valid res_data* [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[15]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$core_outside -max $port_share $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_share $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$apb_outside -max $port_share $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $port_share $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings between clk and pclk
# The same crossings as in functional mode, bounded to one shift period.
set crossing_bound 10000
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
