source [file join [file dirname [info script]] settings.tcl]
set flow_lib [file join [file dirname [info script]] .. lib]
source $flow_lib/scan.tcl
source $flow_lib/reports.tcl
source $flow_lib/clock_tree.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(TOP_THREADS)

set partition_master shg_partition
set table_master RM_IHPSG13_1P_256x16_c2_bm_bist
set queue_master RM_IHPSG13_2P_256x32_c2_bm_bist

# corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master [list $table_master $queue_master] {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
read_liberty -corner slow $::env(TOP_PARTITION_LIB_SLOW)
read_liberty -corner fast $::env(TOP_PARTITION_LIB_FAST)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

proc load_stage {database clock_tree_built} {
  read_db $database
  set ::clock_tree_built $clock_tree_built
  read_sdc $::env(TOP_SDC)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The port budgets count from a register that the constraints pick by its clock
# arrival when they are read, so they are read again over each stage's wires. A
# load that the constraints set is timed wrongly until the parasitics are read
# again, so the given command annotates them once more.
proc read_constraints {annotate} {
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  uplevel 1 $annotate
}

proc write_stage {folder} {
  file mkdir $folder
  write_db $folder/shg_top.odb
  write_def $folder/shg_top.def
  write_verilog $folder/shg_top.v
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc instances_of {master} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# the partition's VDD straps repeat at one pitch with the VSS straps half a pitch
# after them, which lets one pattern of top straps serve every copy
proc partition_straps {master} {
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set centres {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend centres [expr {[microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
          set width [microns [$box getDX]]
        }
      }
    }
    set straps($type) [lsort -real $centres]
  }
  set offset [lindex $straps(POWER) 0]
  set pitch [expr {[lindex $straps(POWER) 1] - $offset}]
  foreach type {POWER GROUND} start [list $offset [expr {$offset + $pitch / 2}]] {
    foreach centre $straps($type) {
      set steps [expr {($centre - $start) / $pitch}]
      if {abs($steps - round($steps)) > 0.001} {
        error "partition $type strap at $centre um is off the pitch of $pitch um from $start um"
      }
    }
  }
  return [list $width $pitch $offset]
}
