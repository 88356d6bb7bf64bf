# worst transition of every data pin at each corner, on a final layout with the
# nominal SPEF scaled as sign-off scales it
set here [file dirname [info script]]
source $here/../../flow/lib/parasitics.tcl

set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(SLEW_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SLEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# the scaled copies are large, so each goes once it is read
set out $::env(SLEW_OUT)
foreach corner $corners spef [write_corner_spefs $::env(SLEW_SPEF) [file rootname $out] $corners] {
  read_spef -corner $corner $spef
  file delete $spef
}

proc worst_slew {vertex scene} {
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max false 6])}]
  }
  return $worst
}

proc pin_net {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  return $net
}

# data pins
set floor $::env(SLEW_NET_FLOOR)
set dump [open $out w]
set slow_nets {}
set iterator [sta::vertex_iterator]
while {[$iterator has_next]} {
  set vertex [$iterator next]
  set pin [$vertex pin]
  if {[sta::is_clock $pin]} {
    continue
  }
  set slews [lmap scene [sta::scenes] { worst_slew $vertex $scene }]
  set net [pin_net $pin]
  set net_name [expr {$net eq "NULL" ? "-" : [get_full_name $net]}]
  puts $dump [join [list pin [get_full_name $pin] [$pin is_driver] $net_name {*}$slews] \t]
  if {$net ne "NULL" && [lindex $slews 0] > $floor} {
    dict set slow_nets $net_name 1
  }
}
$iterator finish

# driver, fanout and length of each net with a slow pin
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach name [dict keys $slow_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set instance [$driver getInst]
    set driver_name [$instance getName]/[[$driver getMTerm] getName]
    set cell [[$instance getMaster] getName]
    set box [$driver getBBox]
  } else {
    set port [$net get1stBTerm]
    set driver_name [$port getName]
    set cell port
    set box [$port getBBox]
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  set terms [$net getTermBBox]
  set hpwl [expr {double([$terms dx] + [$terms dy]) / $dbu}]
  set fanout [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu}]
  puts $dump [join [list net $name $driver_name $cell $fanout \
    [format %.1f $length] [format %.1f $hpwl] [format %.1f $x] [format %.1f $y]] \t]
}
puts $dump "end"
close $dump
