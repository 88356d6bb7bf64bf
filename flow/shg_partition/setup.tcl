source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/channels.tcl
source [file dirname [info script]]/../lib/clock_tree.tcl

set design shg_partition
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set site_name CoreSite
set track_pitch 0.48
set row_track_pitch 0.42
set rail_width 0.44
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# pitch of the top metal supply straps, the same at the top level
set strap_pitch 76.80

set build $::env(PARTITION_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rc_rules $platform/rcx_patterns.rules

# corner of this session
if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) slow
}
set corner $::env(CORNER)
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# fill ahead of detailed routing, decaps first, since the widest cell of the list is
# placed first and fill_8 and fill_4 would take their place
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# plain fill after detailed routing, because a decap beside a finished via pad can
# break the kit's Metal1 spacing (M1.b)
set plain_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc read_libraries {corner} {
  global kit bank_master cell_corners sram_corners dont_use
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  read_liberty $kit/sg13g2_sram/lib/${bank_master}_[dict get $sram_corners $corner].lib
  set_dont_use $dont_use
}

proc read_corners {corners} {
  global kit bank_master cell_corners sram_corners dont_use
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${bank_master}_[dict get $sram_corners $corner].lib
  }
  set_dont_use $dont_use
}

# the platform's LEFs, which sign-off reads too, because the kit's own technology LEF
# names its top via rules differently and a DEF written with it cannot be read there
proc read_physical {} {
  global platform bank_master
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/$bank_master.lef
}

# the final stage is named after the design, as the hand-off expects
proc stage_file {stage extension} {
  global build design
  if {$stage eq "final"} {
    return $build/final/$design.$extension
  }
  return $build/$stage/$stage.$extension
}

proc read_stage {stage} {
  global corner
  read_db [stage_file $stage odb]
  read_libraries $corner
}

proc write_stage {stage} {
  global build
  file mkdir $build/$stage
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

# The port budgets count from a register that the constraints pick by its clock
# arrival when they are read, so they are read again over each stage's wires. Read
# before any parasitics, they picked a register 0.54 ns off the mean. A load that
# the constraints set is timed wrongly until the parasitics are read again, so the
# given command annotates them once more.
proc read_constraints {annotate} {
  read_sdc $::env(PARTITION_SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
  uplevel 1 $annotate
}

proc setup_wires {} {
  global platform signal_layers clock_layers
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
