source [file dirname [info script]]/setup.tcl

file mkdir $build/final
read_stage eco
set block [ord::get_db_block]
setup_wires

# fill and supplies
# the route stage already fills ahead of the router, so this fills only what a later
# edit of the routed database left open
filler_placement $plain_fill_cells
global_connect
check_placement

# fill counts
set decaps 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *decap* [$master getName]]} {
    incr decaps
  } elseif {[$master isFiller]} {
    incr fillers
  }
}

# every supply pin on a net
set unconnected {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$pin getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  error "supply pins without a net: [lrange $unconnected 0 9]"
}

write_stage final
write_verilog [stage_file final v]

# parasitics for the timing views
extract_parasitics -ext_model_file $rc_rules
write_spef [stage_file final spef]

set report [open $build/final/final.rpt w]
lassign [cell_totals $block] count area
puts $report "cells $count"
puts $report "cell_area_um2 [format %.1f $area]"
puts $report "fillers $fillers"
puts $report "decaps $decaps"
close $report
