source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/eco.tcl
source $flow_lib/parasitics.tcl

# the changed nets read longer once routed in detail than on their global routes,
# so hold is repaired to 0.02 ns
set setup_margin 0.0
set eco_hold_margin 0.02
# sign-off's slow corner takes the extracted capacitance times 1.12, so the limits
# keep a fifth in hand
set repair_margin 20

load_stage $::env(STAGE_IN) 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(STAGE_OUT)
file mkdir $out

# items on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/shg_top.spef
set spefs {}
foreach corner {slow fast} {
  dict set spefs $corner [write_corner_spefs $out/shg_top.spef $out/shg_top $corner]
  read_spef -corner $corner [dict get $spefs $corner]
}
read_constraints {dict for {corner file} $spefs {read_spef -corner $corner $file}}
set before [eco_items]
append_violators $out/eco_violators.rpt before
set changes [dict create added {} resized {} moved {} removed {}]
set figures [dict create nets_rerouted 0 router_violations 0 antenna_violations 0 clock_leaves_sized 0 clock_leaves_delayed 0]

# Sign-off's extraction read a pin 3% slower than this stage's slow corner, so the
# transitions are repaired with their margin whenever a data pin lies within a tenth
# of its limit, violation or not.
set slew_near [data_slew_near $out/slew_margin.rpt 0.1]

if {[eco_item_count $before] == 0 && !$slew_near && $clock_balance_threshold <= 0} {
  write_stage $out
  set after $before
} else {
  remove_fillers
  set snapshot [cell_snapshot $block]
  set unwired [unwired_nets $block]
  global_route -start_incremental

  # The routed clock's latest leaves get larger drivers, and the leaves that it then
  # reaches at least the threshold before the latest leaf of their clock, at the slow
  # corner, are delayed by a buffer each, ahead of the repairs, which then see the
  # setup and hold that the new edges give.
  set early_leaves {}
  if {$clock_balance_threshold > 0} {
    dict set figures clock_leaves_sized [speed_late_clock_leaves $block $clock_balance_clocks slow $clock_balance_window $clock_balance_rounds \
      $clock_balance_slew]
    set report [open $out/clock_balance.rpt w]
    set early_leaves [early_clock_leaves $block $clock_balance_clocks slow $clock_balance_threshold $clock_balance_reserve $report]
    close $report
  }
  dict set figures clock_leaves_delayed [delay_clock_leaves $block $early_leaves clock_double_spacing]

  # repairs
  # pin swaps, clones and removed buffers would rewire cells that keep their place,
  # so the repairs only insert and resize
  if {[eco_item_count $before {slew capacitance fanout}] > 0 || $slew_near} {
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
  }
  if {[eco_item_count $before setup] > 0 || [llength $early_leaves]} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
  }
  # a driver sized up for its transition can speed a path into a hold miss, so hold
  # is repaired after any transition repair too
  if {[eco_item_count $before hold] > 0 || [eco_item_count $before {slew capacitance fanout}] > 0 || $slew_near || [llength $early_leaves]} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
  }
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
  detailed_route -output_drc $out/drc.rpt -verbose 1
  dict set figures antenna_violations [check_antennas -report_file $out/antenna.rpt]
  set file [open $out/drc.rpt]
  dict set figures router_violations [regexp -all {violation type} [read $file]]
  close $file

  # the database is written ahead of extraction, which drops the router's patches
  write_stage $out
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/shg_top.spef
  foreach corner {slow fast} {
    dict set spefs $corner [write_corner_spefs $out/shg_top.spef $out/shg_top $corner]
    read_spef -corner $corner [dict get $spefs $corner]
  }
  read_constraints {dict for {corner file} $spefs {read_spef -corner $corner $file}}
  set after [eco_items]
  append_violators $out/eco_violators.rpt after
}
write_eco_report $out $before $after $changes $figures
