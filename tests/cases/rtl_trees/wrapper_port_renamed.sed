# input: rtl/sky130/shg_sync.sv
# expect: ports
# shows: shg_sync: port ('d', 'input', 1) on ihp against ('data', 'input', 1) on sky130
s/^\(  input  logic \)d,$/\1data,/
s/stage <= d;/stage <= data;/
