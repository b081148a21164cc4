# fle_top port budgets

# Drive every input, the clocks included
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Key lanes, 300 ps in and out
set key_inputs [get_ports {key_valid[*] key_flow[*] key_tag[*]}]
set_input_delay {*}$core_outside -max 300 $key_inputs
set_input_delay {*}$core_outside -min 0 $key_inputs
set_output_delay {*}$core_outside -max 300 [get_ports {key_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {key_ready[*]}]

# Results toward the record-fetch stage, 330 ps
set result_outputs [get_ports {res_valid[*] res_hit[*] res_flow_id[*] res_tag[*]}]
set_output_delay {*}$core_outside -max 330 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Configuration stream, 0.8 ns in and out
set stream_inputs [get_ports {cfg_in_tdata[*] cfg_in_tvalid cfg_in_tlast cfg_out_tready}]
set stream_outputs [get_ports {cfg_in_tready cfg_out_tdata[*] cfg_out_tvalid cfg_out_tlast}]
set_input_delay {*}$cfg_outside -max 800 $stream_inputs
set_input_delay {*}$cfg_outside -min 0 $stream_inputs
set_output_delay {*}$cfg_outside -max 800 $stream_outputs
set_output_delay {*}$cfg_outside -min 0 $stream_outputs

# Test ports
# Chain 35 holds the configuration registers and the others the core's.
# Chains 0 to 31 run straight through the slices, whose own scan budget is
# 300 ps, so the top keeps 200 ps and leaves 100 ps for its wires.
set scan_budget 200
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_chain_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_in[35]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_out[35]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[35]}]

# Scan enable and test mode change only between shift and capture, many
# cycles apart, so they get no outside delay. Both are held by case analysis
# in the sign-off modes and are timed only in layout.
set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]
