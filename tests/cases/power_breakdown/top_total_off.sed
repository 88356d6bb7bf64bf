# the carry queue's SRAM raised from about 0.56 mW to 5 mW
# level: shg_top
# input: instances
# expect: the instances add up to
s/^\(u_queue_ram\.u_macro\t\([^\t]*\t\)\{4\}\)[^\t]*$/\10.005/
