source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/parasitics.tcl

set stage $::env(VIEW_STAGE)
read_stage $stage
setup_wires

# the port budgets count from the mean clock arrival once the tree is built
set built [expr {$stage ni {floorplan pdn place}}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $build/views/view.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}

switch $stage {
  final -
  route {
    read_spef [write_corner_spefs [stage_file $stage spef] $build/views/$design $corner]
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
