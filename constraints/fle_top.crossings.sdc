# fle_top clock crossings and asynchronous resets

# The command and response FIFOs cross between the core and configuration
# clocks through gray-coded pointers. Bound every crossing path to one core
# period so that the pointer bits settle within one period of the faster clock,
# and drop its hold check, which has no meaning between unrelated clocks.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# The resets are asynchronous inputs and pass reset synchronizers. Bound each
# to one period of its own clock and drop the hold check. The zero input delay
# only names the clock that the bound counts in.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
