source [file dirname [info script]]/setup.tcl

set utilization 0.62
set channel_height 82.0
set pin_edge_halo 2.0
set side_halo 2.0
set pin_layer Metal4
set pin_pitch 4.80

# the width is rounded up until the gap to the next copy at the top is 5 to 25 um,
# so that the copies' origins stand a whole number of strap pitches apart
set copy_gap_min 5.0
set copy_gap_max 25.0

read_physical
read_libraries $corner
read_verilog $::env(PARTITION_NETLIST)
link_design $design

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}

set banks [bank_instances $block $bank_master]
if {[llength $banks] != 4} {
  error "expected four $bank_master instances, found [llength $banks]"
}

# cell area with every flop at its scan twin's size
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# column geometry, bank 3 at the bottom
# each channel's rows start and end one pin-edge halo from the macros, or the well
# halo below, and the two back-to-back banks in the middle abut
set dbu [$block getDbUnitsPerMicron]
set row_height [ord::dbu_to_microns [$site getHeight]]
set master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set channel_rows [expr {int(floor(($channel_height - 2 * $pin_edge_halo) / $row_height))}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# wells at the pin edges
# the kit wants 1.8 um of PWell between NWells of different nets, and a bank's NWell
# reaches 0.225 um past its pin edge and a row's 0.39 um past the row, so a channel
# row that turns its NWell towards a bank stands the wider halo from it
set well_halo 2.5

# rows alternate from the core's bottom row, which has its NWell in the upper half
proc edge_halo {row_y facing} {
  global row_height pin_edge_halo well_halo
  set flipped [expr {round($row_y / $row_height - 1) % 2}]
  set nwell [expr {$flipped ? "below" : "above"}]
  return [expr {$nwell eq $facing ? $well_halo : $pin_edge_halo}]
}

set channel_b_bottom [snap_up [expr {$bank_height + $pin_edge_halo}] $row_height]
set bank_y(3) [expr {$channel_b_bottom - [edge_halo $channel_b_bottom below] - $bank_height}]
if {$bank_y(3) < 0} {
  error "bank 3 would start below the die"
}
set channel_b_top [expr {$channel_b_bottom + $channel_rows * $row_height}]
set bank_y(2) [expr {$channel_b_top + [edge_halo [expr {$channel_b_top - $row_height}] above]}]
set bank_y(1) [expr {$bank_y(2) + $bank_height}]
set bank_top [expr {$bank_y(1) + $bank_height}]
set channel_a_bottom [snap_up [expr {$bank_top + $pin_edge_halo}] $row_height]
if {$channel_a_bottom - $bank_top < [edge_halo $channel_a_bottom below] - 1e-6} {
  set channel_a_bottom [expr {$channel_a_bottom + $row_height}]
}
set channel_a_top [expr {$channel_a_bottom + $channel_rows * $row_height}]
set bank_y(0) [expr {$channel_a_top + [edge_halo [expr {$channel_a_top - $row_height}] above]}]

# rows lie on the row grid from the die's corner, so the core starts one row up
# and one site in, which keeps every rail off the die's edge
set column_top [expr {$bank_y(0) + $bank_height}]
set core_bottom $row_height
set core_top [expr {floor($column_top / $row_height + 1e-6) * $row_height}]
set core_height [expr {$core_top - $core_bottom}]
set core_side $track_pitch
set height [snap_up [expr {max($column_top, $core_top + $rail_width / 2)}] $row_track_pitch]

# width from the row area at the target utilization
set logic_left [snap_up [expr {$bank_width + $side_halo}] $track_pitch]
set row_area_needed [expr {$cell_area / $utilization}]
set channel_row_area [expr {2 * $channel_rows * $row_height * ($logic_left - $core_side)}]
set width [expr {$logic_left + $core_side + ($row_area_needed - $channel_row_area) / $core_height}]
set width_needed $width

# round the width up until the top straps of mirrored copies meet
set step [expr {2 * $track_pitch}]
set width [snap_up $width $step]
while {1} {
  set remainder [expr {$width - floor($width / $strap_pitch + 1e-9) * $strap_pitch}]
  set gap [expr {$strap_pitch - $remainder}]
  if {$gap >= $copy_gap_min - 1e-6 && $gap <= $copy_gap_max + 1e-6} {
    break
  }
  set width [expr {$width + $step}]
}
set strap_offset [expr {$remainder / 2}]
set width [format %.3f $width]
set height [format %.3f $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $core_side $core_bottom [expr {$width - $core_side}] $core_top] -site [$site getName]
source [file dirname [info script]]/../lib/tracks.tcl

# bank column
# banks 0 and 2 face down and banks 1 and 3 face up, so each channel has the pins of
# two banks, and banks 0 and 3 reach past the core into the die's margin
set orientation {0 R0 1 MX 2 R0 3 MX}
foreach inst $banks index {0 1 2 3} {
  $inst setOrient [dict get $orientation $index]
  $inst setLocation 0 [expr {round($bank_y($index) * $dbu)}]
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $side_halo -halo_width_y [expr {$pin_edge_halo - 0.1}]

# ports on the south edge of the logic region
set port_order {
  inc_valid inc_lane0 inc_lane1 room drain_req drain_ack dump_req dump_done init_done
  clk_core rst_core_n rec_valid rec_credit rec_data scan_en test_mode scan_in scan_out
}
set ports {}
foreach name $port_order {
  foreach port [lsort -dictionary [lmap object [get_ports -quiet $name*] {get_full_name $object}]] {
    if {[regsub {\[.*} $port ""] eq $name && $port ni $ports} {
      lappend ports $port
    }
  }
}
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  if {$port ni $ports} {
    lappend ports $port
  }
}
set pin_span [expr {([llength $ports] - 1) * $pin_pitch}]
set pin_x [snap_up [expr {$logic_left + ($width - $logic_left - $pin_span) / 2}] $track_pitch]
set first_pin_x $pin_x
foreach port $ports {
  place_pin -pin_name $port -layer $pin_layer -location [list $pin_x 0.5] -pin_size {0.20 1.00}
  set pin_x [expr {$pin_x + $pin_pitch}]
}

# scan flops
# the kit's scan replacement fails once the grid is built, so the twins go in here
set swapped [scan_swap $block scan_en]

# channel regions
# each channel holds the read-modify-write datapath of the two banks that face it and
# nothing else, so that no cell between the channels needs a wire round the column
set channel_boxes {}
foreach bit {1 2} bottom [list $channel_a_bottom $channel_b_bottom] {
  lappend channel_boxes $bit [list [expr {round($core_side * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($logic_left * $dbu)}] [expr {round(($bottom + $channel_rows * $row_height) * $dbu)}]]
}
set channel_members [channel_regions $block $bank_master $channel_boxes]

write_stage floorplan

set report [open $build/floorplan/floorplan.rpt w]
puts $report "width_needed_um [format %.3f $width_needed]"
puts $report "die_width_um [format %.3f $width]"
puts $report "die_height_um [format %.3f $height]"
puts $report "strap_pitch_um [format %.3f $strap_pitch]"
puts $report "strap_offset_um [format %.3f $strap_offset]"
puts $report "copy_gap_um [format %.3f $gap]"
puts $report "logic_left_um [format %.3f $logic_left]"
puts $report "channel_rows $channel_rows"
puts $report "channel_a_um [format %.3f [expr {$bank_y(0) - $bank_y(1) - $bank_height}]]"
puts $report "channel_b_um [format %.3f [expr {$bank_y(2) - $bank_y(3) - $bank_height}]]"
foreach inst $banks {
  set box [$inst getBBox]
  puts $report "bank [$inst getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}
puts $report "cell_area_scan_um2 [format %.1f $cell_area]"
puts $report "row_area_um2 [format %.1f [row_area $block]]"
puts $report "utilization_pct [format %.2f [expr {100.0 * $cell_area / [row_area $block]}]]"
puts $report "scan_swapped $swapped"
puts $report "channel_a_cells [dict get $channel_members 1]"
puts $report "channel_b_cells [dict get $channel_members 2]"
puts $report "pins [llength $ports] on $pin_layer at the south edge, x [format %.2f $first_pin_x] to [format %.2f [expr {$first_pin_x + $pin_span}]] every $pin_pitch um"
puts $report "pin_order $ports"
close $report
