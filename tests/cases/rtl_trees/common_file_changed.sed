# input: sky130_top.sources
# expect: common
# shows: sky130 top read another version of rtl/common/shg_frame_count.sv
# the sum of another version, as a run before an edit of the file would record it
s/^fe64ec452757\([0-9a-f]*  rtl\/common\/shg_frame_count\.sv\)$/000000000000\1/
