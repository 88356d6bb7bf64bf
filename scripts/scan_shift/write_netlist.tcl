# the platform's technology LEF names the via rules that the layout's DEF uses
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro [split $::env(NETLIST_MACROS)] {
  if {[file exists $platform/$macro.lef]} {
    read_lef $platform/$macro.lef
  } else {
    read_lef $kit/$macro.lef
  }
}

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
