# input: sky130_partition.registers
# expect: registers
# shows: partition: registers of ihp and sky130 differ: 1 only in the first, such as g_bank\[0\].u_controller.read_counts\[29\]
/^g_bank\[0\]\.u_controller\.read_counts\[29\]	/d
