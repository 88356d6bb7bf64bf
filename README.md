# Martigues-SHG

Martigues-SHG is the sinogram histogrammer of a PET acquisition chip, ported from sky130 to IHP SG13G2. It takes two 32-bit coincidence events per 8 ns cycle on its west edge, maps each one to a bin of this chip's quarter of the scanner (85 planes by 48 angles by 64 radial bins, a quarter of 261,120), and counts it in one of 65,536 8-bit counters held in sixteen single-port SRAMs. A counter that wraps sends a carry record to the board, and a frame marker empties every counter into the 64-bit readout stream on the east edge in a 100 MHz clock of its own. The top level `shg_top` holds the event input, the mapping, the frame controller and the carry queue, and four copies of the hardened partition `shg_partition` hold the counters.

![Top level, routed, with the four partitions and the spine](doc/pictures/shg_top.png)

Both levels pass the whole sign-off: `shg_partition` and then `shg_top` each end in SIGNOFF PASS. One target of the specification that the sign-off command does not measure is missed and stands in `signoff/pending`; the Status section lists it with the other open items.

## Targets and results

Figures come from the whole sign-off runs 9 to 11 in [runs/](runs/README.md), made at commits 57eaa21 and 66c3ec9 (which differ in documents only) on the layouts of the frozen RTL (commit 0ed789a) and the flow of commit eb05872, and from the testbench and the project's own checks on the same layouts. Setup is timed at the slow corner (1.08 V, 125 C) with 5% derates and the 3% uncertainty, hold at the fast corner, both on extracted parasitics.

| Target | Specification | shg_partition | shg_top | Run |
|---|---|---|---|---|
| core clock, setup | 125 MHz (8.0 ns) | +0.547 ns | +0.529 ns | sign-off slack, both modes, all corners |
| readout clock, setup | 100 MHz (10.0 ns) | | in the top's slack above | sign-off slack |
| scan shift | 25 MHz (40 ns) | met | met | sign-off slack, mode shift |
| hold | 50 ps uncertainty, fast corner | +0.081 ns | +0.110 ns | sign-off slack |
| event port | 5.2 ns input and output delay | | met | sign-off sdc and slack |
| readout port | 4.5 ns input and output delay | | met | sign-off sdc and slack |
| throughput | 2.0 events per cycle over uniform bins | | 2.000 | testbench run workload |
| event-to-merge latency | at most 7 cycles | | 6 cycles | make check-latency |
| record credit round trip | covered by 8 credits | | 5 cycles, no credit stall | make check-credit |
| flat timing over both levels | no negative slack | | setup +0.526 ns, hold +0.057 ns | make check-flat-timing |
| antennas across the partitions' edges | no marker of the kit's rules | | 0 markers on the merged GDS | make check-antenna |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 shape | no TopMetal2 shape | make check-tm2 |
| outline | about 3:2, inside 7 mm2 | 1511.04 x 930.72 um | 3066.24 x 2052.54 um, 1.49, 6,293,580 um2 | floorplan check |
| utilization at start | 62% and 64% | 60.8% | **57.0% (missed)** | floorplan check |
| channels between partitions | at most 25 um | | 24.96 um | floorplan check |
| static IR drop | 2% per rail over both levels | 0.042% | 0.061%; 0.100% summed over both levels | sign-off ir, make check-ir-sum |
| power over the workload | | 11.00 mW | 52.63 mW with the four partitions | sign-off power |
| cells | 55,000 and 36,000 at most | 26,956 | 6,817 | synthesis |
| DRC and LVS | clean, no waiver | clean | clean, partitions as signed-off blocks | sign-off drc, lvs |
| coverage | 90% lines and branches | 100%, 100% | 99.7%, 99.3% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% | 86.7%, 90% | sign-off mutants |
| scan chains | one domain each, at most about 1,000 flops | 6 of 696 to 697 | 3 of 597, 1 of 301 | scan shift check |
| sky130 reference | netlist passes the full testbench | | 4 of 4 runs pass | make sim-sky130-netlist |


## Building

The test command is `make ci`. At both levels it runs the bench, its coverage and mutants and the sources' checks, synthesis with its equivalence proof, the layout flow to GDS with the hand-off views, the early sign-off on each placed layout, and the sign-off layout and timing groups on the routed layout. It also runs the floorplan and scan target check, the scan shift through every chain, the four-state run, the latency and credit checks, flat timing, the TopMetal2 spacing and the equivalence of the last netlists to the RTL. It prints one line per step and closes with the count of passed and failed steps.

| Target | What it builds or runs |
|---|---|
| `make sim` | every testbench run in the simulator (`make sim TEST=resets SEED=2` for one) |
| `make model` | the Murphi models of the bank pipeline and the frame ordering (outside CI) |
| `make synth` | synthesis of the partition, the top and the sky130 reference, with a table of cells and macro area |
| `make partition-final partition-views` | the partition from floorplan to GDS, and its LEF and timing views |
| `make top-final top-views` | the top from floorplan to GDS, and its LEF, SPEF and timing views |
| `make views` | the hand-off views of both levels in `build/views` |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make check-latency check-credit` | the event-to-merge latency and the record path's credit round trip |
| `make eq-final` | the last netlist of each level proved equal to the RTL |
| `make sim-sky130-netlist` | the full testbench on the sky130 reference netlist |
| `make signoff` | every level rebuilt to GDS, the sign-off command at each level and the project's own checks (outside CI) |

Each stage writes its database under `build/`, and is redone only when the content of its inputs changes. `build/` may be a link to a folder elsewhere.

## Tools

The project needs the installed `signoff` command, which is its sign-off: `signoff run signoff/shg_partition.toml` and then `signoff run signoff/shg_top.toml`. Synthesis, the router, the simulator and the equivalence checker, with their versions and the step each one runs, are described in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures, KLayout merges the GDS, and Verilator, Yosys and the PDK's models serve the sign-off command. The IHP SG13G2 PDK is read from `$PDK_ROOT`.

## Documents

- [Specification](doc/specification.rst): the design, its floorplan and clocking, and the sizes and margins derived
- [Interface](doc/interface.rst): ports, registers, word and record formats, and the order rules, enough to verify from
- [Integration notes](doc/integration.rst): outline, pins, power, clocks, resets and the hand-off views
- [Design review](doc/design_review.rst): the review cases, their fixes and the runs that cover them
- [Runs](runs/README.md): the table of layout and sign-off runs and a record of each run that decided something
- [Kits](doc/kits.rst): cells and macro area on IHP and sky130, and the sky130 reference's testbench results

## Status

- Signed off: `signoff run signoff/shg_partition.toml` (SIGNOFF PASS, 29 checks with the record, run record Whole sign-off of the final partition) and then `signoff run signoff/shg_top.toml` (SIGNOFF PASS, 31 checks with the record, run record Whole sign-off of the final top), with the record of both levels in `runs/signoff.csv`.
- Closed: the specification, interface and review table; the Murphi models; the RTL of both levels at full size; the testbench with its reference model; constraints by mode; synthesis on IHP and sky130 with equivalence proofs; floorplan, power grid, scan, placement, clock tree, routing and GDS of both levels; hand-off views of both levels (`make views`); the project's own checks listed in the table above, each with a self-test that must see it fail.
- Open, in `signoff/pending`: the top's start utilization, 57.0% against 64%, because the spine's height is set by the carry queue and the top's cells are a third of the estimate.
- Not checked: the inside of the kit's SRAMs (black boxes in DRC and LVS), the layer density, which is left to the chip's fill, and glitch power.

## RTL freeze

The RTL is frozen at commit 0ed789a, and `rtl/` has not changed since. The die outline is fixed at 3066.24 x 2052.54 um (6,293,580 um2) in the specification, section Sizes and margins. A later RTL change needs a reason from a report, a review or a failing test, written in its commit. BUFFER_ENTRIES is 12, which gives the partition 26,956 cells, nearest the 27,500 of the estimate.
