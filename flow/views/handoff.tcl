source [file join [file dirname [info script]] .. lib parasitics.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design $::env(VIEW_DESIGN)
set out $::env(VIEW_OUT)
set_thread_count $::env(VIEW_THREADS)

foreach lef $::env(VIEW_LEF) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# netlists
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v

# cut resistances as the technology LEF gives them, which the timer's extraction
# uses too; the database holds the platform's lower estimates from the layout flow
set file [open $platform/lef/sg13g2_tech.lef]
set tech_lef [read $file]
close $file
foreach {match name body} [regexp -all -inline -line {^LAYER (\S+)\n((?:(?!END).*\n)*?)END \1} $tech_lef] {
  if {[regexp {TYPE\s+CUT} $body] && [regexp -line {^\s*RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    puts "cut $name [$layer getResistance] ohm, set to $ohms ohm"
    $layer setResistance $ohms
  }
}

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $out/$design.nominal.spef
write_spef $nominal
write_corner_spefs $nominal $out/$design $::env(VIEW_CORNERS)
file delete $nominal
