# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# transition limits, derived in the specification (section Transition limits)
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.22 [all_clocks]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# increments and requests from the spine
set inputs [get_ports {inc_valid[*] inc_lane0[*] inc_lane1[*] drain_req dump_req rec_credit}]
set_input_delay {*}$core -max 6.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs

# records and status to the spine
set outputs [get_ports {room drain_ack dump_done rec_valid rec_data[*] init_done}]
set_output_delay {*}$core -max 5.5 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# reset, released by the top in step with clk_core
set_input_delay {*}$core -max 3.0 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

# scan chains, half the period each way, of which the top spends a quarter at its own pins and the rest on its wire from the west edge
set budget [expr {0.5 * [get_property [get_clocks clk_core] period]}]
set_input_delay {*}$core -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
