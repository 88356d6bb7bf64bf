# expect: pin sides
/^    - clk_rdo + NET/,/;$/s/PLACED ( [0-9]* \([0-9]*\) ) N ;$/PLACED ( 360 \1 ) N ;/
