# the clock period cut from 8.0 to 7.6 ns in the partition's slow functional SDC,
# which leaves negative setup slack with the kit's cell Liberty
# level: shg_partition
# file: shg_partition_slow.func.sdc
# expect: 1 is negative with the kit's cell Liberty
s/^create_clock -name clk_core -period 8\.0 \[get_ports clk_core\]$/create_clock -name clk_core -period 7.6 [get_ports clk_core]/
