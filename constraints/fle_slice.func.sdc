# fle_slice functional mode

# Core clock, 1.35 GHz at the slow corner
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan enable and test mode off. Layout sets free_test_ports to leave
# both free, so that repair also sees the shift paths.
if {![info exists ::free_test_ports] || !$::free_test_ports} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source constraints/fle_derate.sdc
source constraints/fle_slice.ports.sdc
