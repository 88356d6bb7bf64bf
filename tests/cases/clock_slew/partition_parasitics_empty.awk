# file: shg_partition.spef
# expect: no result session ended with exit
# a layout whose parasitics were never written
{ next }
