set level $::env(CHECK_LEVEL)
set placed_def $::env(CHECK_DEF)
set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
set flow_dir $::env(CHECK_FLOW)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set table_master RM_IHPSG13_1P_256x16_c2_bm_bist
set queue_master RM_IHPSG13_2P_256x32_c2_bm_bist
set partition_master shg_partition

file mkdir [file dirname $::env(CHECK_REPORT)]
set report [open $::env(CHECK_REPORT) w]
set targets 0
set failed 0

proc say {line} {
  puts $line
  puts $::report $line
}

proc fail {text} {
  set ::target_pass 0
  lappend ::target_details $text
}

# one line a target, then the first few faults
proc result {target figure} {
  incr ::targets
  if {!$::target_pass} {
    incr ::failed
  }
  say [format "%-18s %-4s %s" $target [expr {$::target_pass ? "PASS" : "FAIL"}] $figure]
  foreach line [lrange $::target_details 0 4] {
    say "    $line"
  }
  if {[llength $::target_details] > 5} {
    say "    and [expr {[llength $::target_details] - 5}] more"
  }
  set ::target_pass 1
  set ::target_details {}
}
set target_pass 1
set target_details {}

proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set inputs [list $placed_def $floorplan_def]
if {$level eq "top"} {
  lappend inputs $::env(CHECK_PARTITION_LEF)
}
foreach path $inputs {
  if {![file exists $path]} {
    say "$level: no $path"
    say "result FAIL"
    exit 1
  }
}

# views as the flow reads them: the platform's technology, whose via rules carry the
# DEF's names, and the kit's memories
set views [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach master [list $bank_master $table_master $queue_master] {
  lappend views $kit/sg13g2_sram/lef/$master.lef
}
if {$level eq "top"} {
  lappend views $::env(CHECK_PARTITION_LEF)
}
foreach view $views {
  read_lef $view
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $placed_def
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set die [$block getDieArea]
say "[$block getName], placed DEF $placed_def"

# the floorplan goes into a database of its own
set floorplan_db [odb::dbDatabase_create]
foreach view $views {
  odb::read_lef $floorplan_db $view
}
set floorplan_block [[odb::read_def [$floorplan_db getTech] $floorplan_def] getBlock]

# flow settings
# the flow's literal settings are replayed in a safe interpreter and its command
# lines are substituted there, so that the figures are the ones the flow uses
set settings [interp create -safe]
set command_lines {}
foreach file [lsort [glob -directory $flow_dir *.tcl]] {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^set\s+\S+\s+} $line]} {
      catch {interp eval $settings $line}
    }
    if {[regexp {^\s*(set_routing_layers|cut_rows|detailed_route)\s} $line -> command]} {
      lappend command_lines $command [string trim $line]
    }
  }
}

proc flow_options {command} {
  set found {}
  foreach {name line} $::command_lines {
    if {$name eq $command && ![catch {interp eval $::settings [list subst $line]} words]} {
      lappend found [lrange $words 1 end]
    }
  }
  return $found
}

# utilization
proc utilization {block} {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set cells [expr {$cells + [area_um2 $master]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  return [list [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}] $rows]
}

# 2 points either way allow for rounding the outline to whole track and strap pitches
set utilization_target [dict get {partition 62.0 top 64.0} $level]
set utilization_tolerance 2.0
lassign [utilization $floorplan_block] floorplan_pct rows
lassign [utilization $block] placed_pct
if {abs($floorplan_pct - $utilization_target) > $utilization_tolerance} {
  fail [format "%.2f%% is more than %.0f points from %.0f%%" $floorplan_pct $utilization_tolerance $utilization_target]
}
result utilization [format "%.2f%% at the floorplan (%.0f +- %.0f), %.2f%% placed, %.0f um2 of rows" \
  $floorplan_pct $utilization_target $utilization_tolerance $placed_pct $rows]

# outline
if {$level eq "top"} {
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set ratio [expr {$width / $height}]
  set area_mm2 [expr {$width * $height / 1e6}]
  if {$ratio < 1.4 || $ratio > 1.6} {
    fail [format "ratio %.3f is outside 1.4 to 1.6" $ratio]
  }
  if {$area_mm2 > 7.0} {
    fail [format "%.3f mm2 is over 7 mm2" $area_mm2]
  }
  result outline [format "%.2f x %.2f um, ratio %.3f (1.4 to 1.6), %.3f mm2 (at most 7)" $width $height $ratio $area_mm2]
}

# macros, and at the top the partitions by quadrant with the spine between their rows
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc instances_of {master} {
  return [lmap inst $::macros {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set quadrant {NW {} NE {} SW {} SE {}}
set spine_bottom [$die yMin]
set spine_top [$die yMax]
if {$level eq "top"} {
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst [instances_of $partition_master] {
    lassign [centre $inst] x y
    dict lappend quadrant [expr {$y > $middle_y ? "N" : "S"}][expr {$x < $middle_x ? "W" : "E"}] $inst
  }
  set north [concat [dict get $quadrant NW] [dict get $quadrant NE]]
  set south [concat [dict get $quadrant SW] [dict get $quadrant SE]]
  if {[llength $north] > 0 && [llength $south] > 0} {
    set spine_top [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
    set spine_bottom [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
  }
}

# keep-outs
set figures {}
if {$level eq "top"} {
  foreach row {N S} {
    set west [dict get $quadrant ${row}W]
    set east [dict get $quadrant ${row}E]
    if {[llength $west] != 1 || [llength $east] != 1} {
      fail "expected one partition in ${row}W and one in ${row}E"
      continue
    }
    set channel [expr {[ord::dbu_to_microns [[$east getBBox] xMin]] - [ord::dbu_to_microns [[$west getBBox] xMax]]}]
    lappend figures [format "channel %.2f um (${row}W to ${row}E)" $channel]
    if {$channel <= 0 || $channel > 25.0} {
      fail [format "channel ${row}W to ${row}E is %.2f um, not within 0 to 25 um" $channel]
    }
  }
}

set halo [lindex [flow_options cut_rows] 0]
if {![dict exists $halo -halo_width_x] || ![dict exists $halo -halo_width_y]} {
  fail "no cut_rows halo in $flow_dir"
  set halo {-halo_width_x 0 -halo_width_y 0}
}
set halo_x [ord::microns_to_dbu [dict get $halo -halo_width_x]]
set halo_y [ord::microns_to_dbu [dict get $halo -halo_width_y]]
set rows_inside 0
set cells_inside 0
set beside ""
set above ""
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[overlaps $row_box $x0 $y0 $x1 $y1]} {
      incr rows_inside
      fail "row [$row getName] within the halo of [$macro getName]"
    }
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
      set gap [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax])}]
      if {$gap >= 0 && ($above eq "" || $gap < $above)} {
        set above $gap
      }
    }
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      set gap [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax])}]
      if {$gap >= 0 && ($beside eq "" || $gap < $beside)} {
        set beside $gap
      }
    }
  }
}
set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
foreach inst $cells {
  foreach macro $macros {
    set box [$macro getBBox]
    if {[overlaps [$inst getBBox] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]} {
      incr cells_inside
      fail "[$inst getName] within the halo of [$macro getName]"
      break
    }
  }
}
set beside [if {$beside eq ""} {string cat -} {um $beside}]
set above [if {$above eq ""} {string cat -} {um $above}]
lappend figures [format "halo %s x %s um around %d macros with %d rows and %d cells inside, nearest row %s um beside and %s um above or below one" \
  [um $halo_x] [um $halo_y] [llength $macros] $rows_inside $cells_inside $beside $above]

if {$level eq "top"} {
  set inside 0
  foreach inst $cells {
    foreach partition [instances_of $partition_master] {
      set box [$partition getBBox]
      if {[overlaps [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr inside
        fail "[$inst getName] inside [$partition getName]"
        break
      }
    }
  }
  lappend figures "$inside cells inside the partitions"
}
result keep-outs [join $figures ", "]

# pin sides
proc pin_edges {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend edges west
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend edges east
      }
      if {[$box yMin] <= [$die yMin]} {
        lappend edges south
      }
      if {[$box yMax] >= [$die yMax]} {
        lappend edges north
      }
    }
  }
  set edges [lsort -unique $edges]
  return [expr {$edges eq "" ? "no edge" : [join $edges " and "]}]
}

set signal_pins [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]
if {[llength $signal_pins] == 0} {
  fail "no signal pins"
}
if {$level eq "partition"} {
  set sides {south *}
} else {
  set sides {
    west {evt_* clk_core rst_core_n scan_en test_mode scan_in* scan_out*}
    east {rdo_* clk_rdo rst_rdo_n}
  }
}
set counts {}
set outside_spine 0
foreach bterm $signal_pins {
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    fail "$name has no side in the specification"
    continue
  }
  if {[pin_edges $bterm] ne $side} {
    fail "$name on [pin_edges $bterm], not $side"
    continue
  }
  dict incr counts $side
  set box [$bterm getBBox]
  if {$level eq "top" && ([$box yMin] < $spine_bottom || [$box yMax] > $spine_top)} {
    incr outside_spine
    fail "$name at [um [$box yMin]] um, outside the spine from [um $spine_bottom] to [um $spine_top] um"
  }
}
set figure "[tcl::mathop::+ 0 {*}[dict values $counts]] of [llength $signal_pins] signal pins on their edge"
append figure " ([join [lmap side [dict keys $sides] {string cat [expr {[dict exists $counts $side] ? [dict get $counts $side] : 0}] " " $side}] {, }])"
if {$level eq "top"} {
  append figure ", $outside_spine outside the spine"
}
result "pin sides" $figure

# macro orientation
set turned 0
foreach inst $macros {
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    incr turned
    fail "[$inst getName] is [$inst getOrient], turned by 90 degrees"
  }
}

if {$level eq "partition"} {
  # bank 0 at the north end of the column, and each channel between two banks' pin edges
  set bank_orientation {0 R0 1 MX 2 R0 3 MX}
  set banks {}
  foreach inst [instances_of $bank_master] {
    if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
    fail "expected banks 0 to 3, found [llength [instances_of $bank_master]] bank macros"
  } else {
    foreach index {0 1 2 3} {
      set inst [dict get $banks $index]
      set box [$inst getBBox]
      if {[$inst getOrient] ne [dict get $bank_orientation $index]} {
        fail "bank $index is [$inst getOrient], not [dict get $bank_orientation $index]"
      }
      if {[$box xMin] != [$die xMin]} {
        fail "bank $index starts at x [um [$box xMin]] um, off the west edge"
      }
      if {$index > 0 && [$box yMax] > [[[dict get $banks [expr {$index - 1}]] getBBox] yMin]} {
        fail "bank $index is not south of bank [expr {$index - 1}]"
      }
    }
  }
  set figure "banks 0 to 3 [join [lmap index {0 1 2 3} {expr {[dict exists $banks $index] ? [[dict get $banks $index] getOrient] : "-"}}] { }]"
} else {
  set found {}
  foreach {name orientation corner} {u_partition0 R0 NW u_partition1 MY NE u_partition2 MX SW u_partition3 R180 SE} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
      fail "no partition $name"
      continue
    }
    set at [lindex [dict keys [dict filter $quadrant script {key members} {expr {$inst in $members}}]] 0]
    if {[$inst getOrient] ne $orientation || $at ne $corner} {
      fail "$name is [$inst getOrient] in $at, expected $orientation in $corner"
    }
    lappend found "[$inst getOrient] $at"
  }

  # tables in the west quarter of the spine, the queue in its east quarter
  set quarter [expr {[$die dx] / 4}]
  foreach master [list $table_master $queue_master] end {west east} count {2 1} {
    set insts [instances_of $master]
    if {[llength $insts] != $count} {
      fail "expected $count $master, found [llength $insts]"
    }
    foreach inst $insts {
      lassign [centre $inst] x y
      set box [$inst getBBox]
      set at_end [expr {$end eq "west" ? $x <= [$die xMin] + $quarter : $x >= [$die xMax] - $quarter}]
      if {!$at_end || [$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
        fail "[$inst getName] at [um $x], [um $y] um is not in the $end quarter of the spine"
      }
    }
  }
  set figure "partitions [join $found {, }], [llength [instances_of $table_master]] tables and [llength [instances_of $queue_master]] queue in the spine"
}
result "macro orientation" "$figure, $turned turned by 90 degrees"

# scan chains
set through_masters {}
set gate_masters {}
set scan_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      dict set through_masters $name 1
    }
    if {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
      dict set gate_masters $name 1
    }
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      dict set scan_masters $name 1
    }
  }
}

proc is_scan_flop {inst} {
  return [dict exists $::scan_masters [[$inst getMaster] getName]]
}

proc is_through {inst} {
  return [dict exists $::through_masters [[$inst getMaster] getName]]
}

# the layout flow's own rule, so that the flow and the check cannot disagree
source [file join $flow_dir .. lib synchronizer.tcl]

proc is_first_stage {inst} {
  return [is_synchronizer_first_stage [$inst getName]]
}

proc output_nets {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

# what some nets reach through buffers and inverters: scan inputs of flops, scan
# inputs of partitions and scan output ports
proc chain_next {nets} {
  set targets {}
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend targets [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend targets [list block $iterm]
        }
      } elseif {[is_scan_flop $inst]} {
        if {$pin eq "SCD"} {
          lappend targets [list flop $inst]
        }
      } elseif {[is_through $inst]} {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  return $targets
}

# the port or instance pin that drives a net, back through buffers and inverters
proc net_source {net} {
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      return ""
    }
    if {![is_through [$driver getInst]]} {
      return [list pin $driver]
    }
    set net [input_net [$driver getInst]]
  }
  return ""
}

# the clock port of a clock pin, back through buffers, inverters and clock gates
set clock_cache {}
proc clock_of {iterm} {
  set net [$iterm getNet]
  set path {}
  set clock "?loop"
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[dict exists $::clock_cache $net]} {
      set clock [dict get $::clock_cache $net]
      break
    }
    lappend path $net
    lassign [net_source $net] kind object
    if {$kind eq ""} {
      set clock "?undriven"
      break
    }
    if {$kind eq "port"} {
      set clock [$object getName]
      break
    }
    set master [[$object getInst] getMaster]
    if {![dict exists $::gate_masters [$master getName]]} {
      set clock "?[$master getName]"
      break
    }
    set net [[[$object getInst] findITerm CLK] getNet]
  }
  foreach net $path {
    dict set ::clock_cache $net $clock
  }
  return $clock
}

# a chain from scan_in[index]: its flops and how it ends
proc trace_chain {index} {
  set net [port_net scan_in\[$index\]]
  if {$net eq "NULL"} {
    return [list {} "has no scan_in\[$index\]"]
  }
  set flops {}
  set seen {}
  set nets [list $net]
  while {1} {
    set targets [chain_next $nets]
    if {[llength $targets] == 0} {
      return [list $flops "is broken after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]"]
    }
    if {[llength $targets] > 1} {
      return [list $flops "forks after [llength $flops] flops into [llength $targets] scan inputs"]
    }
    lassign [lindex $targets 0] kind object
    if {$kind eq "port"} {
      return [list $flops [expr {[$object getName] eq "scan_out\[$index\]" ? "complete" : "ends on [$object getName]"}]]
    }
    if {$kind eq "block"} {
      return [list $flops [list block $object]]
    }
    if {[dict exists $seen $object]} {
      return [list $flops "loops back to [$object getName]"]
    }
    dict set seen $object 1
    lappend flops $object
    set nets [output_nets $object]
  }
}

set scan_flops [lmap inst $cells {expr {[is_scan_flop $inst] ? $inst : [continue]}}]
set first_stages [lmap inst $scan_flops {expr {[is_first_stage $inst] ? $inst : [continue]}}]
set unscanned 0
foreach cell [all_registers -edge_triggered -cells] {
  if {![is_scan_flop [sta::sta_to_db_inst $cell]]} {
    incr unscanned
  }
}

# chain numbers as the interface gives them
if {$level eq "partition"} {
  set own_chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core}
  set partition_chains 0
} else {
  set own_chains {24 clk_core 25 clk_core 26 clk_core 27 clk_rdo}
  set partition_chains 24
}

set lengths {}
set on_chains {}
set stitched 0
set ends_on_first 0
dict for {index domain} $own_chains {
  lassign [trace_chain $index] flops ending
  if {[llength $flops] > 0} {
    incr stitched
  }
  foreach flop $flops {
    dict incr on_chains $flop
  }
  if {$ending ne "complete"} {
    fail "chain $index $ending"
    continue
  }
  dict set lengths $index [list [llength $flops] $domain]
  set clocks [lsort -unique [lmap flop $flops {clock_of [$flop findITerm CLK]}]]
  if {$clocks ne [list $domain]} {
    fail "chain $index is clocked by [join $clocks {, }], expected $domain"
  }
  if {[llength $flops] > 1000} {
    fail "chain $index has [llength $flops] flops, over 1000"
  }
  if {[is_first_stage [lindex $flops end]]} {
    incr ends_on_first
    fail "chain $index ends on the first stage [[lindex $flops end] getName]"
  }
}
if {$stitched == 0} {
  set target_details [linsert $target_details 0 "the chains are not stitched: no scan_in port reaches a scan flop"]
}

# chains through the partitions, with lengths from the partition's own check
set through_partitions {}
if {$partition_chains > 0} {
  set partition_lengths {}
  if {[file exists $::env(CHECK_PARTITION_CHAINS)]} {
    set channel [open $::env(CHECK_PARTITION_CHAINS)]
    foreach line [split [read $channel] "\n"] {
      if {[llength $line] == 3} {
        dict set partition_lengths [lindex $line 0] [lrange $line 1 2]
      }
    }
    close $channel
  } else {
    fail "no chain lengths of the partition in $::env(CHECK_PARTITION_CHAINS)"
  }
  for {set index 0} {$index < $partition_chains} {incr index} {
    set name u_partition[expr {$index / 6}]
    set pin_index [expr {$index % 6}]
    lassign [trace_chain $index] flops ending
    lassign $ending kind iterm
    if {[llength $flops] > 0 || $kind ne "block"} {
      fail "chain $index does not go straight to $name: [expr {$kind eq "block" ? "it passes top-level flops" : "it $ending"}]"
      continue
    }
    if {[[$iterm getInst] getName] ne $name || [[$iterm getMTerm] getName] ne "scan_in\[$pin_index\]"} {
      fail "scan_in\[$index\] reaches [[$iterm getInst] getName] [[$iterm getMTerm] getName], expected $name scan_in\[$pin_index\]"
      continue
    }
    lassign [net_source [port_net scan_out\[$index\]]] kind driver
    if {$kind ne "pin" || [[$driver getInst] getName] ne $name || [[$driver getMTerm] getName] ne "scan_out\[$pin_index\]"} {
      fail "scan_out\[$index\] is not driven by $name scan_out\[$pin_index\]"
      continue
    }
    set clock [clock_of [[$iterm getInst] findITerm clk_core]]
    if {$clock ne "clk_core"} {
      fail "$name is clocked by $clock, expected clk_core"
    }
    if {[dict exists $partition_lengths $pin_index]} {
      dict set through_partitions $index [dict get $partition_lengths $pin_index]
    }
  }
}

set missing [expr {[llength $scan_flops] - [dict size $on_chains]}]
set repeated [dict size [dict filter $on_chains script {flop count} {expr {$count > 1}}]]
if {$missing > 0 || $repeated > 0 || $unscanned > 0} {
  fail "$missing scan flops on no chain, $repeated on two, $unscanned flops without scan"
}

# balance within each level and clock domain; the partitions' chains are shown
# beside the top's, and their spread sets the chip's shift length
proc domain_sizes {lengths domain} {
  return [lmap {index entry} $lengths {expr {[lindex $entry 1] eq $domain ? [lindex $entry 0] : [continue]}}]
}

set balance {}
set all_lengths [dict merge $lengths $through_partitions]
foreach domain [lsort -unique [lmap {index entry} $all_lengths {lindex $entry 1}]] {
  set sizes [domain_sizes $all_lengths $domain]
  set longest [tcl::mathfunc::max {*}$sizes]
  set shortest [tcl::mathfunc::min {*}$sizes]
  set ratio [expr {double($longest) / max($shortest, 1)}]
  set own [domain_sizes $lengths $domain]
  set figure "$domain [llength $own] [expr {[llength $own] == 1 ? "chain" : "chains"}]"
  if {[llength $own] > 0} {
    append figure " of [tcl::mathfunc::min {*}$own] to [tcl::mathfunc::max {*}$own] flops"
  }
  if {[llength $sizes] > [llength $own]} {
    append figure ", [llength $sizes] with the partitions' of $shortest to $longest"
  }
  lappend balance [format "%s (%.3f)" $figure $ratio]
  if {[llength $own] > 0} {
    set own_longest [tcl::mathfunc::max {*}$own]
    set own_shortest [tcl::mathfunc::min {*}$own]
    if {double($own_longest) / max($own_shortest, 1) > 1.1 && $own_longest - $own_shortest > 3} {
      fail "$domain chains are unbalanced, $own_shortest to $own_longest flops"
    }
  }
}
if {$stitched == 0} {
  set balance [list "not stitched"]
}
result chains [format "%s; %d of %d scan flops on chains, %d synchronizer first stages, %d at a chain's end" \
  [join $balance ", "] [dict size $on_chains] [llength $scan_flops] [llength $first_stages] $ends_on_first]

if {[info exists ::env(CHECK_CHAINS_OUT)]} {
  set channel [open $::env(CHECK_CHAINS_OUT).new w]
  dict for {index entry} $lengths {
    puts $channel "$index $entry"
  }
  close $channel
  file rename -force $::env(CHECK_CHAINS_OUT).new $::env(CHECK_CHAINS_OUT)
}

# routing layers
set layer_limit [dict get {partition Metal5 top TopMetal1} $level]
set limit [[$tech findLayer $layer_limit] getRoutingLevel]

proc level_of {name} {
  set layer [$::tech findLayer $name]
  return [expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}]
}

proc highest {current name} {
  return [expr {$current eq "-" || [level_of $name] > [level_of $current] ? $name : $current}]
}

set named {}
foreach options [concat [flow_options set_routing_layers] [flow_options detailed_route]] {
  foreach key {-signal -clock -top_routing_layer} {
    if {[dict exists $options $key]} {
      lappend named [string trimleft $key -] [dict get $options $key]
    }
  }
}
if {[lsearch -exact $named signal] < 0} {
  fail "no set_routing_layers -signal in $flow_dir"
}
foreach {key range} $named {
  foreach name [split $range -] {
    if {[level_of $name] > $limit} {
      fail "the flow's $key layers $range go above $layer_limit"
    }
  }
}

set signal_top -
set signal_shapes 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set name [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set name [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set name [[[$decoder getVia] getTopLayer] getName]
    } else {
      continue
    }
    incr signal_shapes
    set signal_top [highest $signal_top $name]
    if {[level_of $name] > $limit} {
      fail "net [$net getName] has a shape on $name"
    }
  }
}
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      set signal_top [highest $signal_top $name]
      if {[level_of $name] > $limit} {
        fail "pin [$bterm getName] is on $name"
      }
    }
  }
}

set supply_top -
set topmetal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set name [[$via getTopLayer] getName]
      } else {
        set name [[$box getTechLayer] getName]
      }
      set supply_top [highest $supply_top $name]
      if {$name eq "TopMetal2"} {
        incr topmetal2
        fail "net [$net getName] has a special shape on TopMetal2"
      }
    }
  }
}
result "routing layers" [format "flow %s, limit %s; signal wires and pins up to %s in %d wire shapes, supply up to %s with %d shapes on TopMetal2" \
  [join [lmap {key range} $named {string cat $key " " $range}] ", "] $layer_limit $signal_top $signal_shapes $supply_top $topmetal2]

say "result [expr {$failed ? "FAIL" : "PASS"}], [expr {$targets - $failed}] of $targets targets pass"
close $report
exit [expr {$failed ? 1 : 0}]
