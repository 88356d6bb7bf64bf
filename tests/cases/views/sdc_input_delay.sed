# the event inputs' external delay raised from 5.2 to 7.5 ns in the slow functional SDC
# level: shg_top
# file: shg_top_slow.func.sdc
# expect: 1 setup slack of func
s/^set_input_delay {\*}\$core -max 5\.2 \$inputs$/set_input_delay {*}$core -max 7.5 $inputs/
