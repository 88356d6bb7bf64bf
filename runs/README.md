# Runs

One row for each layout run of a level. Setup slack is at the slow corner (1.08 V, 125 C) with 5% derates and the 3% uncertainty, hold at the fast corner, both with extracted parasitics once routed. Overflow is the global router's overflow over real capacity, and DRC counts the router's own violations. Area is standard-cell area without fill. The flow commit is the commit of the flow and RTL that the run used.

| Run | Level | Flow commit | Stage reached | WNS (ns) | TNS (ns) | Hold (ns) | Overflow | DRC | Cells | Area (um2) |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | shg_partition | d366c48 | placement, channels unfenced | -1.08 | | | | | | |
| 2 | shg_partition | d366c48 | detailed route | +0.448 | 0 | +0.053 | 0 | 0 | 33,181 | 549,065 |
| 3 | shg_top | c0fce0c | detailed route, spine 168.4 um | +0.391 | 0 | +0.046 | 0 | 0 | 11,853 | 223,570 |
| 4 | shg_partition | 0f782e4 | GDS, first whole sign-off, then group reruns after the fixes | +0.547 | 0 | +0.081 | 0 | 0 | 33,200 | 550,208 |
| 5 | shg_top | a997bff | GDS, sign-off layout and timing groups | +0.526 | 0 | +0.147 | 0 | 0 | 11,673 | 220,134 |
| 6 | shg_top | a997bff, before its last fixes | GDS, first whole sign-off (layout before the last RTL change) | +0.494 | 0 | +0.121 | 0 | 0 | | |
| 7 | shg_partition | 0f782e4 | GDS, whole sign-off with --record, then a whole run that passed | +0.547 | 0 | +0.081 | 0 | 0 | 33,200 | 550,208 |
| 8 | shg_top | eb05872 | GDS, whole sign-off with --record on the signed-off partition, SIGNOFF PASS | +0.529 | 0 | +0.110 | 0 | 0 | 11,715 | 220,399 |
| 9 | shg_partition | 0f782e4 | GDS, whole sign-off with --record after the bench run carry_handover, SIGNOFF PASS | +0.547 | 0 | +0.081 | 0 | 0 | 33,200 | 550,208 |
| 10 | shg_top | eb05872 | GDS, whole sign-off compared with the record, SIGNOFF PASS | +0.529 | 0 | +0.110 | 0 | 0 | 11,715 | 220,399 |
| 11 | shg_partition | 0f782e4 | GDS, whole sign-off compared with the record, SIGNOFF PASS | +0.547 | 0 | +0.081 | 0 | 0 | 33,200 | 550,208 |
| 12 | shg_top | 1fd8596 | GDS, spine 157.08 um with three rows under the queue, sign-off layout and timing groups | +0.483 | 0 | +0.106 | 0 | 0 | 11,683 | 217,920 |
| 13 | shg_top | 1fd8596, two rows under the queue | global route, spine 153.30 um, failed | +0.284 | | -1.014 | 2,390 | | | |
| 14 | shg_top | 1fd8596, two rows and the readout fenced | placement, failed (fence 16,157 um2 of rows for 18,668 um2) | | | | | | | |
| 15 | shg_partition | 081313d | GDS through the ECO stage (nothing to fix), whole sign-off compared with the record, SIGNOFF PASS | +0.547 | 0 | +0.081 | 0 | 0 | 33,200 | 550,208 |
| 16 | shg_top | 081313d | GDS through the ECO stage (nothing to fix), whole sign-off with --record, SIGNOFF PASS | +0.483 | 0 | +0.106 | 0 | 0 | 11,683 | 217,920 |
| 17 | shg_partition | cf5ea38 | release run of make signoff from a clean clone, whole sign-off compared with the record, SIGNOFF PASS | +0.547 | 0 | +0.081 | 0 | 0 | 33,200 | 550,208 |
| 18 | shg_top | cf5ea38 | release run of make signoff from a clean clone, whole sign-off compared with the record, SIGNOFF PASS | +0.483 | 0 | +0.106 | 0 | 0 | 11,683 | 217,920 |
| 19 | shg_partition | 79d002e | release 1.0 rebuilt, whole sign-off with the workload power window, FAIL on the power goal (14.967 mW) and the record | +0.547 | 0 | +0.081 | 0 | 0 | 33,200 | 550,208 |
| 20 | shg_top | 79d002e | release 1.0 rebuilt, whole sign-off with the workload power window, FAIL on the power goal (71.643 mW), the record, and levels (the partition's RTL changed in the working tree during the run) | +0.483 | 0 | +0.106 | 0 | 0 | 11,683 | 217,920 |
| 21 | shg_partition | dbcca93 with the first gated branches | GDS, sign-off power, slack and clocks groups (13.508 mW) | +0.587 | 0 | +0.063 | 0 | 0 | | |
| 22 | shg_partition | dbcca93 with the gated RTL, root buf_4 to buf_16 | GDS, sign-off power, slack and clocks groups (10.531 mW) | +0.277 | 0 | +0.072 | 0 | 0 | | |
| 23 | shg_partition | dbcca93 with the gated RTL, root buf_2 to buf_8 | GDS, sign-off power, slack and clocks groups (10.332 mW) | +0.493 | 0 | +0.078 | 0 | 0 | | |
| 24 | shg_partition | dbcca93 with the RTL of d5a3a6a and the tree of 4225030 | GDS, sign-off power, slack and clocks groups (10.049 mW) | +0.473 | 0 | +0.115 | 0 | 0 | | |
| 25 | shg_top | dbcca93 with the tree of 9bf9086, on run 24 | GDS, sign-off power, slack and clocks groups (11.641 mW of its own) | +0.677 | 0 | +0.149 | 0 | 0 | | |
| 26 | shg_partition | 7409682 | GDS with decaps, whole sign-off with --record, SIGNOFF PASS (10.063 mW) | +0.473 | 0 | +0.115 | 0 | 0 | 32,012 | 524,004 |
| 27 | shg_top | 7409682 | GDS with decaps, whole sign-off with --record, SIGNOFF PASS (51.645 mW) | +0.651 | 0 | +0.150 | 0 | 0 | 10,062 | 205,813 |
| 28 | shg_partition | b7bb887 | release run of make signoff from a clean clone, whole sign-off compared with the record, SIGNOFF PASS | +0.473 | 0 | +0.115 | 0 | 0 | 32,012 | 524,004 |
| 29 | shg_top | b7bb887 | release run of make signoff from a clean clone, whole sign-off compared with the record, SIGNOFF PASS | +0.651 | 0 | +0.150 | 0 | 0 | 10,062 | 205,813 |

Runs 4, 5, 7 to 12 and 15 to 29 give the sign-off command's slack (setup at the slow corner, hold at the fast one, in both modes); runs 1 to 3, 13 and 14 give the flow's own reports at the stage reached. Overflow in run 13 is what global routing left after hold repair.

Records of the runs that decided something:

- [shg_partition/channel_regions.rst](shg_partition/channel_regions.rst): the channels between the banks are fenced to their own read-modify-write datapath (runs 1 and 2)
- [shg_top/spine_height.rst](shg_top/spine_height.rst): the spine's height is set by the carry queue, not by the 64% utilization, and the attempts at its causes (runs 3, 12 to 14)
- [shg_top/first_signoff.rst](shg_top/first_signoff.rst): the top's first whole sign-off, its failures and what could not finish (run 6)
- [shg_partition/first_signoff.rst](shg_partition/first_signoff.rst): the partition's first whole sign-off, its DRC, electrical and gate-level failures and their fixes (run 4)
- [shg_partition/final_signoff.rst](shg_partition/final_signoff.rst): the partition's first passing whole sign-offs, on the layout that is still its final one, before the die-area goals and the ECO stage (runs 7, 9 and 11)
- [shg_top/final_signoff.rst](shg_top/final_signoff.rst): the top's first passing whole sign-offs with the signed-off partitions inside, on the earlier outline of 3066.24 x 2052.54 um, and the own checks on those layouts (runs 8 and 10)
- [eco_stage.rst](eco_stage.rst): the ECO stage of each level on its routed database, with nothing to fix on the final layouts and a planted case that it repaired
- [final_outline_signoff.rst](final_outline_signoff.rst): the whole sign-off of both levels on the final outline under the die-area goals, SIGNOFF PASS, and the own checks on the same layouts (runs 15 and 16)
- [worst_paths.rst](worst_paths.rst): where the worst setup and hold paths of each level and of the flat timing run, and what limits them
- [clock_trees_power.rst](clock_trees_power.rst): power at the full event rate, what built the clock trees, the gated branches built from their sinks, the gating in the RTL, and release 1.1 against release 1.0 (runs 19 to 27)
- [release_1.0.rst](release_1.0.rst): the release run of `make signoff` from a clean clone, its closing lines, the release bars of the sign-off command, and its figures against the README (runs 17 and 18)
- [release_1.1.rst](release_1.1.rst): the release run of release 1.1 from a clean clone, its closing lines, the release bars, and its figures against the README (runs 28 and 29)
