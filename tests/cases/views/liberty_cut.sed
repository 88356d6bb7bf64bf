# the partition's slow Liberty cut off inside its first cell, as the top reads it
# level: shg_top
# file: shg_partition_slow.lib
# expect: 2 the timer cannot read
/^ *cell *(/,$d
