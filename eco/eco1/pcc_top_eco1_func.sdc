# pcc_top after ECO 1 in functional mode
source [file join [file dirname [info script]] pcc_top_func.sdc]

# Core reset into the output register
# The floor's select sits behind the released head multiplexer, whose
# decode takes the synchronized core reset, so the reset now also runs
# through the select to the output register. In the cycle after the reset
# is released the output buffer is empty and the register does not load
# (an assertion in the output buffer checks it), so the register first
# samples that path one cycle later. On assertion the reset reaches the
# register's input through its last gate as well, and it is held for 64
# cycles.
set reset_release [get_cells {u_core_reset_sync.sync_stage2*}]
set output_register [get_pins {u_output.res_data*/D}]
set_multicycle_path 2 -setup -from $reset_release -to $output_register
set_multicycle_path 1 -hold -from $reset_release -to $output_register
