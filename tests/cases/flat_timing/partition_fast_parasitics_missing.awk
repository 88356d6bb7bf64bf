# file: shg_partition/parasitics/fast_1p32V_m40C.spef
# expect: outputs
# a sign-off run that wrote no parasitics of the fast corner
{ next }
