# file: rtl/common/shg_record_fifo.sv
# expect: none none fail
# the top never returns a credit, so no round trip can be measured
s/^\(\s*\)rec_credit <= pop;/\1rec_credit <= 1'b0;/
