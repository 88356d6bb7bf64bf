# expect: pin sides
/^    - scan_out\[5\] + NET/,/;$/s/( [0-9]* [0-9]* ) N ;$/( 100 400000 ) N ;/
