set channel_skipped_pins {CLK RESET_B SCE SCD GCLK}

proc channel_is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] in {CLK GATE GATE_N}} {
      return 1
    }
  }
  return 0
}

# banks by master, in bank order from their hierarchical names
proc bank_instances {block master_name} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
      error "no bank index in [$inst getName]"
    }
    lappend banks [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
}

# channel A holds banks 0 and 1 and channel B banks 2 and 3, each bank by its
# controller, the hierarchy two levels above its macro
proc channel_bank_sides {block master_name} {
  set sides {}
  foreach inst [bank_instances $block $master_name] index {0 1 2 3} {
    lappend sides [join [lrange [split [$inst getName] .] 0 end-2] .]. [expr {$index < 2 ? 1 : 2}]
  }
  return $sides
}

proc channel_macro_groups {block master_name} {
  set groups {}
  foreach inst [bank_instances $block $master_name] index {0 1 2 3} {
    dict set groups [$inst getName] [$block findGroup channel_[expr {$index < 2 ? 1 : 2}]]
  }
  return $groups
}

# cells of a logic cone, from the given pins through logic up to registers, macros and
# ports, along the signal (forward) or against it, with the registers at its end apart
proc channel_cone {pins direction} {
  global channel_skipped_pins
  set cells {}
  set registers {}
  set seen {}
  set queue $pins
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      if {[[$other getMTerm] getName] in $channel_skipped_pins} {
        continue
      }
      set inst [$other getInst]
      if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen $inst 1
      if {[channel_is_register $inst]} {
        lappend registers $inst
        continue
      }
      lappend cells $inst
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend queue $next
        }
      }
    }
  }
  return [list $cells $registers]
}

proc channel_register_pins {registers direction} {
  set pins {}
  foreach inst $registers {
    foreach pin [$inst getITerms] {
      set name [[$pin getMTerm] getName]
      if {($direction eq "forward" && $name in {Q Q_N}) || ($direction eq "backward" && $name eq "D")} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# read-modify-write datapath of one bank: the registers that capture its read data,
# the registers that hold its write data, and the logic and the bank's own registers
# in front of those
proc channel_datapath {macro prefix} {
  set read_pins {}
  set write_pins {}
  foreach pin [$macro getITerms] {
    set name [[$pin getMTerm] getName]
    if {[string match {A_DOUT*} $name]} {
      lappend read_pins $pin
    } elseif {[string match {A_DIN*} $name]} {
      lappend write_pins $pin
    }
  }
  lassign [channel_cone $read_pins forward] read_cells capture
  lassign [channel_cone $write_pins backward] write_cells sums
  lassign [channel_cone [channel_register_pins $sums backward] backward] before_sums operands

  # the first cells behind the capture registers, such as the dump multiplexer, and
  # no deeper, since the carry logic reaches far into the coalescing buffer
  set after_capture {}
  foreach pin [channel_register_pins $capture forward] {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![channel_is_register $inst] && ![[$inst getMaster] isBlock]} {
        lappend after_capture $inst
      }
    }
  }
  set members [concat $read_cells $capture $write_cells $sums $after_capture $before_sums]
  foreach inst $operands {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend members $inst
    }
  }
  return [lsort -unique $members]
}

# a region over each channel, holding the datapaths of the two banks that face it
proc channel_regions {block master_name boxes} {
  set counts {}
  foreach {bit box} $boxes {
    set region [odb::dbRegion_create $block channel_$bit]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    odb::dbGroup_create $region channel_$bit
    dict set counts $bit 0
  }
  foreach {prefix bit} [channel_bank_sides $block $master_name] macro [bank_instances $block $master_name] {
    set group [$block findGroup channel_$bit]
    foreach inst [channel_datapath $macro $prefix] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        dict incr counts $bit
      }
    }
  }

  # later stages regroup only the cells made after this point, and each netlist cell
  # carries a mark because the database reuses the numbers of removed cells
  foreach inst [$block getInsts] {
    odb::dbBoolProperty_create $inst channel_netlist_cell 1
  }
  return $counts
}

# group of an instance, macros by the region over their pins
proc channel_group_of {inst macro_groups} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return $group
  }
  if {[dict exists $macro_groups [$inst getName]]} {
    return [dict get $macro_groups [$inst getName]]
  }
  return ""
}

# place inside the region for a cell: its own place if it lies inside, else the
# middle of its loads and drivers, held inside the region, so that legalizing does
# not leave it at the region's nearest edge
proc channel_place_inside {inst boxes} {
  set box [lindex $boxes 0]
  set bbox [$inst getBBox]
  if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]} {
    return [list [$bbox xMin] [$bbox yMin]]
  }
  set xs 0
  set ys 0
  set count 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || ([$pin isOutputSignal] ? ![$other isInputSignal] : ![$other isOutputSignal])} {
        continue
      }
      set obox [$owner getBBox]
      if {[[$owner getMaster] isBlock]} {
        lassign [$other getAvgXY] found x y
        if {!$found} {
          continue
        }
      } else {
        set x [expr {([$obox xMin] + [$obox xMax]) / 2}]
        set y [expr {([$obox yMin] + [$obox yMax]) / 2}]
      }
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($xs / $count - $width / 2, [$box xMin]), [$box xMax] - $width)}]
  set y [expr {min(max($ys / $count - $height / 2, [$box yMin]), [$box yMax] - $height)}]
  return [list $x $y]
}

# whether a net into the cell already reaches the group, from its driver or another load
proc channel_fed_from {inst group macro_groups} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [channel_group_of [$other getInst] $macro_groups] eq $group} {
        return 1
      }
    }
  }
  return 0
}

# Cells that the repairs and the clock tree add, such as buffers and tie cells, join
# the group of the region that holds every one of their loads, so that legalizing
# keeps them there. With a pull (um), a cell with a single load, fed by a net that
# reaches nothing in the region, stays out when it lies further than the pull from
# its place inside. Such a cell is a repair buffer along a long net from the logic,
# and pulling it in leaves the driver with the whole run to the region, a chain of
# them one by one. Before routing the pull stays off, because the buffers left at
# the channels' mouths overflowed the routes into them.
proc channel_regroup {block macro_groups {pull {}}} {
  if {$pull ne ""} {
    set pull [ord::microns_to_dbu $pull]
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]
          || [odb::dbBoolProperty_find $inst channel_netlist_cell] ne "NULL"} {
        continue
      }
      set target ""
      set loads 0
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set target NONE
        }
        foreach load [$net getITerms] {
          if {$load eq $pin || [$load isOutputSignal]} {
            continue
          }
          incr loads
          set group [channel_group_of [$load getInst] $macro_groups]
          if {$group eq "" || ($target ne "" && $target ne $group)} {
            set target NONE
          } elseif {$target eq ""} {
            set target $group
          }
        }
      }
      if {$loads == 0 || $target eq "" || $target eq "NONE"} {
        continue
      }
      set place [channel_place_inside $inst [[$target getRegion] getBoundaries]]
      if {![llength $place]} {
        continue
      }
      lassign [$inst getLocation] x y
      lassign $place inside_x inside_y
      if {$pull eq "" || $loads > 1 || [channel_fed_from $inst $target $macro_groups]
          || abs($inside_x - $x) + abs($inside_y - $y) <= $pull} {
        $target addInst $inst
        $inst setLocation $inside_x $inside_y
        $inst setPlacementStatus PLACED
        incr joined
        set changed 1
      }
    }
  }
  return $joined
}

# A gate whose sinks all lie in one channel joins its group and moves to their
# middle. Placed by its enable logic outside the channel, the weak gate drove up
# to 495 um of wire into it, and those branches set the partition's skew.
proc channel_gates_inside {block macro_groups} {
  set moved 0
  foreach gate [clock_gates $block] {
    set net [output_net $gate]
    if {[$gate getGroup] ne "NULL" || $net eq "NULL"} {
      continue
    }
    set target ""
    set sinks {}
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set group [channel_group_of [$pin getInst] $macro_groups]
      if {$group eq "" || ($target ne "" && $group ne $target)} {
        set target ""
        break
      }
      set target $group
      lappend sinks [concat [list $pin] [pin_location $pin]]
    }
    if {$target eq ""} {
      continue
    }
    set box [lindex [[$target getRegion] getBoundaries] 0]
    set master [$gate getMaster]
    lassign [centre $sinks] x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$box yMin]), [$box yMax] - [$master getHeight])}]
    $target addInst $gate
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
  }
  return $moved
}
