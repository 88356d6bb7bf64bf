source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(STAGE_IN) 1
set block [ord::get_db_block]
set out $::env(STAGE_OUT)
file mkdir $out

# fill and supplies
# the route stage fills ahead of the router, so this closes only the gaps that its
# last repair left, and global_connect ties the rails of every new filler
filler_placement $plain_fill_cells
global_connect
check_placement -verbose

# fill counts and placement
set decaps 0
set fillers 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *decap* [$master getName]]} {
    incr decaps
  } elseif {[$master isFiller]} {
    incr fillers
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  error "instances not placed: [lrange $unplaced 0 9]"
}

# every supply pin on a net of its kind
set unconnected {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected [$inst getName]/[[$pin getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  error "supply pins off their net: [lrange $unconnected 0 9]"
}

write_stage $out

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [cell_totals $block] count area
set report [open $out/final.rpt w]
puts $report "stage final"
puts $report [format "die_um %.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
puts $report [format "core_um %.3f %.3f %.3f %.3f" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
puts $report "cells $count"
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $area / [row_area $block]}]]
puts $report "fillers $fillers"
puts $report "decaps $decaps"
foreach inst [concat [instances_of $partition_master] [instances_of $table_master] [instances_of $queue_master]] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report
