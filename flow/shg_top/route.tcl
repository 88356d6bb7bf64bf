source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(STAGE_IN) 1
set_propagated_clock [all_clocks]
set out $::env(STAGE_OUT)
file mkdir $out

# antenna diodes at the partitions
# the partition abstract carries no antenna figures, so the router's check sees
# neither the gates behind its inputs nor the drivers behind its outputs, and a
# diode goes beside each partition input and beside each gate that a partition
# drives, except on the clock nets, whose tree is already built
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc place_diode {block diode net pin} {
  set box [$pin getBBox]
  set inst [odb::dbInst_create $block $diode antenna_[$net getId]_[$pin getId]]
  [$inst findITerm A] connect $net
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
foreach partition [instances_of $partition_master] {
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isInputSignal]} {
      place_diode $block $diode $net $pin
      incr diodes
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        place_diode $block $diode $net $load
        incr diodes
      }
    }
  }
}
global_connect
detailed_placement
puts "antenna diodes at the partitions: $diodes"

# a buffer at each port whose net still meets anything but buffers, a partition pin or
# an antenna diode included, so that every port sees exactly one buffer
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT} || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$master isBlock] || ![get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  incr port_buffers
  if {$direction eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    continue
  }

  # the driver of an output and the logic inside that reads it move to a net of their
  # own, and the port keeps its net, which the netlist names after it, with the new
  # buffer as its only pin
  set inner [odb::dbNet_create $block output_port_net_$port_buffers]
  foreach pin [$net getITerms] {
    $pin disconnect
    $pin connect $inner
  }
  set buffer [odb::dbInst_create $block $buffer_master output_port_buffer_$port_buffers]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "port buffers: $port_buffers"

# the diodes and port buffers add loads, so the electrical limits are repaired again
estimate_parasitics -placement
repair_design
detailed_placement

# global routing, and repair on its wires
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
read_constraints {estimate_parasitics -global_routing}
global_route -start_incremental
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin

# detailed routing
# decaps and fill go in first, since cells added next to finished wires can break spacing
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

# the database is written ahead of extraction, which drops the router's patches
write_stage $out

# routed timing from extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/shg_top.spef
read_spef $out/shg_top.spef
read_constraints {read_spef $out/shg_top.spef}
report_checks -corner slow -path_delay max -group_path_count 50 -format summary > $out/setup_summary.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 50 -format summary > $out/hold_summary.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_stage route $out/route.rpt
