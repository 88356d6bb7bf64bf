# sign-off's capacitance spread for the max and min RC corners
set corner_cap_scale {slow 1.12 typ 1 fast 0.88}

# the kit's extraction rules are nominal only, so each corner's SPEF is the nominal
# one with its capacitance unit scaled, as sign-off writes its own; resistance stays
proc write_corner_spefs {nominal prefix corners} {
  global corner_cap_scale
  set files {}
  foreach corner $corners {
    set scale [dict get $corner_cap_scale $corner]
    set source [open $nominal]
    set file ${prefix}_$corner.spef
    set target [open $file w]
    set found 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set found 1
      }
      puts $target $line
      if {[string match {\*NAME_MAP*} $line]} {
        break
      }
    }
    fcopy $source $target
    close $source
    close $target
    if {!$found} {
      file delete $file
      error "no capacitance unit of 1 PF in the header of $nominal"
    }
    lappend files $file
  }
  return $files
}
