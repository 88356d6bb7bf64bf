set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)
set work $::env(VIEW_WORK)
set corners {slow typ fast}

# the mode's constraints in one file, with the port budgets' reference given for each
# clock by the command in the dictionary references
proc resolve_sdc {references} {
  global design mode
  set file [open constraints/$design.$mode.sdc]
  set text [read $file]
  close $file
  set file [open constraints/$design.ports.sdc]
  set ports [read $file]
  close $file

  set include "source \[file join \[file dirname \[info script\]\] $design.ports.sdc\]\n"
  if {[string first $include $text] < 0} {
    error "constraints/$design.$mode.sdc does not source $design.ports.sdc"
  }
  set propagated "# the clock tree is built, so the clocks are propagated\nset_propagated_clock \[all_clocks\]\n"
  if {![regsub -line {^source /opt/signoff/sdc\.tcl\n} $ports $propagated ports]} {
    error "constraints/$design.ports.sdc no longer sources the helper, so this script is out of date"
  }
  foreach {match clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $ports] {
    if {![dict exists $references $clock]} {
      error "no reference for $clock"
    }
    set ports [string map [list $match [dict get $references $clock]] $ports]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $ports]} {
    error "constraints/$design.ports.sdc still calls the helper after resolving"
  }
  return [string map [list $include $ports] $text]
}

proc clocks_referenced {} {
  global design
  set file [open constraints/$design.ports.sdc]
  set text [read $file]
  close $file
  lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {set clock}]
}

switch $::env(VIEW_STEP) {
  measure {
    # clock arrival at every register of the level, one corner in this session
    set corner $::env(VIEW_CORNER)
    foreach library $::env(VIEW_LIBERTY) {
      read_liberty $library
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design $design

    set references {}
    foreach clock [clocks_referenced] {
      dict set references $clock "\[list -clock $clock\]"
    }
    set sdc $work/$design.$mode.$corner.unresolved.sdc
    set file [open $sdc w]
    puts -nonewline $file [resolve_sdc $references]
    close $file
    read_sdc $sdc
    read_spef $::env(VIEW_SPEF)

    # registers on the clock's rising edge, with no inversion on the way; macros, the
    # partitions at the top and clock gates are no sinks of the tree
    set file [open $work/$design.$mode.$corner.arrivals w]
    foreach clock [clocks_referenced] {
      set head "($clock ^) r "
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match sg13g2_* $cell] || [string match *lgcp* $cell]} {
          continue
        }
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
          continue
        }
        puts $file [list $clock [get_full_name $pin] $early $late]
      }
    }
    close $file
  }

  write {
    # per clock and corner, the mean of the registers' arrivals midway between early
    # and late, and the register whose worst distance from that mean over the corners
    # is least, the first by name among equals
    set arrival {}
    set sums {}
    foreach corner $corners {
      set file [open $work/$design.$mode.$corner.arrivals]
      foreach line [split [string trim [read $file]] \n] {
        lassign $line clock pin early late
        dict set arrival $clock $pin $corner [expr {($early + $late) / 2.0}]
        dict lappend sums $clock,$corner [expr {($early + $late) / 2.0}]
      }
      close $file
    }
    set references {}
    set notes {}
    foreach clock [clocks_referenced] {
      if {![dict exists $arrival $clock]} {
        error "no register arrival measured for $clock"
      }
      foreach corner $corners {
        set values [dict get $sums $clock,$corner]
        set mean($corner) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
      set ranked {}
      dict for {pin times} [dict get $arrival $clock] {
        if {[dict size $times] != [llength $corners]} {
          continue
        }
        set distance 0.0
        foreach corner $corners {
          set distance [expr {max($distance, abs([dict get $times $corner] - $mean($corner)))}]
        }
        lappend ranked [list $distance $pin]
      }
      lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] distance pin
      dict set references $clock "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      set times [dict get $arrival $clock $pin]
      lappend notes "# $clock, [llength $ranked] registers, mean arrival [join [lmap corner $corners {format "%s %.3f" $corner $mean($corner)}] {, }] ns"
      lappend notes "#   reference $pin"
      lappend notes "#   at [join [lmap corner $corners {format "%s %.3f" $corner [dict get $times $corner]}] {, }] ns, at most [format %.1f [expr {$distance * 1000}]] ps from the mean"
    }

    set file [open $::env(VIEW_SDC) w]
    puts $file "# generated by scripts/views/write_sdc.tcl (make views) from constraints/$design.$mode.sdc"
    puts $file "# and constraints/$design.ports.sdc, which it reads in place of the sourced file"
    puts $file "# the port budgets count from the mean clock arrival at the registers of $design after its"
    puts $file "# clock tree, so each clock's reference pin is the register nearest that mean at every corner,"
    puts $file "# as measured with these constraints on the hand-off netlist $design.v and on ${design}_CORNER.spef"
    puts $file [join $notes \n]
    puts $file ""
    puts -nonewline $file [resolve_sdc $references]
    close $file
  }

  default {
    error "unknown VIEW_STEP $::env(VIEW_STEP)"
  }
}
