# file: rtl/common/shg_partition.sv
# expect: 9 some fail
# four more registers on the credit input, one cycle past the eight credits
/^  logic credit_return;/a\
  logic [3:0] credit_delay;
s/^\(\s*\)credit_return <= 1'b0;/&\n\1credit_delay <= 4'b0000;/
s/^\(\s*\)credit_return <= rec_credit;/\1credit_delay <= {credit_delay[2:0], rec_credit};\n\1credit_return <= credit_delay[3];/
