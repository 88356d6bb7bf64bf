source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/top_scan.tcl
load_stage $::env(STAGE_IN) 0
set block [ord::get_db_block]
set out $::env(STAGE_OUT)
file mkdir $out

# the kit has no tap cells, so placement starts on the rows cut at the floorplan

# first placement, for the chain order
global_placement -density $place_density

# scan chains by location, one clock domain each
proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}
set report [open $out/scan_chains.rpt w]
top_scan_stitch $block [scan_flops_of clk_core] $core_chains $scan_band $report
top_scan_stitch $block [scan_flops_of clk_rdo] $rdo_chains $scan_band $report
close $report

# a tie cell beside each of its loads, since sign-off times the transitions of
# constant nets, which the flow's timer leaves out
repair_tie_fanout -separation 1.0

# placement with the chains
global_placement -timing_driven -incremental -density $place_density

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 50 -format summary > $out/setup_summary.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $out/hold_paths.rpt
report_stage place $out/place.rpt

write_stage $out
