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
# repair buffers on the long nets into the channels stay along the nets
set regroup_pull 60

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
set spefs {}
foreach corner {slow fast} {
  dict set spefs $corner [write_corner_spefs $out/eco.spef $out/eco $corner]
  read_spef -corner $corner [dict get $spefs $corner]
}
read_constraints {dict for {corner file} $spefs {read_spef -corner $corner $file}}
set before [eco_items]
append_violators $out/eco_violators.rpt before
set changes [dict create added {} resized {} moved {} removed {}]
set figures [dict create nets_rerouted 0 router_violations 0 antenna_violations 0]

# Sign-off's extraction read a pin 3% slower than this stage's slow corner, so the
# transitions are repaired with their margin whenever a data pin lies within a tenth
# of its limit, violation or not.
set slew_near [data_slew_near $out/slew_margin.rpt 0.1]

if {[eco_item_count $before] == 0 && !$slew_near} {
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
  if {[eco_item_count $before {slew capacitance fanout}] > 0 || $slew_near} {
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
  }
  if {[eco_item_count $before setup] > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
  }
  # a driver sized up for its transition can speed a path into a hold miss, so hold
  # is repaired after any transition repair too
  if {[eco_item_count $before hold] > 0 || [eco_item_count $before {slew capacitance fanout}] > 0 || $slew_near} {
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
  }
  channel_regroup $block $macro_groups $regroup_pull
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
    dict set spefs $corner [write_corner_spefs $out/eco.spef $out/eco $corner]
    read_spef -corner $corner [dict get $spefs $corner]
  }
  read_constraints {dict for {corner file} $spefs {read_spef -corner $corner $file}}
  set after [eco_items]
  append_violators $out/eco_violators.rpt after
}
write_eco_report $out $before $after $changes $figures
