# the fast shift SDC's reference pin renamed to one the netlist lacks
# level: shg_top
# file: shg_top_fast.shift.sdc
# expect: 2 the timer cannot read
s/-reference_pin \[get_pins {/-reference_pin [get_pins {u_missing./
