# expect: keep-outs
0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 100000 800000 )/
