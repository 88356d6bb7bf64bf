set design $::env(VIEW_DESIGN)
set summary [open $::env(VIEW_SUMMARY) w]

foreach lef $::env(VIEW_LEF) {
  read_lef $lef
}
read_lef $::env(VIEW_ABSTRACT)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the LEF $::env(VIEW_ABSTRACT) holds no macro $design"
}
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr pins
  }
}
puts $summary "lef_class [$master getType]"
puts $summary "lef_width_um [ord::dbu_to_microns [$master getWidth]]"
puts $summary "lef_height_um [ord::dbu_to_microns [$master getHeight]]"
puts $summary "lef_signal_pins $pins"

# one instance of the macro in a design of its own, as a level above would place it
set width [$master getWidth]
set height [$master getHeight]
set def $::env(VIEW_WORK)/place_$design.def
set file [open $def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN holder ;\nUNITS DISTANCE MICRONS [[ord::get_db_tech] getDbUnitsPerMicron] ;"
puts $file "DIEAREA ( 0 0 ) ( [expr {$width + 20000}] [expr {$height + 20000}] ) ;"
puts $file "COMPONENTS 1 ;\n- u_$design $design + FIXED ( 10000 10000 ) N ;\nEND COMPONENTS\nEND DESIGN"
close $file
read_def $def
set inst [[ord::get_db_block] findInst u_$design]
if {$inst eq "NULL"} {
  error "the macro $design could not be placed from $def"
}
set terms 0
foreach term [$inst getITerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr terms
  }
}
puts $summary "placed_signal_terms $terms"
close $summary
