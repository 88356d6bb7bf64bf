source [file dirname [info script]]/setup.tcl

set top_strap_width 3.20
set metal5_strap_width 1.60
set metal5_strap_pitch 30.24

read_stage floorplan
set block [ord::get_db_block]

# supply connections
# the banks' own pins get rules of their own, since the cells' patterns miss them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top metal strap positions
# VDD at offset + k P from the west edge and VSS halfway between, so each net is
# symmetric about the middle, and the grid builder takes offsets from the core edge
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set strap_offset [expr {($width - floor($width / $strap_pitch + 1e-9) * $strap_pitch) / 2}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set half_pitch [expr {$strap_pitch / 2}]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# rails and top straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $strap_pitch \
  -offset [expr {$strap_offset - $core_left}] -spacing [expr {$half_pitch - $top_strap_width}] \
  -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# Metal5 straps and banks
# a second pass over the existing wires, because the grid builder takes Metal5 above
# the rails as their next layer and then fails to repair the channels
# the straps run the full width over each bank alone, along row middles clear of the
# rail via stacks, so that the channels keep their Metal5 for signals
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing -existing
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
foreach bank [bank_instances $block $bank_master] {
  set bottom [ord::dbu_to_microns [[$bank getBBox] yMin]]
  set height [ord::dbu_to_microns [[$bank getBBox] dy]]
  set pairs [expr {int(floor(($height - $metal5_strap_width) / $metal5_strap_pitch))}]
  set span [expr {($pairs - 0.5) * $metal5_strap_pitch}]
  set first [expr {round(($bottom + ($height - $span) / 2 - $core_bottom) / $row_height - 0.5) + 0.5}]
  add_pdn_stripe -grid straps -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset [expr {$first * $row_height}] -spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}] \
    -number_of_straps $pairs -starts_with POWER
}
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary
add_pdn_connect -grid banks -layers {Metal4 Metal5}
pdngen -dont_add_pins

file mkdir $build/pdn
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/pdn/$net.grid.rpt
}

write_stage pdn

set report [open $build/pdn/pdn.rpt w]
puts $report "strap_pitch_um [format %.3f $strap_pitch]"
puts $report "strap_offset_um [format %.3f $strap_offset]"
foreach net {VDD VSS} {
  set positions {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      lappend positions [format %.3f [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]]
    }
  }
  puts $report "top_straps_$net [lsort -real -unique $positions]"
}
close $report
