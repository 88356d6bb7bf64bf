set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
file mkdir $out

# views of this corner
# The kit's cell Liberty is read, as in the flow. Its pin capacitance ranges put the
# early and late clock branches further apart than the older copy that sign-off reads,
# so hold and setup slack here can be a few tens of ps below sign-off's on the same path.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $srams {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# the platform's LEFs, as both levels' flows read them
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $srams {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

# both levels in one netlist
# the hierarchy is kept because a partition's SPEF can be read into a copy only then
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier shg_top

# parasitics, the partition's once for each copy
read_spef $::env(FLAT_TOP_SPEF)
set copies {u_partition0 u_partition1 u_partition2 u_partition3}
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}

# constraints of the built tree
# The partitions' clock entry is disabled while the SDC is read and enabled again before
# any timing, because the SDC takes the mean clock arrival over every register that it
# reaches and the port budgets count from the mean at the top's registers alone.
set entries {}
foreach copy $copies {
  lappend entries {*}[get_pins -of_objects [get_nets $copy/clk_core]]
}
set_disable_timing $entries
set ::clock_tree_built 1
read_sdc constraints/shg_top.$mode.sdc
set_propagated_clock [all_clocks]
set top_mean [mean_clock_arrival clk_core]
unset_disable_timing $entries
set all_mean [mean_clock_arrival clk_core]

# nets with a load and no parasitics
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated {}
set report [open $out/annotation.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^Found .* partially} $line]} {
    break
  }
  if {[string match " *" $line]} {
    set pin [get_pins [string trim $line]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0 && [llength [get_pins -of_objects $net]] > 1} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
close $report

# paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/hold.rpt
report_checks -path_delay min_max -slack_max 0 -group_path_count 50 -digits 3 > $out/violations.rpt

proc worst_end {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "-"
  }
  return [get_full_name [$path pin]]
}

set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary [format "setup_wns_ns %.3f" [worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [worst_slack -min]]
puts $summary [format "hold_tns_ns %.3f" [total_negative_slack -min]]
puts $summary "setup_worst_end [worst_end max]"
puts $summary "hold_worst_end [worst_end min]"
puts $summary [format "core_mean_top_ns %.3f" $top_mean]
puts $summary [format "core_mean_all_ns %.3f" $all_mean]
puts $summary "unannotated_nets [llength $unannotated] [lrange $unannotated 0 4]"
close $summary
