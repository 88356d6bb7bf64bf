# branches behind the clock gates, built from their sinks ahead of the tree builder

proc pin_location {pin} {
  set box [[$pin getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {lgcp} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# groups of at most size sinks, none wider than span (dbu): the fewest groups that
# the count allows, split along the longer side in proportion to the groups on
# each side
proc sink_groups {sinks size span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups == 1 && max($width, $height) <= $span} {
    return [list $sinks]
  }
  if {$count == 1} {
    return [list $sinks]
  }
  set groups [expr {max($groups, 2)}]
  set first [expr {($groups + 1) / 2}]
  set split [expr {max(1, min($count - 1, round(double($count) * $first / $groups)))}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  return [concat [sink_groups [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
    [sink_groups [lrange $sorted $split end] $size $span]]
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# one buffer driving the given pins from a new net, placed at x y (dbu)
proc buffer_pins {block master name pins x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  foreach pin [$buffer getITerms] {
    set terminal [$pin getMTerm]
    if {[$terminal getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$terminal getIoType] eq "OUTPUT"} {
      $pin connect $net
    } else {
      set input $pin
    }
  }
  return $input
}

# Each gate drives one buffer beside it, which drives leaf buffers at the centres
# of the gate's groups of sinks, with branch buffers between them where there are
# more groups than the fanout limit. The gate cell is weak, so it drives only the
# short wire to its own buffer, or a single leaf that lies within reach.
proc build_gated_branches {block leaf_master branch_master size span reach} {
  set db [ord::get_db]
  set masters [list [$db findMaster $leaf_master] [$db findMaster $branch_master]]
  set span [ord::microns_to_dbu $span]
  set reach [ord::microns_to_dbu $reach]
  set counts {0 0}
  foreach gate [clock_gates $block] {
    set net [output_net $gate]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads [concat [list $pin] [pin_location $pin]]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set level 0
    while {$level == 0 || [llength $loads] > $size} {
      set inputs {}
      foreach group [sink_groups $loads $size [expr {$level ? 1 << 30 : $span}]] {
        lassign [centre $group] x y
        set kind [expr {min($level, 1)}]
        lset counts $kind [expr {[lindex $counts $kind] + 1}]
        set name [lindex {clkleaf clkbranch} $kind]_[lindex $counts $kind]
        set input [buffer_pins $block [lindex $masters $kind] $name [lmap load $group {lindex $load 0}] $x $y]
        $input connect $net
        lappend inputs [concat [list $input] [list $x $y]]
      }
      set loads $inputs
      incr level
    }
    lassign [pin_location [$gate findITerm GCLK]] x y
    if {[llength $loads] == 1 && abs([lindex $loads 0 1] - $x) + abs([lindex $loads 0 2] - $y) <= $reach} {
      continue
    }
    lset counts 1 [expr {[lindex $counts 1] + 1}]
    set input [buffer_pins $block [lindex $masters 1] clkbranch_[lindex $counts 1] [lmap load $loads {lindex $load 0}] $x $y]
    $input connect $net
  }
  return $counts
}

# A gate further than distance (um) from the middle of its sinks moves there, ahead
# of legalizing, so that its branch starts among the sinks. The placer puts a gate
# by its enable logic, and a gate far from its sinks costs a long gated branch,
# which the tree builder then balances the whole clock to.
proc place_gates_at_sinks {block distance} {
  set distance [ord::microns_to_dbu $distance]
  set moved 0
  foreach gate [clock_gates $block] {
    set net [output_net $gate]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend sinks [concat [list $pin] [pin_location $pin]]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    lassign [centre $sinks] x y
    lassign [pin_location [$gate findITerm GCLK]] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) <= $distance} {
      continue
    }
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# a clock net that drives buffers, gates or a partition's clock port, as against a
# leaf net, which drives register and memory clock pins alone
proc clock_trunk_net {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|inv|lgcp|slgcp)|^shg_partition$} [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# double spacing on every trunk net of the clock trees, except the nets named in skip
proc assign_clock_spacing {block rule skip} {
  create_ndr -name $rule -spacing *2
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![clock_trunk_net $net] || [$net getName] in $skip} {
      continue
    }
    assign_ndr -ndr $rule -net [$net getName]
    incr ruled
  }
  return $ruled
}

# The tree builder's buffers whose loads see an edge slower than limit (ns) become
# the given master. Sign-off's extraction read the trunk's long nets about 15% slower
# than the flow's, so the limit sits that far under the clock-path limit.
proc size_clock_trunk {master limit} {
  set sized 0
  foreach cell [get_cells clkbuf_*] {
    if {[get_property [get_lib_cells -of_objects $cell] name] eq $master} {
      continue
    }
    set worst 0.0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
    }
    if {$worst > $limit} {
      replace_cell [get_full_name $cell] $master
      incr sized
    }
  }
  return $sized
}

# arrival of the rising clock at a pin at one corner, the latest of early and late
proc late_rise_arrival {pin corner} {
  sta::with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [expr {max($early, $late)}]
}

# leaf nets of a clock, each with the latest arrival at its register clock pins;
# the clock pins of blocks and memories are left out
proc clock_leaf_arrivals {clock corner} {
  set leaves {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [late_rise_arrival $pin $corner]
    if {$arrival ne ""} {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $arrival
    }
  }
  return [dict map {net arrivals} $leaves {tcl::mathfunc::max {*}$arrivals}]
}

# a net that drives register clock pins alone
proc register_leaf_net {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ([[[$pin getInst] getMaster] isBlock] || [tree_cell_master [[[$pin getInst] getMaster] getName]])} {
      return 0
    }
  }
  return 1
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc tree_cell_master {name} {
  return [regexp {^sg13g2_(buf|inv|lgcp|slgcp)} $name]
}

# least setup slack at the corner of the paths that start at the registers on a net
proc launch_slack {net} {
  set least 1e30
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    foreach output [get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} {
        set least [expr {min($least, $slack)}]
      }
    }
  }
  return $least
}

# Leaf nets of the given clocks that the clock reaches at least threshold (ns) before
# the latest leaf of its clock at the given corner: those that a buffer can delay,
# driven by a buffer and with register clock pins alone, whose registers start no
# path with less setup slack than reserve (ns), since a later edge takes that much
# from them. Each leaf at least threshold early goes to report, with what was done.
proc early_clock_leaves {block clocks corner threshold reserve report} {
  set early {}
  foreach clock $clocks {
    set leaves [clock_leaf_arrivals $clock $corner]
    set target [tcl::mathfunc::max {*}[dict values $leaves]]
    dict for {name arrival} $leaves {
      if {$target - $arrival < $threshold} {
        continue
      }
      set net [$block findNet $name]
      set driver [net_driver $net]
      set master [expr {$driver eq "" ? "-" : [[$driver getMaster] getName]}]
      set slack [launch_slack $net]
      if {![regexp {^sg13g2_buf_} $master]} {
        set verdict "kept: not driven by a buffer"
      } elseif {![register_leaf_net $net]} {
        set verdict "kept: drives more than registers"
      } elseif {$slack < $reserve} {
        set verdict "kept: launch slack under the reserve"
      } else {
        set verdict delayed
        lappend early $name
      }
      puts $report [format "leaf %s clock %s arrival %.4f early_by %.4f driver %s launch_slack %s %s" $name $clock $arrival \
        [expr {$target - $arrival}] $master [expr {$slack >= 1e29 ? "none" : [format %.4f $slack]}] $verdict]
    }
  }
  return $early
}

# worst transition at the loads of the net that drives a cell's input
proc input_net_slew {inst} {
  set worst 0.0
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      foreach load [get_pins -of_objects [get_nets [[$pin getNet] getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
    }
  }
  return $worst
}

# Leaf nets of the given clocks whose registers the clock reaches within window (ns)
# of the clock's latest leaf, at the given corner, get a driver one size larger, in
# up to the given rounds, each judged again on the same wires. A larger driver
# keeps the net and its wires, so the parasitics read from extraction stay valid.
# A driver whose larger input would slow the edge on the net before it past
# slew_limit (ns) keeps its size.
proc speed_late_clock_leaves {block clocks corner window rounds slew_limit} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set sized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach clock $clocks {
      set leaves [clock_leaf_arrivals $clock $corner]
      set latest [tcl::mathfunc::max {*}[dict values $leaves]]
      dict for {name arrival} $leaves {
        if {$latest - $arrival > $window} {
          continue
        }
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "" || ![register_leaf_net $net]} {
          continue
        }
        set size [lsearch $sizes [[$driver getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} {
          continue
        }
        replace_cell [$driver getName] [lindex $sizes [expr {$size + 1}]]
        if {[input_net_slew $driver] > $slew_limit} {
          replace_cell [$driver getName] [lindex $sizes $size]
          continue
        }
        incr changed
      }
    }
    incr sized $changed
    if {!$changed} {
      break
    }
  }
  return $sized
}

# Each named leaf net gets a buffer of its driver's cell between the driver and the
# registers, placed at the driver, which adds about 0.10 to 0.14 ns at the slow
# corner. The net from the driver to the new buffer is a trunk net, and gets the
# given spacing rule where one is given.
proc delay_clock_leaves {block names {rule {}}} {
  foreach name $names {
    set driver [net_driver [$block findNet $name]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [[$driver getMaster] getName] -net $name \
      -buffer_name clkdelay -net_name clkdelay_net]]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      $net setSigType CLOCK
      if {$rule ne "" && [$pin isInputSignal] && [$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr $rule -net [$net getName]
      }
    }
  }
  return [llength $names]
}
