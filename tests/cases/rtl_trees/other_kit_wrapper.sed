# input: sky130_top.sources
# expect: wrappers
# shows: sky130 top read rtl/ihp/shg_clock_gate.sv beyond rtl/sky130
s/  rtl\/sky130\/shg_clock_gate\.sv$/  rtl\/ihp\/shg_clock_gate.sv/
