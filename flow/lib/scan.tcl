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

proc scan_stitch {block chains in_prefix out_prefix band first_stage_pattern report_file} {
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
      if {![string match $first_stage_pattern [[lindex $chain $k] getName]]} {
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
