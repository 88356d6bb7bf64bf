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
| 30 | shg_partition | f9e96c7 with the 1.0 ns and 0.22 ns limits and the spacing rule | GDS; the flow's ECO timing left 166 pins over 1.0 ns, repair chains pulled into the channels | +0.467 | 0 | +0.085 | 0 | 0 | 32,925 | 532,737 |
| 31 | shg_partition | run 30 with repair buffers kept out of the channels at every stage, four variants | global route, overflow into channel B, 434 to 810 nets across 284 tracks | | | | yes | | | |
| 32 | shg_partition | run 30 with the channel rule after routing only and a 0.64 ns limit | GDS; the flow's ECO timing, 8 pins over 0.64 ns | +0.196 | 0 | +0.073 | 0 | 0 | 34,134 | 542,219 |
| 33 | shg_partition | run 32 at 1.0 ns, with trunk buffers 300 um apart | GDS, sign-off sdc, electrical, clocks and slack groups: FAIL on 2 pins over 1.0 ns and on a buf_1 driving cell at clk_core | +0.140 | 0 | +0.072 | 0 | 0 | 32,838 | 531,249 |
| 34 | shg_partition | run 33 with buffers 600 um apart and the buf_4 at clk_core | GDS, the same groups: FAIL on 9 reset pins at 1.017 ns behind a tie cell's inverter tree | +0.743 | 0 | +0.073 | 0 | 0 | 33,092 | 533,446 |
| 35 | shg_partition | run 34 with a tie cell for each load | GDS, the same groups: FAIL on 1 pin at 1.032 ns | +0.751 | 0 | +0.052 | 0 | 0 | 35,817 | 554,348 |
| 36 | shg_top | f9e96c7 with the limits, the spacing rule and the gates among their sinks, on release 1.1's partition | GDS; clk_rdo's mean arrival 0.972, 0.596 and 0.384 ns at slow, typical and fast in make clock-report | +0.485 | 0 | +0.132 | 0 | 0 | 10,733 | |
| 37 | shg_top | fdaee5c with a buf_16 beside the clk_rdo pin, on the partition of 5adc6bd | GDS; clk_rdo's mean arrival 0.966, 0.600 and 0.396 ns, against 1.148, 0.699 and 0.442 without the buffer | +0.405 | 0 | +0.114 | 0 | 0 | | |
| 38 | shg_partition | 5adc6bd | GDS, whole sign-off with --record, SIGNOFF PASS (9.958 mW); the flat clock check then read 0.234 ns on one trunk net | +0.752 | 0 | +0.053 | 0 | 0 | 35,836 | 554,541 |
| 39 | shg_top | 5adc6bd | GDS, whole sign-off with --record, SIGNOFF PASS (51.355 mW) | +0.467 | 0 | +0.130 | 0 | 0 | | |
| 40 | shg_partition | d639508 | GDS, whole sign-off with --record, SIGNOFF PASS (10.009 mW) | +0.749 | 0 | +0.069 | 0 | 0 | 35,863 | 554,404 |
| 41 | shg_top | d639508 | GDS, whole sign-off with --record, SIGNOFF PASS (51.377 mW); clk_rdo 0.117 ns over release 1.0 at slow | +0.593 | 0 | +0.141 | 0 | 0 | | |
| 42 | shg_top | a14459f | GDS, whole sign-off with --record, SIGNOFF PASS (51.412 mW) | +0.580 | 0 | +0.141 | 0 | 0 | 12,401 | 222,103 |
| 43 | shg_partition | d2d2082 | release run of make signoff from a clean clone, whole sign-off compared with the record, SIGNOFF PASS | +0.749 | 0 | +0.069 | 0 | 0 | 35,863 | 554,404 |
| 44 | shg_top | d2d2082 | release run of make signoff from a clean clone, whole sign-off compared with the record, SIGNOFF PASS | +0.580 | 0 | +0.141 | 0 | 0 | 12,401 | 222,103 |
| 45 | shg_top | c3ba29d with -max_skew 0.08 on the tree builder | GDS, sign-off clocks and slack groups: skew 0.158 ns, clk_rdo 1.095 ns at slow; not taken | +0.415 | 0 | +0.097 | 0 | 0 | | |
| 46 | shg_top | 43583c4 with clk_core's gated branches over groups of up to 160 um | GDS, sign-off clocks, slack and electrical groups: skew 0.179 ns, clk_core 2.531 ns at slow; not taken | +0.528 | 0 | +0.111 | 0 | 0 | | |
| 47 | shg_top | 43583c4 with leaves early by 0.11 ns delayed after the tree on placement estimates, both clocks | the same groups: skew 0.150 ns, clk_rdo 0.970 ns; not taken | +0.620 | 0 | +0.140 | 0 | 0 | | |
| 48 | shg_top | as 47 at 0.09 ns | the same groups: skew 0.162 ns, clk_rdo 0.991 ns; not taken | +0.494 | 0 | +0.146 | 0 | 0 | | |
| 49 | shg_top | as 47 at 0.13 ns | the same groups: skew 0.202 ns; not taken | +0.641 | 0 | +0.153 | 0 | 0 | | |
| 50 | shg_top | as 47, and again on the global routes | the same groups: skew 0.168 ns, clk_rdo 1.052 ns; not taken | +0.532 | 0 | +0.148 | 0 | 0 | | |
| 51 | shg_top | as 47, and in the ECO stage on the routed extraction at 0.11 ns | the same groups: skew 0.138 ns, clk_rdo 0.993 ns; not taken | +0.582 | 0 | +0.106 | 0 | 0 | | |
| 52 | shg_top | the ECO stage alone at 0.11 ns, both clocks | the same groups: skew 0.150 ns, clk_rdo 0.989 ns; not taken | +0.531 | 0 | +0.113 | 0 | 0 | | |
| 53 | shg_top | as 47, and in the ECO stage at 0.08 ns | the same groups: skew 0.130 ns, clk_rdo 1.049 ns; not taken | +0.540 | 0 | +0.110 | 0 | 0 | | |
| 54 | shg_top | clk_core alone, after the tree and in the ECO stage at 0.11, 0.09 and 0.10 ns | the same groups: skew 0.140, 0.128 and 0.130 ns; the core reset's path to u_partition3 at +0.074 ns; not taken | +0.074 | 0 | +0.109 | 0 | 0 | | |
| 55 | shg_top | as 54, leaves whose registers start a path with under 0.7 ns of setup slack kept | the same groups: skew 0.173 to 0.192 ns; not taken | +0.123 | 0 | +0.109 | 0 | 0 | | |
| 56 | shg_top | clk_core alone, the ECO stage alone at 0.11 ns | the same groups: skew 0.149 ns | +0.531 | 0 | +0.113 | 0 | 0 | | |
| 57 | shg_top | as 56 at 0.09 ns | the same groups: skew 0.149 ns | +0.509 | 0 | +0.107 | 0 | 0 | | |
| 58 | shg_top | as 56, with the latest leaves' drivers one size larger within 0.03 ns | the same groups: skew 0.145 ns; 1 clock pin at the limit in the flow's ECO timing | +0.529 | 0 | +0.124 | 0 | 0 | | |
| 59 | shg_top | as 58 at 0.10 ns | the same groups: skew 0.148 ns | +0.511 | 0 | +0.106 | 0 | 0 | | |
| 60 | shg_top | as 58 with the sizing within 0.05 ns | the same groups: skew 0.153 ns | +0.472 | 0 | +0.109 | 0 | 0 | | |
| 61 | shg_top | as 58 in two ECO rounds, at 0.11, 0.10 and 0.12 ns | the same groups: skew 0.145, 0.136 and 0.171 ns; not taken | +0.454 | 0 | +0.105 | 0 | 0 | | |
| 62 | shg_top | 37c2ef3 | GDS, clock leaves evened out in the ECO stage, whole sign-off with --record, SIGNOFF PASS (51.622 mW, skew 0.145 ns) | +0.529 | 0 | +0.124 | 0 | 0 | 12,522 | 223,980 |
| 63 | shg_partition | e905b86 | release run of make signoff from a clean clone, whole sign-off compared with the record, SIGNOFF PASS | +0.749 | 0 | +0.069 | 0 | 0 | 35,863 | 554,404 |
| 64 | shg_top | e905b86 | release run of make signoff from a clean clone, whole sign-off compared with the record, SIGNOFF PASS | +0.529 | 0 | +0.124 | 0 | 0 | 12,522 | 223,980 |
| 65 | shg_partition | 02b72eb with the clock leaves evened out in its ECO stage as at the top | GDS, sign-off clocks, slack and electrical groups: skew 0.298 ns, 731 leaves delayed, insertion 1.672 ns at slow; not taken | +0.720 | 0 | +0.111 | 0 | 0 | | |
| 66 | shg_partition | 08cae7e | release run of make signoff from a clean clone, rebuilt with one first-stage rule, whole sign-off compared with the record, SIGNOFF PASS | +0.749 | 0 | +0.069 | 0 | 0 | 35,863 | 554,404 |
| 67 | shg_top | 08cae7e | release run of make signoff from a clean clone, rebuilt with one first-stage rule (chains unchanged), whole sign-off compared with the record, SIGNOFF PASS | +0.529 | 0 | +0.124 | 0 | 0 | 12,522 | 223,980 |

Runs 4, 5, 7 to 12, 15 to 29, 33 to 35 and 38 to 67 give the sign-off command's slack (setup at the slow corner, hold at the fast one, in both modes); runs 1 to 3, 13 and 14 give the flow's own reports at the stage reached. Overflow in run 13 is what global routing left after hold repair.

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
- [transition_limits.rst](transition_limits.rst): transition limits in the constraints, the long nets and what caused them, the earlier 0.75 ns trial, the spacing rule on the clock trunks, the clock gates among their sinks, and release 1.2 against release 1.1 (runs 30 to 42 and 45)
- [release_1.2.rst](release_1.2.rst): the release runs of release 1.2 from a clean clone, at d2d2082, at e905b86 after the top's clock leaves were evened out and at 08cae7e after the first-stage rule was made one, their closing lines, the release bars, and their figures against the README (runs 43, 44, 63, 64, 66 and 67)
- [shg_top/clock_spread.rst](shg_top/clock_spread.rst): the causes of the top's clock spread, the attempts at it, and the clock leaves evened out in the ECO stage on the routed extraction (runs 42, 45 to 62 and 65)
- [shg_top/scan_first_stages.rst](shg_top/scan_first_stages.rst): the rule by which the layout flow and the floorplan check find a synchronizer's first stage, made one, and the rebuild that left the chains unchanged (runs 66 and 67)
