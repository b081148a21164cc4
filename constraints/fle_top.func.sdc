# fle_top functional mode

# Core clock, 1.35 GHz at the slow corner
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Configuration stream clock, 500 MHz
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Hold scan enable and test mode off. Layout sets free_test_ports to leave
# both free, so that repair also sees the shift paths.
if {![info exists ::free_test_ports] || !$::free_test_ports} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source constraints/fle_derate.sdc
source constraints/fle_top.ports.sdc
source constraints/fle_top.crossings.sdc

# Hold the scan inputs and cut the scan outputs. With scan_en at 0 they time
# nothing, but the slices' timing views cannot see that case analysis behind
# their own scan pins. Shift mode times the chains at 10 ns.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
