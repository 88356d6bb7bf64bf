# expect: routing layers
0,/+ ROUTED TopMetal1 /s//+ ROUTED TopMetal2 /
