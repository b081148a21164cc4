# fle_slice scan shift mode

# Shift clock on the core clock pin, 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan enable and test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/fle_derate.sdc
source constraints/fle_slice.ports.sdc
