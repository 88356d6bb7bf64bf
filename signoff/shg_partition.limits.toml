# Martigues-SHG counter partition (four copies in shg_top)
kind = "block"
kit = "ihp-sg13g2"
cells = 55000                  # twice the estimate of 27,500

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail, the top has the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# the partition outline, fixed at RTL freeze from the measured utilization: 1511.04 x 930.72 um
[[goal]]
figure = "die_area_um2"
max = 1406400

# power at the full event rate: the bench's workload window of two events per cycle
# over uniform bins (its FIGURE lines workload_from_ns and workload_to_ns)
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# recovered from the 14.97 mW that release 1.0 gives in that window
[[goal]]
figure = "power_mw"
max = 12.5
