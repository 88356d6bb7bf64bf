# input: ihp_top.sources
# expect: common
# shows: ihp top did not read rtl/common/shg_map.sv
# the top's list without the mapping, as a list cut short by a wrong pattern would be
/^rtl\/common\/shg_map\.sv$/d
