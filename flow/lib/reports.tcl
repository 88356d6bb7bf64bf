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

# clock network: buffers by cell, gates, sinks, and per corner the arrival at the
# register clock pins (midway between early and late, derates included)
proc clock_network_cells {block} {
  set buffers {}
  set gates 0
  set sinks 0
  set seen {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend nets [$port getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        dict incr buffers $master
      } elseif {[regexp {lgcp} $master]} {
        incr gates
      } else {
        incr sinks
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [list $buffers $gates $sinks]
}

proc report_clock_tree {file} {
  set block [ord::get_db_block]
  lassign [clock_network_cells $block] buffers gates sinks
  set report [open $file w]
  set total 0
  foreach master [lsort [dict keys $buffers]] {
    puts $report "buffers $master [dict get $buffers $master]"
    incr total [dict get $buffers $master]
  }
  puts $report "buffers_total $total"
  puts $report "clock_gates $gates"
  puts $report "sinks $sinks"
  foreach corner [sta::corners] {
    set name [$corner name]
    foreach clock [all_clocks] {
      set count 0
      set sum 0.0
      set low 1e9
      set high -1e9
      foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        sta::with_output_to_variable text {
          report_arrival -scene $name -digits 4 $pin
        }
        if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          continue
        }
        set middle [expr {($late + $early) / 2.0}]
        set sum [expr {$sum + $middle}]
        set low [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
        incr count
      }
      if {$count} {
        puts $report [format "arrival %s %s mean %.3f min %.3f max %.3f spread %.3f registers %d" \
          [get_name $clock] $name [expr {$sum / $count}] $low $high [expr {$high - $low}] $count]
      }
    }
  }
  close $report
}
