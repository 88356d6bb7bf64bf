set design $::env(VIEW_DESIGN)
set summary [open $::env(VIEW_SUMMARY) w]

foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# annotation and constraints as the timer took them; a driver whose net has no
# load, such as an SRAM output left open, has no wire and counts for nothing
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  error "no count of unannotated drivers in: $text"
}
set unannotated 0
set listed 0
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listed 1
    continue
  }
  if {!$listed || ![regexp {^\s+(\S+)$} $line -> name]} {
    set listed [expr {$listed && [string trim $line] eq ""}]
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    continue
  }
  incr unannotated
  puts "unannotated driver $name"
}
puts $summary "unannotated_drivers $unannotated"
with_output_to_variable text {check_setup -unconstrained_endpoints -loops -generated_clocks}
set text [string trim $text]
puts $text
puts $summary "check_setup_lines [expr {$text eq "" ? 0 : [llength [split $text \n]]}]"

# worst slack and its path
foreach {side name} {max setup min hold} {
  with_output_to_variable text [list report_worst_slack -$side -digits 6]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "no $name slack in: $text"
  }
  puts $summary "${name}_slack_ns $slack"
  report_checks -path_delay $side -digits 3 -fields {slew cap}
}
close $summary
