proc row_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  return $area
}

proc cell_totals {block} {
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $count $area]
}

# figures of a stage, one name and value a line
proc report_stage {stage file} {
  set block [ord::get_db_block]
  lassign [cell_totals $block] count area
  set rows [row_area $block]
  set report [open $file w]
  puts $report "stage $stage"
  puts $report "cells $count"
  puts $report "cell_area_um2 [format %.1f $area]"
  puts $report "row_area_um2 [format %.1f $rows]"
  puts $report "utilization_pct [format %.2f [expr {100.0 * $area / $rows}]]"
  if {[llength [all_clocks]] > 0} {
    puts $report "setup_wns_ns [format %.3f [worst_slack -max]]"
    puts $report "setup_tns_ns [format %.3f [total_negative_slack -max]]"
    puts $report "hold_wns_ns [format %.3f [worst_slack -min]]"
    puts $report "hold_tns_ns [format %.3f [total_negative_slack -min]]"
    puts $report "slew_violations [sta::max_slew_violation_count]"
    puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
    puts $report "fanout_violations [sta::max_fanout_violation_count]"
  }
  close $report
}
