Clock trees and power at the full event rate
============================================

Power is now counted over the testbench's workload window, two events per cycle over uniform bins (from 6,972 to 46,972 ns of the workload run), instead of over the whole run with its initialization and dump. In that window release 1.0 took 14.97 mW in each partition and 71.64 mW at the top with the four partitions, against goals of 12.5 and 61.0 mW. Run 19 and run 20 are release 1.0 rebuilt from its sources and signed off with the window.

Release 1.0 in the window
-------------------------

The table is ``make power-breakdown`` on runs 19 and 20. A flop is clocked in most cycles when its clock pin toggles at half the root clock's rate or more. In the window every flop either toggles at the full rate or at 13% of it or less, so the split does not depend on where the line is drawn. The generated tables are ``runs/power/release_1.0_shg_partition.rst`` and ``runs/power/release_1.0_shg_top.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Kind
     - shg_partition
     - shg_top, its own cells
     - Instances (partition, top)
   * - clock buffers
     - 4.426 mW
     - 2.292 mW
     - 1,559, 687
   * - clock gates
     - 0.293 mW
     - 0.086 mW
     - 134, 40
   * - flops clocked in most cycles
     - 4.225 mW
     - 4.588 mW
     - 740, 721
   * - gated flops
     - 1.396 mW
     - 0.128 mW
     - 3,440, 1,371
   * - SRAMs
     - 2.364 mW
     - 3.614 mW
     - 4, 3
   * - the rest
     - 2.264 mW
     - 1.066 mW
     -
   * - total
     - 14.967 mW
     - 11.774 mW, 71.643 mW with the partitions
     -

The partition's clock buffers were 435 sg13g2_buf_16, 231 sg13g2_buf_8 and 893 sg13g2_buf_4 for 4,180 flops and 134 clock gates. Of the 740 flops clocked in every cycle, 408 were in the four coalescing buffers (the age order, 264, and the valid, closed and drain-conflict flags, 144) and 144 were carry registers. Earlier figures of 783 and 765 flops clocked in every cycle could not be reproduced from these reports. The total flop power agrees to 0.01 mW, so the difference lies only in how flops were split between the two kinds.

What built the trees
--------------------

The tree builder created all 1,559 buffers of the partition's tree itself. repair_design and hold repair left the clock nets alone (1,559 clock buffers after the tree and after repair). The builder reported a latency of 679 to 1,715 ps and leaves of which 306 drove one pin. 1,356 of the buffers lay behind the clock gates, for 3,440 gated sinks. Behind a gate it balanced almost every sink on its own. The capture gate of bank 1, for example, drives 64 flops in a line under the SRAM's output pins, and the builder placed its leaves near the gate, each sg13g2_buf_16 leaf driving one to four flops up to 400 um away. The root tree, with 203 buffers, drove the 744 free flops, the gates and the SRAMs. At the top, 482 of the 687 buffers lay behind the 40 gates, for 1,360 sinks.

Attempts at the tree stage
--------------------------

Each row is the partition's CTS stage on release 1.0's placed database, with the flow's own estimates after repair. Clock power is the flow's report_power clock group at the slow corner, which counts gated branches at the full clock rate and serves only to compare rows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Tree
     - Clock buffers
     - Setup (ns)
     - Hold (ns)
     - Hold buffers
     - Clock power (mW)
   * - release 1.0 (buf_4 to buf_16)
     - 1,559
     - +0.534
     - +0.074
     - 188
     -
   * - with -max_skew 0.15 ns
     - 1,612
     - +0.552
     - +0.080
     - 555
     -
   * - with -max_slew 0.14 ns
     - 1,519
     - +0.593
     - +0.077
     - 250
     -
   * - buf_2 to buf_8
     - 1,762
     - +0.411
     - +0.061
     - 240
     -
   * - gated branches built from the sinks, groups within 60 um
     - 1,120
     - +0.571
     - +0.009
     - 312
     -
   * - the same, groups within 80 um
     - 937
     - +0.622
     - +0.007
     - 340
     -
   * - and the chains stitched again by clock net
     - 949
     - +0.561
     - -0.013
     - 277
     - 3.85
   * - and root buf_2 to buf_8
     - 986
     - +0.539
     - +0.018
     - 302
     - 3.74
   * - and a buffer beside each gate (kept)
     - 1,105
     - +0.779
     - +0.080
     - 110
     - 3.63

The options of the tree builder alone did not help. A skew bound or a slew aim gave more buffers and, with the skew bound, three times the hold buffers. The cause was the structure behind the gates, so the branches are now built from the sinks (specification, section Clock trees). The first branch builder placed each gate's branch buffer at the centre of its leaves, so the gate's weak output drove the long wire. At the top this made the readout clock's gated flops about 0.5 ns late, and the tree builder then delayed every other clk_rdo register to match. The buffer now stands beside the gate, which also brought the partition's hold repair down to 110 buffers. The remaining hold misses at this stage were flops of the sum register into the SRAM's data pins, which the route stage repairs.

Gating in the RTL
-----------------

The breakdown showed 144 carry-register flops (0.78 mW) and 408 coalescing-buffer flops (2.17 mW) clocked in every cycle. In the window a bank makes a buffer entry in about one cycle in eight and carries are rare, so these registers now load through ``shg_clock_gate`` with the enables that they already had (commit d5a3a6a). The testbench, the equivalence proof of synthesis, coverage and mutants passed after the change, and the mutant scores stayed at 96.7% and 90% in the partition and 86.7% and 90% at the top, with the same survivors as in release 1.0.

The remaining flops clocked in every cycle are the input path (80), the bank controllers' memory ports (56), the record path, the dump and control at the partition, and the lane pipeline, transport, packer, skid and arbiter at the top. These load in nearly every cycle at the full event rate, so a gate would save nothing in the window.

Experiment builds
-----------------

Each experiment built the partition and then the top from their sources in a build of its own and ran the sign-off command's power, slack and clocks groups (the top's power counts its own cells only in these runs). The partition goal needs 12.5 mW.

.. list-table::
   :header-rows: 1
   :widths: 46 14 13 13 14

   * - Build
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Clock buffers
   * - partition, release RTL, first gated branches
     - 13.508
     - +0.587
     - +0.063
     - 937
   * - partition, gated RTL, root buf_4 to buf_16
     - 10.531
     - +0.277
     - +0.072
     - 975
   * - partition, gated RTL, root buf_2 to buf_8
     - 10.332
     - +0.493
     - +0.078
     - 1,016
   * - partition, and a buffer beside each gate
     - 10.049
     - +0.473
     - +0.115
     - 1,017
   * - top, its own cells, on the last partition
     - 11.641
     - +0.677
     - +0.149
     - 533

The last partition build gave an insertion delay of 1.531, 0.948 and 0.616 ns at the slow, typical and fast corners, against 1.729, 1.127 and 0.779 ns in release 1.0, because a gated branch now has two buffers behind its gate. The top's tree balances to the partition's views, and the top's own insertion delay stayed within 56 ps (clk_core) and 131 ps (clk_rdo) of release 1.0's at every corner.

Release 1.1 against release 1.0
-------------------------------

Runs 26 and 27 are the whole sign-off runs of release 1.1. Power and its split are sign-off's in the workload window, from ``make power-breakdown`` (generated tables ``runs/power/release_1.1_shg_partition.rst`` and ``runs/power/release_1.1_shg_top.rst``). Clock buffers and the arrival at the registers are from ``make clock-report`` on the final layouts, which scales the flow's extraction per corner as sign-off does. Its mean includes the SRAMs' clock pins and reads up to 0.2 ns below sign-off's insertion delay, which the integration notes give. Spread is the latest minus the earliest arrival, SRAMs included, and skew is sign-off's clock check.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - shg_partition, 1.0
     - shg_partition, 1.1
     - shg_top, 1.0
     - shg_top, 1.1
   * - power in the window (mW)
     - 14.967
     - 10.063
     - 71.643
     - 51.645
   * - the top's own cells (mW)
     -
     -
     - 11.774
     - 11.391
   * - clock buffers and gates (mW)
     - 4.719
     - 2.240
     - 2.378
     - 2.038
   * - flops clocked in most cycles, count and mW
     - 740, 4.225
     - 244, 1.426
     - 721, 4.588
     - 721, 4.578
   * - gated flops, count and mW
     - 3,440, 1.396
     - 3,936, 1.767
     - 1,371, 0.128
     - 1,371, 0.124
   * - clock gates
     - 134
     - 154
     - 40
     - 40
   * - clock buffers
     - 1,559
     - 1,017
     - 687
     - 492
   * - of which buf_2, buf_4, buf_8, buf_16
     - 0, 893, 231, 435
     - 89, 697, 231, 0
     - 0, 604, 61, 22
     - 122, 277, 93, 0
   * - clk_core mean arrival, slow, typ, fast (ns)
     - 1.649, 1.043, 0.691
     - 1.510, 0.925, 0.592
     - 2.729, 1.689, 1.110
     - 2.796, 1.719, 1.113
   * - clk_core spread, slow, typ, fast (ns)
     - 1.473, 0.901, 0.567
     - 1.405, 0.835, 0.511
     - 2.066, 1.271, 0.842
     - 2.146, 1.315, 0.860
   * - clk_rdo mean arrival, slow, typ, fast (ns)
     -
     -
     - 0.929, 0.572, 0.369
     - 1.130, 0.694, 0.447
   * - clock skew, sign-off (ns)
     - 0.584
     - 0.612
     - 0.092
     - 0.175
   * - clock slew at the registers, typical, sign-off (ps)
     - 57
     - 71
     - 53
     - 66
   * - setup, hold (ns)
     - +0.547, +0.081
     - +0.473, +0.115
     - +0.483, +0.106
     - +0.651, +0.150

The partition's power fell by 4.90 mW: 2.48 mW in the clock buffers and gates, 2.80 mW in the flops that are no longer clocked in every cycle, against 0.37 mW more in the flops that are now gated. The SRAMs and the logic are unchanged. At the top the clock buffers took 0.34 mW less. Its 721 flops clocked in every cycle, the lane pipeline, transport, packer, skid, frame counts and arbiter, load in nearly every cycle at the full event rate, so gating them was not tried. The decaps add about 0.014 mW of leakage to each partition.
