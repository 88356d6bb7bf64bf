# file: rtl/common/shg_pkg.sv
# expect: 5 some fail
# four rows in each top record fifo and four credits, fewer than the loop
s/^\(\s*localparam int TOP_RECORD_DEPTH = \)8;/\14;/
