# input: sky130_flat.registers
# expect: registers
# shows: sky130 flat: u_partition2 differs from the partition
/^u_partition2\.g_bank\[0\]\.u_controller\.capture_data\[12\]	/d
