# Martigues-SHG top level with four hardened partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the estimate of 18,000, partitions not counted

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail, each partition has the other half

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_rdo"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# event port, west edge
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 20

# readout port, east edge
[[timing.port]]
name = "rdo_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained rate over uniform bins, from the workload run of the testbench
[[goal]]
figure = "bench_events_per_cycle"
min = 2.0

# the block outline, fixed at RTL freeze from the measured utilization: 3066.24 x 2052.54 um (ratio 1.494), inside the 7 mm2 slot
[[goal]]
figure = "die_area_um2"
max = 6293600

# power at the full event rate: the bench's workload window of two events per cycle
# over uniform bins (its FIGURE lines workload_from_ns and workload_to_ns)
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# with the four partitions at their own runs' figures, recovered from the
# 71.6 mW that release 1.0 gives in that window (11.77 mW of the top's own)
[[goal]]
figure = "power_mw"
max = 61.0
