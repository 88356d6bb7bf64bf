# chains of the top's own flops, numbered on from the partitions' chains
# where synthesis left a buffer on the tied scan output, the buffer is kept and
# takes the chain in place of the constant
proc top_scan_stitch {block flops chain_numbers band report} {
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list $inst \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  foreach group [scan_split $located [llength $chain_numbers]] index $chain_numbers {
    set chain [scan_order $group $band]

    # the chain starts at its end nearer the scan input, because a long wire from
    # that port costs hold buffers after routing
    set port_box [[lindex [[$block findBTerm scan_in\[$index\]] getBPins] 0] getBBox]
    set port_x [ord::dbu_to_microns [$port_box xMin]]
    set port_y [ord::dbu_to_microns [$port_box yMin]]
    set first [lsearch -index 0 -inline $located [lindex $chain 0]]
    set last [lsearch -index 0 -inline $located [lindex $chain end]]
    if {hypot([lindex $last 1] - $port_x, [lindex $last 2] - $port_y) < hypot([lindex $first 1] - $port_x, [lindex $first 2] - $port_y)} {
      set chain [lreverse $chain]
    }

    # a chain never ends on the first stage of a synchronizer
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
      if {![is_synchronizer_first_stage [[lindex $chain $k] getName]]} {
        break
      }
    }
    if {$k < $last} {
      set keep [lindex $chain $k]
      set chain [concat [lreplace $chain $k $k] [list $keep]]
    }

    set previous [port_net $block scan_in\[$index\]]
    foreach inst $chain {
      set pin [$inst findITerm SCD]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $previous
      set previous [scan_output_net $block $inst]
    }

    set port [$block findBTerm scan_out\[$index\]]
    set driver ""
    foreach pin [[$port getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver ne "" && [get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} {
      set input [lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
      $input disconnect
      $input connect $previous
    } else {
      $port disconnect
      $port connect $previous
    }

    puts $report "chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  }
}
