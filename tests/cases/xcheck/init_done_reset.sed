# file: rtl/common/shg_partition_control.sv
# expect: init_done
0,/^      init_done <= 1'b0;$/{/^      init_done <= 1'b0;$/d}
