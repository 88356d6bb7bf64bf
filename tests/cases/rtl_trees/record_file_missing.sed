# input: sky130_partition.sources
# expect: common
# shows: sky130 partition did not read rtl/common/shg_skid.sv
/  rtl\/common\/shg_skid\.sv$/d
