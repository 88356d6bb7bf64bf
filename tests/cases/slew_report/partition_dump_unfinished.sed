# the partition's session stopped before the end of its dump
# file: shg_partition.func.dump
# expect: no result
/^end$/d
