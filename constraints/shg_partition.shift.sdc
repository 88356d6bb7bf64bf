create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# the tester holds scan shift enable and test mode high for the whole shift, which also opens every clock gate
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] shg_partition.ports.sdc]

