# placement of every cell, to find what a repair changed
proc cell_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $snapshot
}

# the wires of every net on a new, resized or moved cell go, so that the router
# takes the net anew from its guides
proc remove_changed_wires {block snapshot} {
  set nets {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] $x $y]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# hold at the fast corner, setup at the slow one, and the electrical limits, each as
# a count of violations, the worst slack and its unit
proc eco_items {} {
  set items {}
  foreach {kind delay corner} {hold min fast setup max slow} {
    set count 0
    foreach end [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      if {[get_property $end slack] < 0} {
        incr count
      }
    }
    dict set items $kind [list $count [worst_slack -$delay -corner $corner] ns]
  }
  dict set items slew [list [sta::max_slew_violation_count] [sta::max_slew_check_slack] ns]
  dict set items capacitance [list [sta::max_capacitance_violation_count] [sta::max_capacitance_check_slack] pf]
  dict set items fanout [list [sta::max_fanout_violation_count] [sta::max_fanout_check_slack] {}]
  return $items
}

proc eco_item_count {items {kinds {hold setup slew capacitance fanout}}} {
  set total 0
  foreach kind $kinds {
    incr total [lindex [dict get $items $kind] 0]
  }
  return $total
}

# whether a data pin, one whose limit lies above the clock trees', is within the
# given fraction of its transition limit, from the timer's report of the worst pins
proc data_slew_near {file fraction} {
  report_check_types -max_slew -max_count 5000 -digits 4 > $file
  set channel [open $file]
  set pins 0
  set near 0
  foreach line [split [read $channel] \n] {
    if {![regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> limit slew slack]} {
      continue
    }
    incr pins
    if {$limit > 0.5 && $slack < $fraction * $limit} {
      set near 1
    }
  }
  close $channel
  if {$pins == 0} {
    error "no pin read from $file"
  }
  return $near
}

proc append_violators {file when} {
  set report [open $file a]
  puts $report "violators $when"
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay min -corner fast -slack_max 0 -group_path_count 50 -format end >> $file
  report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 50 -format end >> $file
}

# cells added, resized, moved or removed since the snapshot, each with its master
# before and after
proc changed_cells {block snapshot} {
  set changes [dict create added {} resized {} moved {} removed {}]
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    lassign [$inst getLocation] x y
    if {![dict exists $snapshot $name]} {
      dict lappend changes added [list $name - $master]
      continue
    }
    lassign [dict get $snapshot $name] old_master old_x old_y
    if {$master ne $old_master} {
      dict lappend changes resized [list $name $old_master $master]
    } elseif {$x != $old_x || $y != $old_y} {
      dict lappend changes moved [list $name $master $master]
    }
  }
  dict for {name entry} $snapshot {
    if {![dict exists $present $name]} {
      dict lappend changes removed [list $name [lindex $entry 0] -]
    }
  }
  return $changes
}

# legalizing with every unchanged cell locked, so that only new, resized and moved
# cells find new sites
proc place_changed_cells {block snapshot} {
  set moving {}
  dict for {kind entries} [changed_cells $block $snapshot] {
    foreach entry $entries {
      dict set moving [lindex $entry 0] 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# signal nets with two or more pins and no detailed wire
proc unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

proc write_items {report when items} {
  puts $report "${when}_items [eco_item_count $items]"
  dict for {kind entry} $items {
    lassign $entry count worst unit
    puts $report "${when}_${kind}_violations $count"
    puts $report [format "%s_%s_worst_slack%s %.3f" $when $kind [expr {$unit eq "" ? "" : "_$unit"}] $worst]
  }
}

# figures of the round in eco.rpt, one name and value a line, and the changed cells
# in eco_cells.rpt
proc write_eco_report {folder before after changes figures} {
  set report [open $folder/eco.rpt w]
  puts $report "stage eco"
  write_items $report before $before
  dict for {kind entries} $changes {
    puts $report "cells_$kind [llength $entries]"
  }
  dict for {name value} $figures {
    puts $report "$name $value"
  }
  write_items $report after $after
  set changed 0
  dict for {kind entries} $changes {
    incr changed [llength $entries]
  }
  if {[eco_item_count $before] == 0 && $changed == 0} {
    puts $report "result nothing to fix, database written unchanged"
  } elseif {[eco_item_count $before] == 0} {
    puts $report "result no item to fix, $changed cells changed, [eco_item_count $after] items left"
  } else {
    puts $report "result repaired, $changed cells changed, [eco_item_count $after] items left"
  }
  close $report

  set report [open $folder/eco_cells.rpt w]
  dict for {kind entries} $changes {
    foreach entry $entries {
      puts $report "$kind [join $entry { }]"
    }
  }
  close $report
}
