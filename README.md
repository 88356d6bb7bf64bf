# Martigues-SHG

Martigues-SHG is the sinogram histogrammer of a PET acquisition chip, ported from sky130 to IHP SG13G2. It takes two 32-bit coincidence events per 8 ns cycle on its west edge, maps each one to a bin of this chip's quarter of the scanner (85 planes by 48 angles by 64 radial bins, a quarter of 261,120), and counts it in one of 65,536 8-bit counters held in sixteen single-port SRAMs. A counter that wraps sends a carry record to the board, and a frame marker empties every counter into the 64-bit readout stream on the east edge in a 100 MHz clock of its own. The top level `shg_top` holds the event input, the mapping, the frame controller and the carry queue, and four copies of the hardened partition `shg_partition` hold the counters.

![Top level, routed, with the four partitions and the spine](doc/pictures/shg_top.png)

Release 1.2. Both levels pass the whole sign-off, `shg_partition` and then `shg_top`, each ending in SIGNOFF PASS, with every data pin held to 1.0 ns of transition and every clock-tree pin to 0.22 ns. Power is counted at the full event rate, over the testbench's window of two events per cycle, and meets its goals: 10.01 mW in each partition against 12.5 mW, and 51.62 mW for the whole block against 61.0 mW. The top's ECO stage evens out the leaves of its clk_core tree on the routed design, which took the top's register clock spread from 0.175 to 0.145 ns. Two items stay open: the top's start utilization, which the sign-off command does not measure, and the 0.15 ns input transition at the partition's clock pin, which its constraints cannot state under the sign-off command's rules (tried again with sign-off 1.6d). Every other own check passes. The section Release 1.2 lists what is closed and open.

## Targets and results

Figures come from the release run of `make signoff` on a clean checkout of 08cae7e (run record Release 1.2), which rebuilt both levels, ran the whole sign-off at each (runs 66 and 67 of [runs/](runs/README.md)) and reproduced the figures that runs 40 and 62 recorded. Setup is timed at the slow corner (1.08 V, 125 C) with 5% derates and the 3% uncertainty, hold at the fast corner, both on extracted parasitics.

| Target | Specification | shg_partition | shg_top | Run or check |
|---|---|---|---|---|
| core clock, setup | 125 MHz (8.0 ns) | +0.749 ns | +0.529 ns | sign-off slack, both modes, all corners |
| readout clock, setup | 100 MHz (10.0 ns) | | in the top's slack above | sign-off slack |
| scan shift | 25 MHz (40 ns) | +16.923 ns | +6.907 ns | sign-off slack, mode shift |
| hold | 50 ps uncertainty, fast corner | +0.069 ns | +0.124 ns | sign-off slack |
| event port | 5.2 ns input and output delay | | met | sign-off sdc and slack |
| readout port | 4.5 ns input and output delay | | met | sign-off sdc and slack |
| throughput | 2.0 events per cycle over uniform bins | | 2.000 | testbench run workload |
| event-to-merge latency | at most 7 cycles | | 6 cycles | make check-latency |
| record credit round trip | covered by 8 credits | | 5 cycles, no credit stall | make check-credit |
| flat timing over both levels | no negative slack | | setup +0.471 ns, hold +0.055 ns | make check-flat-timing, on the sign-off netlists and corner parasitics |
| antennas across the partitions' edges | no marker of the kit's rules | | 0 markers on the merged GDS | make check-antenna |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 shape | no TopMetal2 shape | make check-tm2 |
| outline | about 3:2, inside 7 mm2, at most the die area fixed at RTL freeze | 1511.04 x 930.72 um, 1,406,355 um2 | 3066.24 x 2041.20 um, 1.50, 6,258,809 um2 | floorplan check, sign-off goals |
| utilization at start | 62% and 64%, within the floorplan check's 2 points | 60.7% | **58.5% (missed)** | floorplan check |
| channels between partitions | at most 25 um | | 24.96 um | floorplan check |
| static IR drop | 2% per rail over both levels | 0.045% | 0.077%; 0.122% summed over both levels | sign-off ir, make check-ir-sum |
| power at the full event rate | at most 12.5 mW and 61.0 mW (goals in the limits) | 10.01 mW | 51.62 mW with the four partitions | sign-off power, workload window; make power-breakdown |
| cells | 55,000 and 36,000 at most | 26,727 | 6,817 | synthesis |
| DRC and LVS | clean, no waiver | clean | clean, partitions as signed-off blocks | sign-off drc, lvs |
| coverage | 90% lines and branches | 100%, 100% | 99.7%, 99.3% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% | 86.7%, 90% | sign-off mutants |
| scan chains | one domain each, at most about 1,000 flops | 6 of 696 to 697 | 3 of 597, 1 of 301 | make check-floorplan, make check-scan-shift |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | standalone slack within 13 ps of sign-off, positive with the kit's cell Liberty | within 46 ps of sign-off, positive with the kit's cell Liberty | make check-views |
| sky130 reference | netlist passes the full testbench | | 4 of 4 runs pass | make sim-sky130-netlist |
| data transition | at most 1.0 ns, every mode and corner | 0.829 ns at slow, 0 pins over | 0.842 ns at slow, 0 pins over | sign-off electrical, make slew-report |
| clock-tree transition | 0.22 ns at slow, 150 ps at typical at the registers | 0.194 ns, 0.068 ns at the registers | 0.204 ns, 0.083 ns at the registers; 0.211 ns flat | make check-clock-slew |
| edge at a partition's clock pin | at most 0.15 ns at slow, set in the partition's constraints | **not set in the constraints (open)** | 0.073 ns delivered | make check-clock-slew, top and flat |
| spacing rule on trunk clock nets | every non-leaf clock net | 410 of 410 | 234 of 234, no exception | make clock-report |
| clk_rdo insertion delay | within 0.05 ns of release 1.0's at each corner | | +0.027, +0.022, +0.022 ns at slow, typ, fast | sign-off clocks, make clock-report |
| register clock spread | the registers that set it named, each tree's own spread reduced | 0.337 ns (0.612 in release 1.1) | 0.145 ns (0.175 in release 1.1) | sign-off clocks; run records Transition limits and clock nets, Spread of the top's clock tree |

The floorplan check allows 2 points around each start utilization. The partition needs that tolerance, because its width moves in steps that keep the mirrored copies' supply straps aligned with a channel of at most 25 um, and the nearest width to 62% starts it at 60.7% (specification, section Sizes and margins). The top misses even with it: the carry queue, 136.97 um tall like every 256-word two-port macro of the kit, sets the spine's height.

## Building

The test command is `make ci`, which `.ci/run` calls after installing any missing Debian package that it uses. At both levels it runs the bench, its coverage and mutants and the sources' checks, synthesis with its equivalence proof, the sky130 syntheses with the check that both kits read one RTL tree, the layout flow to GDS through the ECO stage with the LEF and timing views, the early sign-off on each placed layout, and the sign-off layout and timing groups on the routed layout. It also runs the floorplan and scan target check, the scan shift through every chain, the four-state run, the latency and credit checks, flat timing, the clock trees' transitions by level and flat, the data transition report, the TopMetal2 spacing, the antenna check and the equivalence of the last netlists to the RTL. It prints a line per step and closes with each step's verdict and the count of passed and failed steps.

| Target | What it builds or runs |
|---|---|
| `make sim` | every testbench run in the simulator (`make sim TEST=resets SEED=2` for one) |
| `make model` | the Murphi models of the bank pipeline and the frame ordering (outside CI) |
| `make synth` | synthesis of the partition, the top and the sky130 reference, by level and flat |
| `make kits-table` | the table of cells and macro area by level on both kits, written into `doc/kits.rst` |
| `make check-rtl-trees` | both kits' syntheses read the same common RTL and differ only in the wrappers |
| `make partition-final partition-views` | the partition from floorplan through its ECO stage to GDS, and its LEF and timing views |
| `make top-final top-views` | the top from floorplan through its ECO stage to GDS, and its LEF, SPEF and timing views |
| `make top-picture` | the pictures of the top and of both ends of its spine in `doc/pictures` |
| `make views` | the hand-off views of both levels in `build/views`, with an index |
| `make check-views` | every hand-off view read back, and the standalone SDC timed against sign-off's slack |
| `make pin-tables signoff-figures` | the generated tables of the integration notes |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make check-latency check-credit` | the event-to-merge latency and the record path's credit round trip |
| `make eq-final` | the last netlist of each level proved equal to the RTL |
| `make sim-sky130-netlist` | the full testbench on the sky130 reference netlist |
| `make power-breakdown` | the power of each level by unit and kind, from its last whole sign-off run |
| `make clock-report` | the clock buffers by cell, the clock nets with and without the spacing rule, and the arrival at the registers per corner with the registers at each end of every tree, on the final layouts |
| `make check-clock-slew` | the transition at every clock-tree pin of both levels and of the flat design, per mode and corner, against 0.22 ns at slow, 150 ps at typical at the registers and 0.15 ns at each partition's clock pin |
| `make slew-report` | the data pins over 0.52, 0.64 and 1.0 ns per level, mode and corner, with the slow nets' drivers and lengths |
| `make eco-planted-partition eco-planted-top` | the ECO stage on planted copies of the routed layouts (outside CI) |
| `make signoff` | every level rebuilt to GDS, a whole sign-off at each level and every own check, closing with a line a level and check (outside CI) |

Each stage writes its database under `build/`, and is redone only when the content of its inputs changes. `build/` may be a link to a folder elsewhere.

## Tools

The project needs the installed `signoff` command, which is its sign-off: `signoff run signoff/shg_partition.toml` and then `signoff run signoff/shg_top.toml`. Synthesis, the router, the simulator and the equivalence checker, with their versions and the step each one runs, are described in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures, OpenSTA times the hand-off views, KLayout merges the GDS and runs the antenna check, and Verilator, Yosys and the PDK's models serve the sign-off command. The IHP SG13G2 PDK is read from `$PDK_ROOT`.

## Documents

- [Specification](doc/specification.rst): the design, its floorplan and clocking, and the sizes and margins derived
- [Interface](doc/interface.rst): ports, registers, word and record formats, and the order rules, enough to verify from
- [Integration notes](doc/integration.rst): outline, pins, power, clocks, resets, scan, crossings and the hand-off views
- [Design review](doc/design_review.rst): the review cases, their fixes and the runs that cover them
- [Runs](runs/README.md): the table of layout and sign-off runs and a record of each run that decided something
- [Kits](doc/kits.rst): cells and macro area by level on IHP and sky130, the check that both kits read one RTL tree, and the sky130 reference's testbench results

## Release 1.2

The figures above are those of the release run at commit 08cae7e (run record Release 1.2), which reproduced the figures of the whole sign-off runs 40 and 62. Release 1.2 was first released at d2d2082; the top's ECO stage has since evened out its clock leaves (run record Spread of the top's clock tree), the layout flow and the floorplan check now find a synchronizer's first stage by one rule, which left the chains and both layouts unchanged (run record Synchronizer first stages and the chains' ends), and the release run was made again. Release 1.2 sets transition limits in the constraints of both levels, puts the router's double-spacing rule on every trunk clock net, and brings clk_rdo's insertion delay back to release 1.0's.

- Limits, in the func and shift constraints of both levels and derived in the specification (section Transition limits), with the figures of release 1.1 and 1.2 at the slow corner:

  | Limit | shg_partition 1.1 | shg_partition 1.2 | shg_top 1.1 | shg_top 1.2 |
  |---|---|---|---|---|
  | data pins, 1.0 ns | 639 pins over, worst 2.123 ns | none over, worst 0.829 ns | 379 over, worst 1.526 ns | none over, worst 0.842 ns |
  | data pins over 0.64 ns | 1,695 | 226 | 1,924 | 177 |
  | clock-tree pins, 0.22 ns | 16 over, worst 0.544 ns | none over, worst 0.194 ns | 1 over, worst 0.235 ns | none over, worst 0.204 ns |

  The long nets came from the flow: repair buffers on a net from the logic into a channel were pulled into the channel one after another, which left 1x drivers with runs of about 575 um, and a tie cell's net had grown into an inverter tree that sign-off times and the flow's timer does not. A limit of 0.64 ns cost 0.48 ns of the partition's setup slack and was not taken. The flow now reads the constraints after each stage's parasitics, which also explains the 0.42 ns that an earlier 0.75 ns trial seemed to lose.
- Clock rule: every trunk net, a clock net that drives a buffer, a gate or a partition's clock pin, carries `clock_double_spacing` (410 nets in the partition, 211 clk_core and 23 clk_rdo nets at the top), with no exception; in release 1.1 only 15 partition nets carried the builder's rule. The readout output register's gates now stand among their flops, so the head gate's branch no longer runs 938 um under the carry queue.
- Change in insertion delay against release 1.0, sign-off's mean at slow, typical and fast: `shg_top` clk_rdo +0.027, +0.022 and +0.022 ns, within the 0.05 ns of the target; `shg_top` clk_core -0.396, -0.285 and -0.222 ns, because the top's gated branches are now built from sg13g2_buf_16 and the builder balances the free registers to them, less the 0.029 ns at slow that the evened-out leaves add; `shg_partition` clk_core -0.178, -0.152 and -0.131 ns. The integration notes give them per corner as a change in port timing.
- Skew: the partition's falls from 0.612 to 0.337 ns, set by bank 0's read-gated `read_counts` against a free register behind a trunk buffer made sg13g2_buf_16 (run record Transition limits and clock nets). The top's falls from 0.175 to 0.145 ns: its ECO stage, on the routed design and its extraction, gives the latest clk_core leaves larger drivers and delays each leaf at least 0.11 ns early by a buffer, and setup and hold are repaired over the new edges. It is now set by a record FIFO row on a delayed leaf, whose buffer passed the latest leaf by about 0.02 ns, against the frame counter's gated registers, read just under the threshold (run record Spread of the top's clock tree, which also gives the attempts that were not taken).
- Power against the goals: `shg_partition` 10.01 mW against 12.5 mW, `shg_top` 51.62 mW against 61.0 mW with the four partitions.
- Signed off: `signoff run signoff/shg_partition.toml` (SIGNOFF PASS, 30 checks) and then `signoff run signoff/shg_top.toml` (SIGNOFF PASS, 31 checks), the lock, the power goals and the renewed record of `runs/signoff.csv` included, in the release run of `make signoff` (22 steps passed, none failed, the floorplan step open on its row). `make check-views` puts the standalone SDC within 13 ps of sign-off at the partition and 46 ps at the top.
- Release bars: `signoff run --release` at both levels, SIGNOFF PASS with 30 and 31 checks (run record Release 1.2). At this size it leaves out the kit's extra DRC rules, which the whole runs of the release run ran clean.
- Review findings of this release, each with its fix and covering check in the review table (R24 to R28).
- Open, row by row in `signoff/pending`:
  - `floorplan_top_utilization`: the top starts at 58.5% against 64%, as in release 1.1.
  - `partition_clock_input_transition`: the partition's constraints cannot give clk_core the 0.15 ns input transition that the top delivers, because sign-off holds every input to the specification's sg13g2_buf_4 driving cell, which hides an input transition in the timer. `make check-clock-slew` measures the top's edge at each partition pin (0.073 ns) and the partition's clock tree behind it on the flat design in its place. Tried again with sign-off 1.6d: an sg13g2_buf_2 driving cell at clk_core, which gives 0.163 ns at slow, with a `[[timing.port]]` entry for it, failed the sdc check, which holds clk_core to the sg13g2_buf_4.
- Not checked: the inside of the kit's SRAMs (black boxes in DRC and LVS), the layer density, which is left to the chip's fill, and glitch power.

## Release 1.1

Release 1.1's figures are those of the release run at commit b7bb887 (run record Release 1.1). Release 1.1 recovers power at the full event rate, where release 1.0 took 14.97 mW in each partition and 71.64 mW in all.

- Power against the goals, in the testbench's workload window: `shg_partition` 10.06 mW against 12.5 mW, `shg_top` 51.64 mW against 61.0 mW with the four partitions (11.39 mW of its own). The causes and the steps are in the run record Clock trees and power at the full event rate.
  - The branches behind the clock gates are built from their sinks, with a buffer beside each gate, and the tree builder takes only the root nets. The partition's tree fell from 1,559 to 1,017 buffers and from 4.72 to 2.24 mW, the top's from 687 to 492 buffers and from 2.38 to 2.04 mW.
  - The carry registers and the coalescing buffers' flags and age order load through clock gates, which took the partition's flops clocked in every cycle from 740 to 244 and their power from 4.23 to 1.43 mW.
  - After the tree each scan chain is stitched again by clock net, and flat hold is +0.098 ns at the fast corner (+0.062 ns on release 1.0 with the same check).
- Change in insertion delay against release 1.0, sign-off's mean at slow, typical and fast: `shg_top` clk_core +0.013, -0.028 and -0.052 ns, clk_rdo +0.198, +0.121 and +0.079 ns, and `shg_partition` clk_core -0.198, -0.179 and -0.163 ns. The integration notes give it per corner as a change in port timing.
- Signed off: `signoff run signoff/shg_partition.toml` (SIGNOFF PASS, 30 checks) and then `signoff run signoff/shg_top.toml` (SIGNOFF PASS, 31 checks), the lock, the power goals and the renewed record of `runs/signoff.csv` included.
- Review findings of this release, each with its fix and covering check in the review table (R20 to R23): the hand-off Liberty views and the ECO stage read each corner's parasitics, flat timing reads the sign-off netlists and corner SPEF and the 24 ps gap is traced, decap cells fill both levels ahead of detailed routing, and the planted ECO cases are make targets.
- Open, row by row in `signoff/pending`:
  - `floorplan_top_utilization`: the top starts at 58.5% against 64%. The carry queue sets the spine's height, and its 375 pins on one edge need three rows under it; with two rows (60.8%) the readout logic did not fit beside the queue's read port and the router overflowed (run record Height of the spine).
- Release bars: `signoff run --release` at both levels, SIGNOFF PASS with 30 and 31 checks (run record Release 1.1). At this size it leaves out the kit's extra DRC rules, which the whole runs of the release run ran clean. Nothing of the sign-off command is open.
- Not checked: the inside of the kit's SRAMs (black boxes in DRC and LVS), the layer density, which is left to the chip's fill, and glitch power.

## Release 1.0

Release 1.0's figures are those of the release run at commit cf5ea38 (run record Release 1.0), on the layouts of the frozen RTL, with power counted over the whole workload run (11.00 mW in each partition and 52.49 mW in all).

- Signed off: `signoff run signoff/shg_partition.toml` (SIGNOFF PASS, 30 checks) and then `signoff run signoff/shg_top.toml` (SIGNOFF PASS, 31 checks), the die-area goals and the record of `runs/signoff.csv` included.
- Closed: the specification, interface and review table; the Murphi models; the RTL of both levels at full size; the testbench with its reference model; constraints by mode; synthesis on IHP and sky130, by level on both, with equivalence proofs; floorplan, power grid, scan, placement, clock tree, routing, ECO stage and GDS of both levels; hand-off views of both levels that stand alone; the project's own checks listed in the table above, each with a self-test that must see it fail.
- Open, row by row in `signoff/pending`:
  - `floorplan_top_utilization`: the top starts at 58.5% against 64%. The carry queue sets the spine's height, and its 375 pins on one edge need three rows under it; with two rows (60.8%) the readout logic did not fit beside the queue's read port and the router overflowed (run record Height of the spine).
- Release bars: `signoff run --release` passes at both levels (SIGNOFF PASS, 30 and 31 checks). At this size it leaves out the kit's extra DRC rules, which the whole runs of the release run ran clean. Nothing of the sign-off command is open.
- Not checked: the inside of the kit's SRAMs (black boxes in DRC and LVS), the layer density, which is left to the chip's fill, and glitch power.

## RTL freeze

The RTL was frozen at commit 0ed789a. The die outline fixed at RTL freeze, 3066.24 x 2052.54 um (6,293,580 um2), is the ceiling of the die-area goal in the limits. The spine was lowered after the freeze, so the final die is 3066.24 x 2041.20 um (specification, section Sizes and margins). A later RTL change needs a reason from a report, a review or a failing test, written in its commit. Release 1.1 changed the RTL once, at commit d5a3a6a: the carry registers and the coalescing buffers' flags and age order now load through clock gates, for the reason in the power breakdown of release 1.0 (run record Clock trees and power at the full event rate). Nothing at the ports changed. BUFFER_ENTRIES is 12, which gives the partition 26,727 cells, near the 27,500 of the estimate.
