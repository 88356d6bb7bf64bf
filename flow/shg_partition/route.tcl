source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/eco.tcl
source [file dirname [info script]]/../lib/parasitics.tcl

set setup_margin 0.05
set hold_margin 0.05
# the nets that the repair changes read longer once routed again, so the limits keep
# a fifth in hand
set repair_margin 20
# repair buffers on the long nets into the channels stay along the nets
set regroup_pull 60

file mkdir $build/route
read_corners {slow fast}
read_db $build/grt/grt.odb
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
setup_wires

# decaps and fill before routing
filler_placement $fill_cells
global_connect

detailed_route -output_drc $build/route/drc.rpt

# repair on extracted wires
# The global routes read shorter than the wires that the router drew, so the limits,
# setup and hold are repaired once more and the changed nets are routed again, on
# each corner's parasitics as sign-off scales them.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/route/route.spef
set spefs {}
foreach corner {slow fast} {
  dict set spefs $corner [write_corner_spefs $build/route/route.spef $build/route/route $corner]
  read_spef -corner $corner [dict get $spefs $corner]
}
read_constraints {dict for {corner file} $spefs {read_spef -corner $corner $file}}
set block [ord::get_db_block]
set macro_groups [channel_macro_groups $block $bank_master]
set snapshot [cell_snapshot $block]
remove_fillers
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
channel_regroup $block $macro_groups $regroup_pull
detailed_placement
set rerouted [remove_changed_wires $block $snapshot]
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/route/drc.rpt
check_antennas -report_file $build/route/antennas.rpt

# the database is written ahead of extraction, which drops the router's patches
write_stage route
extract_parasitics -ext_model_file $rc_rules
write_spef $build/route/route.spef
foreach corner {slow fast} {
  dict set spefs $corner [write_corner_spefs $build/route/route.spef $build/route/route $corner]
  read_spef -corner $corner [dict get $spefs $corner]
}
read_constraints {dict for {corner file} $spefs {read_spef -corner $corner $file}}
report_stage route $build/route/route.rpt
set file [open $build/route/drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set report [open $build/route/route.rpt a]
puts $report "rerouted_nets $rerouted"
puts $report "router_violations $violations"
close $report
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded -fields {slew cap fanout} > $build/route/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded > $build/route/hold_paths.rpt
