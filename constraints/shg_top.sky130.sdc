set driver_cell sky130_fd_sc_hd__buf_4
source [file join [file dirname [info script]] shg_top.func.sdc]

# the sky130 SRAMs come with a typical view only, so their delays take a 10% late derate in place of 5%
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
