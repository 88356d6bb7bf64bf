Spread of the top's clock tree
==============================

In release 1.2 as first signed off (run 42), sign-off's skew figure at the top, the spread of the register clock-pin arrivals of clk_core at the slow corner, was 0.175 ns, as in release 1.1. This record gives its causes, the attempts at it and the step that the flow now takes. All runs below start from release 1.2's placed top and its partition, whose layout is unchanged, and were judged by the sign-off command's clocks, slack and electrical groups (runs 46 to 61 of the run table) and, for the layout that was taken, by a whole sign-off run (run 62).

Causes
------

The spread is the tree's own, not an error of the flow's estimate. The flow's timer read 0.152 ns over the placed tree and 0.167 ns over the routed one, against sign-off's 0.175 ns, with the same latest registers.

- Depth behind the gates. A record FIFO row gate drives 32 registers that lie over about 120 x 106 um. The gated branch splits them into groups no wider than 80 um, which gave nine leaves of two to four registers, more than the fanout limit of 8, so the branch has three buffer levels: at the slow corner the gate takes 0.22 ns, its sg13g2_buf_16 0.15 ns, a second sg13g2_buf_16 0.10 ns and the leaf sg13g2_buf_4 0.14 ns. Rows whose groups came to eight leaves or fewer have two levels and arrive about 0.13 ns earlier. The skid buffer's two gates drive 67 and 72 registers and need three levels whatever the grouping.
- The tree builder balances these branches coarsely. Its own skew figure counts each partition's clock pin with the shortest clock path inside the partition (0.455 ns, to the banks' SRAMs, against 1.545 ns to its latest register), so it reads 1.17 ns of skew that it cannot reduce: its repair of a standing tree changed no cell, with and without a limit on skew.
- The spread is not spent on timing on purpose. A tree built without looking at the data paths had the same spread (0.159 ns in the flow's estimate) and 0.6 ns more insertion delay.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 11 11 11 19

   * - Runs
     - Change
     - Skew (ns)
     - Setup (ns)
     - Hold (ns)
     - Other
   * - 42
     - release 1.2 as first signed off
     - 0.175
     - +0.580
     - +0.141
     - clk_rdo 0.963 ns
   * - 45
     - ``-max_skew 0.08`` on the tree builder
     - 0.158
     - +0.415
     - +0.097
     - clk_rdo 1.095 ns
   * - 46
     - clk_core's gated branches over groups of up to 160 um, so that a gate of 64 registers or fewer has two levels
     - 0.179
     - +0.528
     - +0.111
     - clk_core 2.531 ns
   * - 47 to 49
     - leaves early by 0.11, 0.09 or 0.13 ns delayed by a buffer after the tree, on placement estimates, both clocks
     - 0.150, 0.162, 0.202
     - +0.620, +0.494, +0.641
     - +0.140, +0.146, +0.153
     - clk_rdo 0.970 to 0.991 ns
   * - 50
     - as 47, and again on the global routes
     - 0.168
     - +0.532
     - +0.148
     - clk_rdo 1.052 ns
   * - 51 to 53
     - as 47 and in the ECO stage on the routed extraction (0.11 or 0.08 ns), or the ECO stage alone (0.11 ns), both clocks
     - 0.138, 0.130, 0.150
     - +0.582, +0.540, +0.531
     - +0.106, +0.110, +0.113
     - clk_rdo 0.989 to 1.049 ns
   * - 54, 55
     - clk_core alone, after the tree and in the ECO stage; 55 keeps registers that start a path with under 0.7 ns of setup slack
     - 0.128 to 0.140; 0.173 to 0.192
     - +0.074; +0.123
     - +0.109 to +0.118
     - core reset to ``u_partition3`` repaired into a 4.2 ns chain at route
   * - 56, 57
     - clk_core alone, in the ECO stage alone, 0.11 or 0.09 ns
     - 0.149, 0.149
     - +0.531, +0.509
     - +0.113, +0.107
     -
   * - 58 to 60
     - as 56, with the latest leaves' drivers one size larger, within 0.03 ns of the latest (0.11 or 0.10 ns), or within 0.05 ns
     - 0.145, 0.148, 0.153
     - +0.529, +0.511, +0.472
     - +0.124, +0.106, +0.109
     -
   * - 61
     - as 58 in two rounds of the ECO stage, at 0.11, 0.10 or 0.12 ns
     - 0.145, 0.136, 0.171
     - +0.454 to +0.477
     - +0.105 to +0.107
     - 211 to 311 leaves delayed
   * - 62
     - taken: as 58, with a driver kept at its size where the larger one's input would slow the edge before it past 0.20 ns
     - 0.145
     - +0.529
     - +0.124
     - clk_rdo 0.963 ns

The wider groups of run 46 gave 0.110 ns in the flow's estimate after the tree, but the builder then built a tree 0.21 ns later for every register and both partitions, and after routing the skid buffer's and the configuration's free registers were the latest. Delays decided on placement estimates (runs 47 to 50) move with what routing adds: in run 49 the skid buffer's registers, at the end of about 3 mm of branch on the west edge, became the latest only once routed. Balancing clk_rdo as well raised its insertion delay past the 0.05 ns that release 1.0's figure allows (0.057 ns in run 51), so it is left out. Delaying the core reset synchronizer's leaf at the tree changed the placement around it, and the route stage's repair of its 1,300 um net to ``u_partition3/rst_core_n`` then came out at 4.2 ns (run 54), so the flow delays nothing before the routed extraction. A second ECO round (run 61) gave no better figure for 125 to 225 more buffers and 0.05 to 0.07 ns of setup slack.

The step taken
--------------

The ECO stage, on the routed design and its extraction at the slow corner, first gives each clk_core leaf net that the clock reaches within 0.03 ns of the latest leaf a driver one size larger, up to three times, re-timing between steps on the same parasitics, since a resized driver keeps its net and wires. A driver keeps its size where the larger input would slow the edge on the net before it past 0.20 ns, a tenth under the clock-path limit. It then delays each leaf that the clock reaches at least 0.11 ns before the latest leaf by a buffer of the leaf driver's cell, placed at the driver, unless the leaf's registers start a path with less than 0.7 ns of setup slack. At the slow corner such a buffer added 0.10 to 0.12 ns behind an sg13g2_buf_2 and 0.13 to 0.14 ns behind an sg13g2_buf_4, so a leaf nearer the latest than that is left alone, and the spread cannot fall much below the step. The net from the driver to the new buffer is a trunk net and takes the double-spacing rule. The stage then repairs setup and hold over the new edges, legalizes only the new and resized cells, routes the changed nets again and extracts. Its report ``clock_balance.rpt`` lists each early leaf with its arrival, its driver, its registers' launch slack and what was done.

On the release layout it took 43 steps of leaf-driver size up (a driver can take more than one), delayed 84 leaves, and with the repairs added 121 cells, resized 32 and routed 278 nets again; no leaf was kept for its launch slack. The figures from sign-off (run 62, a whole run with ``--record``) against run 42:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - ``shg_top``
     - Run 42
     - Run 62
   * - sign-off skew, clk_core at slow (ns)
     - 0.175
     - 0.145
   * - clk_core spread at typ and fast (ns)
     - 0.129, 0.096
     - 0.107, 0.086
   * - clk_core insertion, slow/typ/fast (ns)
     - 2.378/1.470/0.962
     - 2.407/1.488/0.974
   * - clk_rdo insertion, slow/typ/fast (ns)
     - 0.963/0.609/0.409
     - 0.963/0.609/0.409
   * - setup, hold (ns)
     - +0.580, +0.141
     - +0.529, +0.124
   * - flat timing, setup and hold (ns)
     - +0.528, +0.055
     - +0.471, +0.055
   * - trunk clock nets with the rule
     - 127 and 23 of 150
     - 211 and 23 of 234
   * - cells, cell area (um2)
     - 12,401, 222,103
     - 12,522, 223,980
   * - power, clock power (mW)
     - 51.412, 1.94
     - 51.622, 2.14

The closing lines of run 62, ``signoff run signoff/shg_top.toml --record`` (674 s) on the layouts that 37c2ef3 rebuilds byte for byte:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 58 s
   PASS  slack        42 of 42 items passed, 60 s
   PASS  clocks       16 of 16 items passed, 111 s
   PASS  power        4 of 4 items passed, 288 s
   PASS  drc          3 of 3 items passed, 672 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shg_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check of ``make signoff`` passed on the same layouts, the top's start utilization aside (open row): the clock slew check read at most 0.204 ns at the top's clock pins at slow, 0.083 ns at its register clock pins at typical and 0.211 ns on the flat design, ``make clock-report`` found 211 clk_core and 23 clk_rdo trunk nets, all with the rule, and ``make check-views`` put the standalone SDC within 46 ps of sign-off at the top.

The registers that now set the figure, at the slow corner: ``g_record[3].u_fifo.g_row[0].data[28]`` at 2.491 ns, on a leaf delayed by ``clkdelay5166``, whose buffer passed the latest leaf by about 0.02 ns, and ``g_count[0].u_count.segment[32]`` at 2.346 ns, behind the frame counter's gate and a two-level branch, which the ECO stage read just under 0.11 ns early. No offset between registers is deliberate. clk_rdo spreads over 0.127 ns, as in run 42.

The same step in the partition's ECO stage (run 65) delayed 731 of its 772 leaves and sized 26 drivers, and brought the partition's spread only from 0.337 to 0.298 ns at slow, for 0.12 ns more insertion delay and 0.03 ns less setup slack. The partition's figure is set by a few leaves at each end, bank 0's read-gated ``read_counts`` at 1.710 ns and a free register behind a sg13g2_buf_16 trunk buffer at 1.373 ns, while 90% of its registers lie within 0.17 ns; a buffer on nearly every leaf only moves the whole tree later. It was not taken, and the partition keeps its layout.

Not done: steps finer than a buffer, such as a smaller leaf driver (0.005 to 0.03 ns in a trial on the placed tree), were not tried in the flow; the tree builder's own balancing of gated branches was not changed.
