# file: rtl/common/shg_partition.sv
# expect: 8 0 pass
# three more registers on the credit input, a loop that the eight credits still cover
/^  logic credit_return;/a\
  logic [2:0] credit_delay;
s/^\(\s*\)credit_return <= 1'b0;/&\n\1credit_delay <= 3'b000;/
s/^\(\s*\)credit_return <= rec_credit;/\1credit_delay <= {credit_delay[1:0], rec_credit};\n\1credit_return <= credit_delay[2];/
