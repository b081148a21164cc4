# fle_slice port budgets

# Drive every input, the clock included, as the top's port buffers do. The
# timing views are written with port_drivers at 0, because the timing model
# would otherwise count the driver into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Port budgets (ps) from the mean clock arrival
# Every path between top and slice is registered on both sides or ends at a
# top port. The key lanes get the top's 300 ps plus 30 ps for its port buffer
# and about 9 um of wire across its south strip. The top registers the results
# just above the slice, so the slice must deliver them early and leave the top
# only its short wire and setup. For the update, seed and reset paths, 450 ps
# go to the top's register and its wire from the update engine to the farthest
# slice, which leaves the slice 268.7 ps (740.7 - 22 - 450) to its first or
# from its last register.
set key_budget 330
set result_budget 450
set agent_budget 450
set scan_budget 300

set key_inputs [get_ports {key_valid[*] key_flow[*] key_tag[*]}]
set agent_inputs [get_ports {core_srst_n seed_value[*] upd_valid upd_op[*] upd_addr[*] upd_offset[*] upd_mask[*] upd_wdata[*]}]
set agent_outputs [get_ports {upd_ready upd_rsp_valid upd_rsp_counter[*] upd_rsp_ptr[*] upd_rsp_fail[*]}]
set result_outputs [get_ports {res_valid[*] res_hit[*] res_flow_id[*] res_tag[*]}]

# Key lanes
set_input_delay {*}$outside -max $key_budget $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs
set_output_delay {*}$outside -max $key_budget [get_ports {key_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {key_ready[*]}]

# Results
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Table agent, seeds and reset
set_input_delay {*}$outside -max $agent_budget $agent_inputs
set_input_delay {*}$outside -min 0 $agent_inputs
set_output_delay {*}$outside -max $agent_budget $agent_outputs
set_output_delay {*}$outside -min 0 $agent_outputs

# Test ports
# Scan enable and test mode change only between shift and capture, many
# cycles apart, so they get no outside delay. Both are held by case analysis
# in the sign-off modes and are timed only in layout.
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
