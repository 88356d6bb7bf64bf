source [file join [file dirname [info script]] synchronizer.tcl]

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_twin {master_name} {
  global scan_twins
  if {[dict exists $scan_twins $master_name]} {
    return [dict get $scan_twins $master_name]
  }
  return ""
}

proc is_scan_flop {inst} {
  global scan_twins
  return [expr {[[$inst getMaster] getName] in [dict values $scan_twins]}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_swap {block enable_port} {
  set db [ord::get_db]
  set enable [port_net $block $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]

    # the twin has more pins, so the flop is made anew under its own name
    if {$twin ne ""} {
      set name [$inst getName]
      set connections {}
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
          lappend connections [[$pin getMTerm] getName] [$pin getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
      foreach {terminal net} $connections {
        [$inst findITerm $terminal] connect $net
      }
      incr count
    }
    if {[is_scan_flop $inst]} {
      set pin [$inst findITerm SCE]
      if {[$pin getNet] ne $enable} {
        $pin disconnect
        $pin connect $enable
      }
    }
  }
  return $count
}

# recursive bisection into groups of equal size, cut across the longer side
proc scan_split {flops groups} {
  if {$groups == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set flops [lsort -real -index $axis $flops]
  set first [expr {$groups / 2}]
  set cut [expr {int(round([llength $flops] * double($first) / $groups))}]
  return [concat \
    [scan_split [lrange $flops 0 [expr {$cut - 1}]] $first] \
    [scan_split [lrange $flops $cut end] [expr {$groups - $first}]]]
}

# serpentine over bands of rows, starting from the south
proc scan_order {flops band} {
  set ordered {}
  foreach flop $flops {
    lappend ordered [list [lindex $flop 0] [lindex $flop 1] [lindex $flop 2] [expr {int(floor([lindex $flop 2] / $band))}]]
  }
  set ordered [lsort -real -index 1 $ordered]
  set ordered [lsort -integer -index 3 $ordered]
  set result {}
  set bands [lsort -unique -integer [lmap flop $ordered {lindex $flop 3}]]
  set reverse 0
  foreach number $bands {
    set members [lmap flop $ordered {expr {[lindex $flop 3] == $number ? [lindex $flop 0] : [continue]}}]
    if {$reverse} {
      set members [lreverse $members]
    }
    set result [concat $result $members]
    set reverse [expr {!$reverse}]
  }
  return $result
}

proc scan_output_net {block inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_[$inst getId]_q]
    $pin connect $net
  }
  return $net
}

# a net that no port and no input reads goes, with the cells that then drive nothing
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
  }
  set drivers [lmap pin [$net getITerms] {$pin getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set outputs 0
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin isOutputSignal]} {
        incr outputs
      } else {
        lappend inputs [$pin getNet]
      }
    }
    if {$outputs == 0} {
      odb::dbInst_destroy $inst
      foreach input [lsort -unique $inputs] {
        remove_unread $input
      }
    }
  }
}

proc scan_stitch {block chains in_prefix out_prefix band report_file} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      set box [$inst getBBox]
      lappend flops [list $inst \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }

  set report [open $report_file w]
  set index 0
  foreach group [scan_split $flops $chains] {
    set chain [scan_order $group $band]

    # a chain never ends on the first stage of a synchronizer
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
      if {![is_synchronizer_first_stage [[lindex $chain $k] getName]]} {
        break
      }
    }
    if {$k < $last} {
      set keep [lindex $chain $k]
      set chain [concat [lreplace $chain $k $k] [list $keep]]
    }

    set previous [port_net $block ${in_prefix}\[$index\]]
    foreach inst $chain {
      set pin [$inst findITerm SCD]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $previous
      set previous [scan_output_net $block $inst]
    }

    # the output port leaves its constant and takes the last flop
    set port [$block findBTerm ${out_prefix}\[$index\]]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
      remove_unread $old
    }

    puts $report "chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    incr index
  }
  close $report
}

# the scan flop or port that feeds a flop's scan input, through buffers
proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return port
    }
    if {[is_scan_flop $driver]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$driver getMaster] getName]]} {
      return port
    }
    set next NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
        set next [$pin getNet]
      }
    }
    set net $next
  }
  return port
}

proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Once the tree is built, each chain is stitched again with the flops of one clock
# net next to each other, in the order in which the chain first reaches that net,
# so that a chain crosses from one branch to another as seldom as it can. Members
# and the last flop of each chain stay as they were.
proc scan_restitch_by_clock {block report_file} {
  set next {}
  set heads {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set source [scan_source $inst]
    if {$source eq "port"} {
      lappend heads $inst
    } else {
      dict set next [$source getName] $inst
    }
  }
  set report [open $report_file w]
  set before 0
  set after 0
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
    }
    set last [lindex $chain end]
    set order {}
    set rank {}
    set index 0
    foreach inst [lrange $chain 0 end-1] {
      set clock [clock_net_name $inst]
      if {![dict exists $rank $clock]} {
        dict set rank $clock [dict size $rank]
      }
      lappend order [list $inst [dict get $rank $clock] $index]
      incr index
    }
    set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]
    set new [concat [lmap item $order {lindex $item 0}] [list $last]]
    for {set k 1} {$k < [llength $chain]} {incr k} {
      incr before [expr {[clock_net_name [lindex $chain $k]] ne [clock_net_name [lindex $chain $k-1]]}]
      incr after [expr {[clock_net_name [lindex $new $k]] ne [clock_net_name [lindex $new $k-1]]}]
    }

    set head_net [[$head findITerm SCD] getNet]
    set old_nets {}
    foreach inst $new {
      set pin [$inst findITerm SCD]
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
    }
    set previous $head_net
    foreach inst $new {
      [$inst findITerm SCD] connect $previous
      set previous [scan_output_net $block $inst]
    }
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && $net ne $head_net} {
        remove_unread $net
      }
    }
    puts $report "chain [$head getName] length [llength $chain] last [$last getName]"
  }
  puts $report "clock_crossings_before $before"
  puts $report "clock_crossings_after $after"
  close $report
  return [list $before $after]
}
