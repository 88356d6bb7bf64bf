# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# the sky130 reference sets its own buffer in driver_cell before this file is read
if {![info exists driver_cell]} {
    set driver_cell sg13g2_buf_4
}
set_driving_cell -lib_cell $driver_cell -pin X [all_inputs]
set_load 0.020 [all_outputs]

# transition limits, derived in the specification (section Transition limits)
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.22 [all_clocks]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set rdo [at_mean_arrival clk_rdo]

# event port, west edge
set inputs [get_ports {evt_valid evt_keep[*] evt_data[*]}]
set_input_delay {*}$core -max 5.2 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 5.2 [get_ports evt_ready]
set_output_delay {*}$core -min 0.0 [get_ports evt_ready]

# readout port, east edge
set_input_delay {*}$rdo -max 4.5 [get_ports rdo_ready]
set_input_delay {*}$rdo -min 0.0 [get_ports rdo_ready]
set outputs [get_ports {rdo_valid rdo_data[*]}]
set_output_delay {*}$rdo -max 4.5 $outputs
set_output_delay {*}$rdo -min 0.0 $outputs

# scan chains, a quarter of the period each way
# chains 0 to 26 shift on clk_core and chain 27 on clk_rdo
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set budget [expr {0.25 * [get_property [get_clocks clk_core] period]}]
set_input_delay {*}$core -max $budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set budget [expr {0.25 * [get_property [get_clocks clk_rdo] period]}]
set_input_delay {*}$rdo -max $budget [get_ports {scan_in[27]}]
set_input_delay {*}$rdo -min 0.0 [get_ports {scan_in[27]}]
set_output_delay {*}$rdo -max $budget [get_ports {scan_out[27]}]
set_output_delay {*}$rdo -min 0.0 [get_ports {scan_out[27]}]

# resets
# both resets assert asynchronously and release through a two-flop synchronizer, so the raw pins keep only a bound of one core period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_rdo_n}]
# removal is not checked on the raw pins because the synchronizer absorbs a release near the clock edge
set_false_path -hold -from [get_ports {rst_core_n rst_rdo_n}]

# crossing between clk_core and clk_rdo
# the clocks are asynchronous and meet only at synchronizers and Gray-coded pointers, so each direction keeps a bound of one core period
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rdo]
# the same bound holds for the read pointer and the stop flag coming back
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_rdo] -to [get_clocks clk_core]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rdo]
# nor in the other direction
set_false_path -hold -from [get_clocks clk_rdo] -to [get_clocks clk_core]
