# Small top constraints

create_clock -name core_clk -period 500 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 150 [get_ports key_in]
set_input_delay {*}$core_outside -min 120 [get_ports key_in]
set_output_delay {*}$core_outside -max 100 [get_ports res_out]
set_output_delay {*}$core_outside -min 0 [get_ports res_out]
