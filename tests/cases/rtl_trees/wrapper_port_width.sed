# input: rtl/sky130/shg_table_ram.sv
# expect: ports
# shows: shg_table_ram: port ('address', 'input', 8) on ihp against ('address', 'input', 9) on sky130
s/^\(  input  logic \)\[7:0\]\(  address,\)$/\1[8:0]\2/
