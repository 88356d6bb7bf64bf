# clock network of a final layout at each corner, from the nominal SPEF scaled as
# sign-off scales it
set here [file dirname [info script]]
source $here/../../flow/lib/parasitics.tcl
source $here/../../flow/lib/reports.tcl
source $here/details.tcl

set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(CLOCK_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set out $::env(CLOCK_OUT)
file mkdir [file dirname $out]
foreach corner $corners spef [write_corner_spefs $::env(CLOCK_SPEF) [file rootname $out] $corners] {
  read_spef -corner $corner $spef
}
report_clock_tree $out

# nets by kind, the ends of each tree and sign-off's skew pair
set walk [walk_clock_nets [ord::get_db_block]]
set report [open $out a]
report_clock_nets $report $walk
report_clock_ends $report $walk $corners 5
report_signoff_skew $report $::env(CLOCK_SIGNOFF) $corners
close $report
