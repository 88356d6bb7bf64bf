# the top's functional session found no data pin
# file: shg_top.func.dump
# expect: no result
/^pin\t/d
