# fle_top scan shift mode

# Shift clock on both clock pins, 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Hold scan enable and test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/fle_derate.sdc
source constraints/fle_top.ports.sdc
source constraints/fle_top.crossings.sdc
