# a slow transition of the top that is not a number
# file: shg_top.shift.dump
# expect: no result
0,/^pin\t/s/^\(pin\t[^\t]*\t[01]\t[^\t]*\t\)[^\t]*/\1INF/
