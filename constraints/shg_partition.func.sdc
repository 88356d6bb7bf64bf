create_clock -name clk_core -period 8.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# scan shift enable and test mode are low outside test, so shift paths and test bypasses are not timed in this mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] shg_partition.ports.sdc]

