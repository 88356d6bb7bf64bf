source flow/shg_partition/setup.tcl

read_libraries $corner
read_db $::env(PLANT_SOURCE)
set block [ord::get_db_block]
setup_wires

# buffers that drive a bank's address or enable pins, longest wire first
set drivers {}
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $bank_master} {
    continue
  }
  foreach pin [$bank getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![regexp {^A_(ADDR|MEN|WEN|REN)} [[$pin getMTerm] getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach source [$net getITerms] {
      set inst [$source getInst]
      if {[$source isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        dict set drivers [$inst getName] [[$net getWire] getLength]
      }
    }
  }
}
set longest [lrange [lsort -integer -decreasing -stride 2 -index 1 $drivers] 0 7]
if {[llength $longest] != 8} {
  error "fewer than four buffers drive the banks' address and enable pins"
}

# the four cut to the smallest buffer, and their nets routed again
set smallest [[ord::get_db] findMaster sg13g2_buf_1]
global_route -start_incremental
foreach {name length} $longest {
  set inst [$block findInst $name]
  puts "plant $name [[$inst getMaster] getName] to sg13g2_buf_1, [ord::dbu_to_microns $length] um"
  $inst swapMaster $smallest
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $build/route/drc.rpt
write_stage route
