# file: rtl/common/shg_rdo_output.sv
# expect: rdo_valid
0,/^      rdo_valid <= 1'b0;$/{/^      rdo_valid <= 1'b0;$/d}
