# fle_top clock crossings and asynchronous resets

# Bound every path between the core and configuration clocks to one core
# period, so that the gray-coded pointers of the command and response FIFOs
# settle within one cycle of the faster clock. Hold is not checked between
# these unrelated clocks.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Bound each asynchronous reset input to one period of its own clock and drop
# its hold check, because both pass reset synchronizers. The zero input delay
# only names the clock that the bound counts in.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
