source [file join [file dirname [info script]] setup.tcl]

# the platform's technology and cell LEFs, which sign-off reads too, because the kit's
# own technology LEF names its TopVia1 rule differently and a DEF written with it
# cannot be read there
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master [list $table_master $queue_master] {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_lef $::env(TOP_PARTITION_LEF)
read_verilog $::env(TOP_NETLIST)
link_design shg_top
set ::clock_tree_built 0
read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findMaster sg13g2_inv_1] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# partition abstract
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]

# partition supply straps on TopMetal1
lassign [partition_straps $partition] strap_width strap_pitch strap_offset
puts [format "partition %.3f x %.3f um, TopMetal1 straps %.3f um wide every %.3f um from %.3f um" \
  $partition_width $partition_height $strap_width $strap_pitch $strap_offset]

# channel and outline
# the NE copy is mirrored, so its straps land on the pattern of the NW copy only
# where the two origins differ by the partition width less twice the first strap's
# offset, modulo the pitch, which is a whole number of pitches when the straps are
# symmetric about the partition's centre
set shift [expr {fmod(2 * $strap_offset - $partition_width, $strap_pitch)}]
if {$shift < 0} {
  set shift [expr {$shift + $strap_pitch}]
}
set column_pitch [expr {$shift + ceil(($partition_width + $channel_min - $shift) / $strap_pitch - 1e-6) * $strap_pitch}]
set channel [expr {$column_pitch - $partition_width}]
if {$channel > $channel_max + 1e-6} {
  error [format "channel of %.3f um is over %.1f um: partition width %.3f um, straps at %.3f um and every %.3f um" \
    $channel $channel_max $partition_width $strap_offset $strap_pitch]
}
set margin_x [expr {$margin_sites * $site_width}]
set margin_y [expr {$margin_rows * $row_height}]
set die_width [expr {2 * $margin_x + $column_pitch + $partition_width}]

# spine height
# the rows hold the cells, with every flop at its scan twin's size, at the target
# utilization beside the spine SRAMs and their halos, but the spine never gets
# lower than the tallest SRAM over a band of whole rows under its pins
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
set macro_height 0.0
foreach inst [concat [instances_of $table_master] [instances_of $queue_master]] {
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set macro_area [expr {$macro_area + ($width + 2 * $macro_gap) * ($height + 2 * $macro_gap)}]
  set macro_height [expr {max($macro_height, $height)}]
}
set spine_width [expr {$die_width - 2 * $margin_x}]
set spine_for_cells [expr {($cell_area / $utilization + $macro_area) / $spine_width}]

# the band starts at the first whole row clear of the south partitions' halo, the
# SRAMs stand one pin-edge halo above the rows under their pins, and their tops
# face the north partitions' edge across a small gap only, since that edge carries
# no partition pin above them (checked below)
set spine_bottom [expr {$margin_y + $partition_height}]
set first_row [expr {$margin_y + ceil(($partition_height + $pin_edge_halo) / $row_height - 1e-6) * $row_height}]
set spine_least [expr {$first_row - $spine_bottom + $rows_under_macros * $row_height + $pin_edge_halo + $macro_height + $macro_top_gap}]
set spine_height [expr {max($spine_for_cells, $spine_least)}]

set core_rows [expr {int(ceil((2 * $partition_height + $spine_height) / $row_height - 1e-6))}]
set die_height [expr {2 * $margin_y + $core_rows * $row_height}]
puts [format "die %.2f x %.2f um, ratio %.3f, channel %.2f um" $die_width $die_height [expr {$die_width / $die_height}] $channel]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $flow_lib/tracks.tcl

# partitions in the four corners of the core
set west $margin_x
set east [expr {$margin_x + $column_pitch}]
set south $margin_y
set north [expr {$die_height - $margin_y - $partition_height}]
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  error "expected four instances of $partition_master, found [llength $partitions]"
}
foreach inst $partitions corner [list [list $west $north R0] [list $east $north MY] [list $west $south MX] [list $east $south R180]] {
  lassign $corner x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# spine between the two rows of partitions
set spine_top $north

# ring-pair tables at the west end, pins facing down into the spine rows
# the tables stand back from the west edge, so that the event pins can use the
# whole spine height, and east of the first VSS strap, so that the short rows
# beside them reach a strap of each net
set setback [expr {$strap_offset + $strap_pitch / 2 + $strap_width / 2 + 2 * $macro_gap}]
set x [expr {$west + $setback}]
foreach inst [instances_of $table_master] {
  set master [$inst getMaster]
  set y [expr {$spine_top - $macro_top_gap - [microns [$master getHeight]]}]
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $y] -orientation R0 -exact
  set x [expr {$x + [microns [$master getWidth]] + 2 * $macro_gap}]
}

# carry queue at the east end
foreach inst [instances_of $queue_master] {
  set master [$inst getMaster]
  set x [expr {$die_width - $margin_x - $setback - [microns [$master getWidth]]}]
  set y [expr {$spine_top - $macro_top_gap - [microns [$master getHeight]]}]
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $y] -orientation R0 -exact
}

# no partition pin on the edge above a spine SRAM
foreach inst [concat [instances_of $table_master] [instances_of $queue_master]] {
  set box [$inst getBBox]
  foreach partition $partitions {
    foreach pin [$partition getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$pin getBBox]
      set above [microns [expr {[$pin_box yMin] - [$box yMax]}]]
      if {[$pin_box xMin] < [$box xMax] && [$pin_box xMax] > [$box xMin] && $above >= 0 && $above < $macro_gap} {
        error "[$inst getName] stands under the pin [$partition getName]/[[$pin getMTerm] getName]"
      }
    }
  }
}

# rows in the spine only
# the vertical halos come from the placement above, because the row cutter also
# drops every stack of fewer than three rows between two blocks, and so took the
# rows under a low queue
cut_rows -halo_width_x $side_halo -halo_width_y 0.1 -row_min_width $row_min_width
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $spine_bottom + $pin_edge_halo - 1e-6 || [microns [$box yMax]] > $spine_top - $pin_edge_halo + 1e-6} {
    odb::dbRow_destroy $row
  }
}

# whole rows under the pins of each spine SRAM
set rows_under {}
foreach inst [concat [instances_of $table_master] [instances_of $queue_master]] {
  set box [$inst getBBox]
  set count 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMax] <= [$box yMin]} {
      incr count
    }
  }
  if {$count < $rows_under_macros} {
    error "[$inst getName] has $count rows under its pins, fewer than $rows_under_macros"
  }
  lappend rows_under $count
}

# pins on the spine ends
set pin_bottom [expr {$spine_bottom + $macro_gap}]
set pin_top [expr {$spine_top - $macro_gap}]
set west_pins {}
foreach pattern {scan_in* scan_out* scan_en test_mode rst_core_n clk_core evt_valid evt_ready evt_keep* evt_data*} {
  lappend west_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
set east_pins {}
foreach pattern {clk_rdo rst_rdo_n rdo_valid rdo_ready rdo_data*} {
  lappend east_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
set_io_pin_constraint -pin_names $west_pins -region left:$pin_bottom-$pin_top -group -order
set_io_pin_constraint -pin_names $east_pins -region right:$pin_bottom-$pin_top -group -order
place_pins -hor_layers $pin_layer -ver_layers Metal2

# scan twins, before the grid is built
set swapped [scan_swap $block scan_en]

write_stage $::env(STAGE_OUT)

set report [open $::env(STAGE_OUT)/floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "outline_ratio %.3f" [expr {$die_width / $die_height}]]
puts $report [format "partition_um %.3f %.3f" $partition_width $partition_height]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "spine_um %.3f %.3f" $spine_bottom $spine_top]
puts $report [format "spine_height_um for_cells %.1f least %.1f" $spine_for_cells $spine_least]
puts $report "rows_under_sram_pins $rows_under"
puts $report [format "cell_area_scan_um2 %.1f" $cell_area]
puts $report [format "strap_pitch_um %.3f" $strap_pitch]
puts $report [format "strap_offset_um %.3f" $strap_offset]
puts $report [format "strap_width_um %.3f" $strap_width]
foreach inst [concat $partitions [instances_of $table_master] [instances_of $queue_master]] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts $report [format "row_area_um2 %.1f" [row_area $block]]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $cell_area / [row_area $block]}]]
foreach edge {west east} names [list $west_pins $east_pins] {
  set ys [lsort -real [lmap name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    microns [expr {([$box yMin] + [$box yMax]) / 2}]
  }]]
  puts $report [format "pins_%s %d from %.2f to %.2f um" $edge [llength $names] [lindex $ys 0] [lindex $ys end]]
}
puts $report "scan_swapped $swapped"
close $report
