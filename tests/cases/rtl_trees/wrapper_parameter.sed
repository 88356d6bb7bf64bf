# input: rtl/ihp/shg_sync.sv
# expect: ports
# shows: shg_sync: parameters \['logic RESET_LEVEL'\] on ihp
s/RESET_VALUE/RESET_LEVEL/g
