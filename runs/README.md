# Runs

One row for each layout run of a level. Setup slack is at the slow corner (1.08 V, 125 C) with 5% derates and the 3% uncertainty, hold at the fast corner, both with extracted parasitics once routed. Overflow is the global router's overflow over real capacity, and DRC counts the router's own violations. Area is standard-cell area without fill. The flow commit is the commit of the flow and RTL that the run used.

| Run | Level | Flow commit | Stage reached | WNS (ns) | TNS (ns) | Hold (ns) | Overflow | DRC | Cells | Area (um2) |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | shg_partition | d366c48 | placement, channels unfenced | -1.08 | | | | | | |
| 2 | shg_partition | d366c48 | detailed route | +0.448 | 0 | +0.053 | 0 | 0 | 33,181 | 549,065 |
| 3 | shg_top | c0fce0c | detailed route, spine 168.4 um | +0.391 | 0 | +0.046 | 0 | 0 | 11,853 | 223,570 |

Records of the runs that decided something:

- [shg_partition/channel_regions.rst](shg_partition/channel_regions.rst): the channels between the banks are fenced to their own read-modify-write datapath (runs 1 and 2)
- [shg_top/spine_height.rst](shg_top/spine_height.rst): the spine's height is set by the carry queue, not by the 64% utilization (run 3)
