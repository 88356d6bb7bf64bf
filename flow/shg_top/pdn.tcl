source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(STAGE_IN) 0

set block [ord::get_db_block]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set partition [[ord::get_db] findMaster $partition_master]
lassign [partition_straps $partition] strap_width strap_pitch strap_offset

# supplies of cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps across the die, on the partitions' own supply pins
# pdngen cuts every strap short of a block that has shapes on the strap's layer,
# which would leave the partitions' pins unconnected, so the straps are drawn
# here over the full core height and pdngen only ties the rest of the grid to them
set core [$block getCoreArea]
set west [[[lindex [instances_of $partition_master] 0] getBBox] xMin]
set pitch [ord::microns_to_dbu $strap_pitch]
set half_width [ord::microns_to_dbu [expr {$strap_width / 2}]]
foreach net_name {VDD VSS} shift [list 0 [expr {$pitch / 2}]] {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set first [expr {$west + [ord::microns_to_dbu $strap_offset] + $shift}]
  for {set x $first} {$x + $half_width <= [$core xMax]} {incr x $pitch} {
    set x1 [expr {$x - $half_width}]
    set x2 [expr {$x + $half_width}]
    odb::dbSBox_create $swire $topmetal1 $x1 [$core yMin] $x2 [$core yMax] STRIPE
    lappend strap_edges($net_name) "$x1 $x2"
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal1 $x1 [$core yMin] $x2 [$core yMax]
    $bpin setPlacementStatus FIRM
  }
}

# every partition supply pin must lie exactly under a strap of its own net
foreach inst [instances_of $partition_master] {
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$net isSpecial]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $topmetal1} {
          continue
        }
        if {$mirrored} {
          set x1 [expr {[$box xMax] - [$shape xMax]}]
        } else {
          set x1 [expr {[$box xMin] + [$shape xMin]}]
        }
        if {"$x1 [expr {$x1 + [$shape getDX]}]" ni $strap_edges([$net getName])} {
          error "[$inst getName] pin [[$iterm getMTerm] getName] at [microns $x1] um has no [$net getName] strap"
        }
      }
    }
  }
}

# cell rails, joined to TopMetal1 by stacked vias
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# Metal5 straps across the spine SRAMs, whose supply pins stand upright on Metal4
define_pdn_grid -name spine_sram -macro -cells [list $table_master $queue_master] -grid_over_boundary
add_pdn_stripe -grid spine_sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset $sram_strap_offset -starts_with POWER
add_pdn_connect -grid spine_sram -layers {Metal4 Metal5}
add_pdn_connect -grid spine_sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_stage $::env(STAGE_OUT)
