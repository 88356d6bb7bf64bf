# input: rtl/sky130/shg_queue_ram.sv
# expect: ports
# shows: modules differ: 1 only in the first, such as shg_queue_ram; 1 only in the second, such as shg_carry_ram
s/^module shg_queue_ram /module shg_carry_ram /
