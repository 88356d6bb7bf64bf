source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/eco.tcl
source [file dirname [info script]]/../lib/parasitics.tcl

# the changed nets read longer once routed in detail than on their global routes,
# so hold is repaired to 0.02 ns
set setup_margin 0.0
set hold_margin 0.02
# sign-off's slow corner takes the extracted capacitance times 1.12, so the limits
# keep a fifth in hand, as in the route stage
set repair_margin 20

set out $build/eco
file mkdir $out
file delete $out/eco_violators.rpt $out/drc.rpt $out/antennas.rpt
read_corners {slow fast}
read_db [stage_file route odb]
set block [ord::get_db_block]
set macro_groups [channel_macro_groups $block $bank_master]
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
setup_wires

# items on the routed wires
extract_parasitics -ext_model_file $rc_rules
write_spef $out/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner [write_corner_spefs $out/eco.spef $out/eco $corner]
}
set before [eco_items]
append_violators $out/eco_violators.rpt before
set changes [dict create added {} resized {} moved {} removed {}]
set figures [dict create nets_rerouted 0 router_violations 0 antenna_violations 0]

if {[eco_item_count $before] == 0} {
  write_stage eco
  set after $before
} else {
  remove_fillers
  set snapshot [cell_snapshot $block]
  set unwired [unwired_nets $block]
  global_route -start_incremental

  # repairs
  # pin swaps, clones and removed buffers would rewire cells that keep their place,
  # so the repairs only insert and resize
  if {[eco_item_count $before {slew capacitance fanout}] > 0} {
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
  }
  if {[eco_item_count $before setup] > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
  }
  if {[eco_item_count $before hold] > 0} {
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
  }
  channel_regroup $block $macro_groups
  place_changed_cells $block $snapshot
  set changes [changed_cells $block $snapshot]

  # changed nets routed again
  remove_changed_wires $block $snapshot
  set rerouted 0
  foreach name [dict keys [unwired_nets $block]] {
    if {![dict exists $unwired $name]} {
      incr rerouted
    }
  }
  dict set figures nets_rerouted $rerouted
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/drc.rpt
  dict set figures antenna_violations [check_antennas -report_file $out/antennas.rpt]
  set file [open $out/drc.rpt]
  dict set figures router_violations [regexp -all {violation type} [read $file]]
  close $file

  # the database is written ahead of extraction, which drops the router's patches
  write_stage eco
  extract_parasitics -ext_model_file $rc_rules
  write_spef $out/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner [write_corner_spefs $out/eco.spef $out/eco $corner]
  }
  set after [eco_items]
  append_violators $out/eco_violators.rpt after
}
write_eco_report $out $before $after $changes $figures
