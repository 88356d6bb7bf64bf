source [file dirname [info script]]/setup.tcl

set hold_margin 0.10
set repair_margin 10

file mkdir $build/grt
read_corners {slow fast}
read_db $build/cts/cts.odb
set block [ord::get_db_block]
set macro_groups [channel_macro_groups $block $bank_master]
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
setup_wires

# routing resources
# Metal2 carries the cells' pin access and Metal3 the rows' short wires, so both are
# held back more than the upper layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $build/grt/congestion.rpt
estimate_parasitics -global_routing
read_constraints {estimate_parasitics -global_routing}

# repair on the routes
# limits keep a margin here, because extraction after detailed routing reads
# somewhat more capacitance than the global routes
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
channel_regroup $block $macro_groups
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion.rpt

estimate_parasitics -global_routing
read_constraints {estimate_parasitics -global_routing}
write_stage grt
report_stage grt $build/grt/grt.rpt
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded -fields {slew cap fanout} > $build/grt/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded > $build/grt/hold_paths.rpt
