Transition limits and clock nets
================================

Release 1.1 set no transition limit in either level's constraints, so data pins were held only to the Liberty's default of 2.507 ns. ``make slew-report`` on its final layouts, with the flow's parasitics scaled per corner as sign-off scales them, counted these pins:

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 14 14 30

   * - Level, release 1.1
     - Corner
     - Over 0.52 ns
     - Over 0.64 ns
     - Over 1.0 ns
     - Worst pin
   * - ``shg_partition``
     - slow
     - 2,825
     - 1,695
     - 639
     - ``_30674_/B``, 2.123 ns
   * - ``shg_partition``
     - typ
     - 763
     - 524
     - 49
     - ``_30674_/B``, 1.230 ns
   * - ``shg_partition``
     - fast
     - 184
     - 23
     - 0
     - 0.716 ns
   * - ``shg_top``
     - slow
     - 2,638
     - 1,924
     - 379
     - ``scan_out[21]``, 1.526 ns
   * - ``shg_top``
     - typ
     - 630
     - 173
     - 0
     - 0.897 ns
   * - ``shg_top``
     - fast
     - 1
     - 0
     - 0
     - 0.522 ns

The func and shift modes give the same counts. With sign-off's own extraction the counts over 1.0 ns at slow were 640 and 327.

Long nets
---------

Of the partition's 255 drivers over 1.0 ns at slow, 190 were 1x gates, mostly sg13g2_nand3_1 and sg13g2_a22oi_1, on nets of about 575 um that cross from the logic region into a channel, and 52 were repair buffers left as buf_1 or buf_2 on runs of about 935 um. None had a high fanout. The cause lay in the flow. Each cell that a repair adds joins the channel region that holds all of its loads and moves inside it, and this was repeated until nothing changed. On a long net from the logic into a channel the repair buffers form a chain, so the buffer next to the loads joined, then the one before it, and so on to the driver, and the whole chain ended at the region's edge. The 1x driver was left with the whole run. At the top, 35 of the 116 drivers were flops with 1x outputs in the middle of the spine (``u_pack.slot_data``, ``u_arbiter.out_data``), 800 to 1000 um from the carry queue, 23 were weak repair buffers, 15 were partition outputs and 6 were ``scan_out`` port nets of 1.3 to 1.5 mm.

A further group appeared only once the limit was set. Every flop without a reset has its reset pin tied high, and the repairs had grown one tie cell's net into a tree of inverters and buffers (a tie cell, then an inv_4, an inv_8, an inv_4, an inv_2 and an inv_1 driving 166 fF). The flow's timer treats these nets as constants and reports no transition on them, while sign-off measured 1.017 ns at the registers' reset pins.

The earlier trial at 0.75 ns
----------------------------

A trial of a 0.75 ns limit in the partition's flow had read 0.42 ns less setup slack at route. The data paths and capture clocks of its worst paths were unchanged (for ``inc_lane1[8]`` 0.47 against 0.42 ns of data delay), and only their launch moved, 7.46 ns in release 1.1 against 8.02 ns in the trial. The port budgets count from a register that the constraints pick by its clock arrival when they are read, and the global-route and route stages read them before any parasitics existed. In the trial that pick was ``g_bank[3].u_controller.sum_data[0]``, behind a 1x clock gate, which arrives 0.54 ns after the mean once routed, so every port budget launched late by that much. Timed with the constraints read after the parasitics, as sign-off reads them, release 1.1 had 0.707 ns and the trial 0.747 ns. The repair itself had cost no slack. It had left 193 pins over 0.75 ns, because its buffers went into the channels: 426 to 818 buffers in channel A and 432 to 925 in channel B.

Fixes
-----

- Each stage reads the constraints again after its parasitics, and then the parasitics once more, because a load that the constraints set is timed wrongly until they are read again.
- The route and ECO stages leave a repair buffer out of a channel's region when it has a single load, is fed by a net that reaches nothing in the region, and lies more than 60 um from its place inside. The same rule before routing left buffers at the channels' mouths and the global router overflowed into channel B (434 to 810 nets to cross 284 tracks), so the earlier stages keep the old rule.
- Each load of a tie cell gets a tie cell of its own, 1 um from it, before placement (``repair_tie_fanout``). This added 3,928 sg13g2_tiehi and 568 sg13g2_tielo cells to the partition.
- The ECO stage repairs transitions whenever a pin lies within a tenth of its limit, because sign-off's extraction read a pin 3% slower than the stage's slow corner, and it repairs hold after any transition repair, because an upsized driver had sped a path into the carry queue's data input into a 0.03 ns hold miss.
- The top repairs the limits after the tree and on the global routes with the partition's margins.

A limit of 0.64 ns on the partition with the same flow cost 0.48 ns of setup slack at the ECO stage (0.196 against 0.673 ns) and 9,400 um2 of cells, and left 8 pins over, so the limit is 1.0 ns (specification, section Transition limits).

Clock nets
----------

Sign-off's skew figure is the spread between the latest and the earliest register clock-pin arrival at the slow corner. In the partition of release 1.1 it was 0.612 ns, between ``g_bank[2].u_controller.capture_data[40]`` (2.016 ns) and ``g_bank[2].u_controller.u_carry.second_mask[3]`` (1.405 ns). The late end lies behind bank 2's capture gate, a 1x cell in the logic region that drove 439 um of wire to the buffer meant to stand beside it, since the channel rule had pulled that buffer 345 um into the channel, and the branch then ran through two more buf_8 stages on 380 to 420 um nets. All eight capture and sum gates drove 373 to 495 um. The gate stage alone took 0.51 ns against 0.17 ns on the early path. These gates now join the channel of their sinks and stand at their middle.

At the top in release 1.1 the skew of clk_core was 0.175 ns, between ``u_evt_input.evt_ready`` on the west edge at the end of about 3 mm of ungated branch and ``g_record[3].u_fifo.g_row[5].data[19]`` behind its row gate. clk_rdo's insertion delay had risen by 0.198 ns at slow against release 1.0. The readout output register's two gates and the clk_rdo root had been placed at the carry queue's west end, so the head gate's branch ran 938 um east under the queue to its ``rdo_data`` flops, which the clock reached at 1.108 ns against 0.900 ns in release 1.0, and the tree builder raised every other clk_rdo register to match. A gate further than 100 um from the middle of its sinks now moves there before the branches are built. This moved 35 of the top's 40 gates. The head gate now sits among its ``rdo_data`` flops east of the queue, and the spare gate at the middle of its ``spare_data`` flops, which still line the underside of the queue.

Every trunk net carries the double-spacing rule at both levels. At global route neither level overflowed with it, and fast-corner hold stayed positive at every stage. The partition's builder then ran a buf_8 into 983 um of trunk, whose loads saw 0.25 ns at the slow corner. Buffers at most 300 um apart cured that and added two levels to the trunk, whose derated delay cost 0.33 ns of sign-off setup slack (0.140 ns), and 600 um cured it in the flow's estimate without the cost. On the flat design with sign-off's parasitics, which ``make check-clock-slew`` reads, one trunk net of 609 um with six loads still read 0.234 ns, 15% more than the flow's 0.203 ns. At 450 um the flow's estimate still read 0.210 ns at another net, so the distance stays at 600 um, and after the tree each tree buffer whose loads see more than 0.16 ns becomes an sg13g2_buf_16. Three buffers were sized up, and the flat design read at most 0.193 ns.

clk_rdo's insertion delay took three attempts. With the gates among their sinks (run 36) it came to 0.972, 0.596 and 0.384 ns at slow, typical and fast in ``make clock-report``, within 0.05 ns of release 1.0's 0.929, 0.572 and 0.369 ns there. On the next partition's views the builder put the clk_rdo root at x = 2376 um instead of 2725 um, and the means rose to 1.148, 0.699 and 0.442 ns: the pin's own driving cell ran the 690 um to the root. An sg13g2_buf_16 beside the pin now drives that run, and the builder starts from its output (run 37). On the partition of d639508 the means rose again, to 1.053, 0.657 and 0.434 ns in sign-off (run 41): the spare gate's branch, whose 64 flops line 750 um of the queue's underside, took two buf_8 stages of about 650 um each after a 1,049 um root net. With the top's gate and branch buffers made sg13g2_buf_16, sign-off reads 0.963, 0.609 and 0.409 ns, 0.027, 0.022 and 0.022 ns over release 1.0's 0.936, 0.587 and 0.387 ns (run 42).

Results
-------

Both levels were rebuilt with the flow of a14459f and passed the whole sign-off with ``--record`` (runs 40 and 42), and every own check passed on the same layouts. Data pin counts come from ``make slew-report`` and clock-tree pins from ``make check-clock-slew``, both on the flow's parasitics scaled per corner. Repair buffers are the cells named by the repairs (rebuffer, fanout, load_slew, remap, hold and max_cap), and insertion delay is sign-off's mean arrival at the level's registers.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - shg_partition 1.1
     - shg_partition 1.2
     - shg_top 1.1
     - shg_top 1.2
   * - data pins over 0.52 ns, slow
     - 2,825
     - 1,031
     - 2,638
     - 856
   * - data pins over 0.64 ns, slow
     - 1,695
     - 226
     - 1,924
     - 177
   * - data pins over 1.0 ns, slow
     - 639
     - 0
     - 379
     - 0
   * - worst data transition, slow (ns)
     - 2.123
     - 0.829
     - 1.526
     - 0.842
   * - worst clock-tree pin, slow (ns)
     - 0.544
     - 0.194
     - 0.235
     - 0.198
   * - setup slack (ns)
     - +0.473
     - +0.749
     - +0.651
     - +0.580
   * - hold slack (ns)
     - +0.115
     - +0.069
     - +0.150
     - +0.141
   * - scan shift setup slack (ns)
     - +16.833
     - +16.923
     - +6.612
     - +6.908
   * - repair buffers
     - 5,046
     - 5,488
     - 2,297
     - 2,387
   * - tie cells
     - 829
     - 4,496
     - 395
     - 1,892
   * - cell area (um2)
     - 524,004
     - 554,404
     - 205,813
     - 222,103
   * - power (mW)
     - 10.063
     - 10.009
     - 51.645
     - 51.412
   * - clock power (mW)
     - 2.24
     - 2.17
     - 2.04
     - 1.94
   * - clock buffers
     - 1,017
     - 1,027
     - 492
     - 483
   * - trunk nets with the spacing rule
     - 15 of 403
     - 410 of 410
     - 0 of 146
     - 150 of 150
   * - clk_core insertion, slow/typ/fast (ns)
     - 1.531/0.948/0.616
     - 1.551/0.975/0.648
     - 2.816/1.745/1.144
     - 2.378/1.470/0.962
   * - clk_rdo insertion, slow/typ/fast (ns)
     - 
     - 
     - 1.134/0.708/0.466
     - 0.963/0.609/0.409
   * - sign-off skew (ns)
     - 0.612
     - 0.337
     - 0.175
     - 0.175

The partition gained 3,667 tie cells and 442 repair buffers, 30,400 um2 of cells in all, and its setup slack rose by 0.28 ns. Power stayed within 0.06 mW at the partition and 0.23 mW at the top, against goals of 12.5 and 61.0 mW. Flat timing over both levels read +0.528 ns of setup and +0.055 ns of hold at the fast corner (+0.362 and +0.098 ns in release 1.1). ``make check-views`` found the standalone hand-off SDC within 0.013 ns of sign-off at the partition and 0.033 ns at the top, and positive with the kit's newer cell Liberty at both.

Sign-off's skew is set by these registers at the slow corner:

- ``shg_partition``, 0.337 ns: ``g_bank[0].u_controller.read_counts[27]`` at 1.710 ns, behind bank 0's read gate, which stands in the logic region because its sinks do not all lie in one channel, and whose branch runs through two buf_8 stages of about 700 um each; ``g_bank[2].u_controller.sum_dump`` at 1.373 ns, a free register behind one of the three trunk buffers made sg13g2_buf_16. Before that sizing the spread was 0.204 ns in the flow's estimate.
- ``shg_top``, 0.175 ns on clk_core: ``g_record[3].u_fifo.g_row[4].data[6]`` at 2.472 ns, behind its row gate at x = 1,857 um, and ``g_lane[1].u_map.s2_sector[1]`` at 2.297 ns near x = 690 um. Both share the trunk up to clkbuf_6_0_0_clk_core, a buf_8 that drives 1,675 um of wire along the spine to both branches. The top's figure is no smaller than release 1.1's. clk_rdo spreads over 0.127 ns, between ``u_output.rdo_data[12]`` and ``u_output.spare_data[53]``.

No offset between registers is deliberate at either level. One attempt at the top's spread was made after the release run, on its layouts: ``-max_skew 0.08`` on the top's tree builder (run 45) brought sign-off's figure only to 0.158 ns, raised clk_rdo's insertion delay to 1.095 ns at slow, 0.159 ns over release 1.0's, and cost 0.165 ns of setup slack, so it was not taken. The run record Spread of the top's clock tree gives the causes, the later attempts and the step that the ECO stage now takes, which brought the top's figure to 0.145 ns (runs 46 to 62).

Not done or not checked: the data limit was not lowered below 1.0 ns after the 0.64 ns trial; the partition's constraints cannot state the 0.15 ns at clk_core (``signoff/pending``).
