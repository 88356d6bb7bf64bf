set here [file dirname [info script]]
source $here/../../flow/lib/parasitics.tcl
source $here/../../flow/lib/reports.tcl

set design $::env(CLOCK_SLEW_DESIGN)
set corner $::env(CLOCK_SLEW_CORNER)
set out $::env(CLOCK_SLEW_OUT)
file mkdir $out

# views of this corner
foreach library $::env(CLOCK_SLEW_LIBS) {
  read_liberty $library
}

# one level's final layout, or the top with the four partitions inside
set copies {u_partition0 u_partition1 u_partition2 u_partition3}
if {$design eq "flat"} {
  foreach lef $::env(CLOCK_SLEW_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CLOCK_SLEW_PARTITION_NETLIST)
  read_verilog $::env(CLOCK_SLEW_TOP_NETLIST)
  link_design -hier shg_top
  read_spef $::env(CLOCK_SLEW_TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(CLOCK_SLEW_PARTITION_SPEF)
  }
} else {
  read_db $::env(CLOCK_SLEW_ODB)
  read_spef [write_corner_spefs $::env(CLOCK_SLEW_SPEF) $out/parasitics [list $corner]]
}

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]

# class of a pin that a clock reaches
proc pin_class {pin} {
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {$cell eq ""} {
    return other
  }
  foreach {property class} {is_memory sram is_macro partition is_clock_gate gate is_buffer buffer is_inverter buffer} {
    if {[get_property $cell $property]} {
      return $class
    }
  }
  if {[get_property $pin is_clock]} {
    return register
  }
  return other
}

# every leaf pin of the clock network, with its worse transition of rise and fall
set report [open $out/pins.txt w]
set found 0
set clock_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [llength [get_property $pin clocks]] == 0} {
    continue
  }
  puts $report [format "pin %s %.4f %s" [pin_class $pin] [get_property $pin slew_max] [get_full_name $pin]]
  dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
  incr found
}

# On the flat design the edge delivered at each partition's clock port is read at the
# first pins inside it, because a hierarchical pin has no transition of its own.
if {$design eq "flat"} {
  foreach copy $copies {
    foreach pin [get_pins -quiet -of_objects [get_nets $copy/clk_core]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        puts $report [format "pin partition %.4f %s" [get_property $pin slew_max] [get_full_name $pin]]
        incr found
      }
    }
  }
}

# cells of the tree found by walking the layout's nets, to compare with the pins above
if {$design ne "flat"} {
  lassign [clock_network_cells [ord::get_db_block]] buffers gates sinks
  set total 0
  foreach count [dict values $buffers] {
    incr total $count
  }
  puts $report "network buffers $total gates $gates sinks $sinks"
}

# clock nets that carry a load and no parasitics
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated {}
set annotation [open $out/annotation.rpt]
foreach line [split [read $annotation] \n] {
  if {[regexp {^Found .* partially} $line]} {
    break
  }
  if {[string match " *" $line]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $line]]]
    if {[llength $net] > 0 && [dict exists $clock_nets [get_full_name $net]]} {
      lappend unannotated [get_full_name $net]
    }
  }
}
close $annotation
set unannotated [lsort -unique $unannotated]
puts $report "unannotated [llength $unannotated] [lrange $unannotated 0 4]"
puts $report "end $found"
close $report
