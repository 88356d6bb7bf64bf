# hand-off views of the routed top, for chip integration
#   VIEW_STEP=abstract  the LEF and the parasitics, one SPEF a corner
#   VIEW_STEP=timing    the Liberty view of CORNER, one corner in a session of its
#                       own, so that no corner's delays leak into another's view
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. views lef.tcl]
source [file join [file dirname [info script]] .. lib parasitics.tcl]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(TOP_THREADS)
set out $::env(STAGE_OUT)
set step $::env(VIEW_STEP)
set design shg_top

set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set corner [expr {$step eq "timing" ? $::env(CORNER) : "typ"}]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
}
read_liberty $::env(TOP_PARTITION_VIEWS)/shg_partition_$corner.lib

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
source $platform/setRC.tcl

switch $step {
  abstract {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    open_supply_pins $block $out/$design.lef TopMetal1 {VDD VSS}
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$design.spef
    write_corner_spefs $out/$design.spef $out/$design {slow typ fast}
    write_verilog $out/$design.v
  }
  timing {
    # port budgets count from the mean clock arrival of the built tree
    set ::clock_tree_built 1
    read_sdc $out/view.sdc
    set_propagated_clock [all_clocks]
    read_spef $out/${design}_$corner.spef
    report_checks -path_delay max -format end -group_path_count 1 > $out/timing_$corner.rpt
    report_checks -path_delay min -format end -group_path_count 1 >> $out/timing_$corner.rpt
    write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
  }
  default {
    error "unknown VIEW_STEP $step"
  }
}
