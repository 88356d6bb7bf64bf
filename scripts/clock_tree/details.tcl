proc tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv)_|lgcp} $master]
}

proc dbu_microns {value} {
  return [format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# the clock network by clock from its source ports: each net with its driver, and
# each tree cell and sink with the pin the clock enters by
proc walk_clock_nets {block} {
  set walk {nets {} entries {} sinks {}}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {}
    set queue {}
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend queue [list [$port getNet] "port [$port getName]"]
      }
    }
    while {[llength $queue]} {
      lassign [lindex $queue 0] net driver
      set queue [lrange $queue 1 end]
      if {[dict exists $walk nets [$net getName]]} {
        continue
      }
      set tree_loads 0
      set loads 0
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        incr loads
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {![tree_cell $master]} {
          dict set walk entries [$inst getName] $pin
          lappend sinks $pin
          continue
        }
        incr tree_loads
        if {[dict exists $walk entries [$inst getName]]} {
          continue
        }
        dict set walk entries [$inst getName] $pin
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] "[$inst getName] $master"]
          }
        }
      }
      dict set walk nets [$net getName] [list $name $net $driver $tree_loads $loads]
    }
    dict set walk sinks $name $sinks
  }
  return $walk
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return unrouted
  }
  return [dbu_microns [$wire getLength]]
}

# non-leaf nets drive at least one tree cell, leaf nets only clock pins
proc report_clock_nets {report walk} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set leaf 0
    set rules {}
    set without {}
    dict for {net_name entry} [dict get $walk nets] {
      lassign $entry owner net driver tree_loads loads
      if {$owner ne $name} {
        continue
      }
      if {!$tree_loads} {
        incr leaf
        continue
      }
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        dict lappend rules [$rule getName] $net_name
      } else {
        set length [net_length $net]
        set order [expr {[string is double $length] ? $length : -1}]
        lappend without [list $order $net_name $driver $length $tree_loads $loads]
      }
    }
    set with 0
    dict for {rule nets} $rules {
      incr with [llength $nets]
    }
    set rule_names [expr {[dict size $rules] ? [join [dict keys $rules] ,] : "none"}]
    puts $report [format "clock_nets %s non_leaf %d with_rule %d rule %s without_rule %d leaf %d" \
      $name [expr {$with + [llength $without]}] $with $rule_names [llength $without] $leaf]
    dict for {rule nets} $rules {
      foreach net_name [lsort $nets] {
        puts $report "net_with_rule $name $rule [plain $net_name]"
      }
    }
    foreach item [lsort -decreasing -real -index 0 $without] {
      lassign $item order net_name driver length tree_loads loads
      puts $report "net_without_rule $name [plain $net_name] driver [plain $driver] length_um $length loads $loads tree_loads $tree_loads"
    }
  }
}

# arrival of the rising clock at a pin, midway between early and late as in the
# arrival lines above, empty where none reaches it
proc rise_arrival {pin corner} {
  sta::with_output_to_variable text {
    report_arrival -scene $corner -digits 4 [sta::db_to_sta_pin $pin]
  }
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [format %.4f [expr {($early + $late) / 2.0}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc iterm_name {pin} {
  return [plain [[$pin getInst] getName]]/[[$pin getMTerm] getName]
}

proc output_iterm {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# stages from the root port to a sink: cell, place, arrival at its output
# and the length of the net that it drives
proc report_clock_path {report walk pin corner} {
  set stages {}
  while {1} {
    set net [$pin getNet]
    set driver [lindex [dict get $walk nets [$net getName]] 2]
    if {[lindex $driver 0] eq "port"} {
      set stages [linsert $stages 0 [format "  stage port %s net_um %s" [lindex $driver 1] [net_length $net]]]
      break
    }
    set inst [[$pin getBlock] findInst [lindex $driver 0]]
    lassign [$inst getLocation] x y
    set arrival [rise_arrival [output_iterm $inst] $corner]
    set stages [linsert $stages 0 [format "  stage %s %s at %s %s arrival %s net_um %s" \
      [plain [$inst getName]] [lindex $driver 1] [dbu_microns $x] [dbu_microns $y] $arrival [net_length $net]]]
    set pin [dict get $walk entries [$inst getName]]
  }
  foreach stage $stages {
    puts $report $stage
  }
}

# per clock and corner: the ends of the register arrivals with the path to each,
# and the macros' clock pins apart, since they sit off the registers' balance
proc report_clock_ends {report walk corners count} {
  foreach corner $corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {![dict exists $walk sinks $name]} {
        continue
      }
      set registers {}
      set macros {}
      foreach pin [dict get $walk sinks $name] {
        set arrival [rise_arrival $pin $corner]
        if {![llength $arrival]} {
          continue
        }
        set item [list [iterm_name $pin] $arrival $pin]
        if {[[[$pin getInst] getMaster] isBlock]} {
          lappend macros $item
        } else {
          lappend registers $item
        }
      }
      if {![llength $registers]} {
        puts $report "registers $name $corner none"
        continue
      }
      set registers [lsort -real -index 1 $registers]
      set earliest [lindex $registers 0]
      set latest [lindex $registers end]
      puts $report [format "registers %s %s min %.4f max %.4f spread %.4f flops %d" $name $corner \
        [lindex $earliest 1] [lindex $latest 1] [expr {[lindex $latest 1] - [lindex $earliest 1]}] [llength $registers]]
      foreach item [lrange $registers 0 [expr {$count - 1}]] {
        puts $report "earliest $name $corner [lindex $item 1] [lindex $item 0]"
      }
      foreach item [lreverse [lrange $registers end-[expr {$count - 1}] end]] {
        puts $report "latest $name $corner [lindex $item 1] [lindex $item 0]"
      }
      foreach item [lsort -real -index 1 $macros] {
        puts $report "macro $name $corner [lindex $item 1] [lindex $item 0]"
      }
      foreach end {latest earliest} {
        set item [set $end]
        puts $report "path $name $corner $end [lindex $item 0]"
        report_clock_path $report $walk [lindex $item 2] $corner
      }
    }
  }
}

# Sign-off's max-skew checks, where it wrote any. An empty or missing report is
# not available, never a skew of zero, and a line that is not read stops the report.
proc report_signoff_skew {report directory corners} {
  set summary $directory/report.json
  set figure "not available"
  if {[file exists $summary]} {
    set file [open $summary]
    set text [read $file]
    close $file
    regexp {"figures": \{[^\}]*"clock_skew_ns": ([-0-9.eE]+)} $text -> figure
  }
  puts $report "signoff_clock_skew_ns $figure"
  foreach corner $corners {
    set files [glob -nocomplain -directory $directory/timing/func -tails ${corner}_*]
    if {[llength $files] != 1} {
      puts $report "signoff_skew_pair $corner not available (no timing folder of the corner)"
      continue
    }
    set path $directory/timing/func/[lindex $files 0]/max_skew.rpt
    if {![file exists $path]} {
      puts $report "signoff_skew_pair $corner not available (no max_skew.rpt)"
      continue
    }
    set file [open $path]
    set checks {}
    set number {[-0-9.]+}
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*$|^-+$|^\s+Required\s+Actual|^Pin\s+Skew\s+Skew\s+Slack} $line]} {
        continue
      }
      if {![regexp "^(\\S+) \\((\\w+)->(\\w+)\\)\\s+($number)\\s+($number)\\s+($number)" $line -> pin from to required actual slack]} {
        close $file
        error "unread line in $path: $line"
      }
      lappend checks [list $pin $from $to $required $actual $slack]
    }
    close $file
    if {![llength $checks]} {
      puts $report "signoff_skew_pair $corner not available (max_skew.rpt holds no check)"
      continue
    }
    foreach check [lsort -real -index 4 -decreasing [lsort -unique $checks]] {
      lassign $check pin from to required actual slack
      puts $report "signoff_skew_pair $corner $pin $from $to required $required actual $actual slack $slack"
    }
  }
}
