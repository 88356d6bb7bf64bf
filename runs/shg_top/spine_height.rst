Height of the spine
===================

The top's standard cells sit in the spine between the two rows of partitions. The specification starts the top at 64% utilization, which at the synthesized cell area of 177,055 um2 (flops counted at their scan size) needs about 276,600 um2 of rows, or a spine of only 146 um. The carry queue is 136.97 um tall, and every 256-word two-port macro of the kit has that height, whatever its width. Its 375 pins all lie on its bottom edge on Metal2, with both ports' data buses interleaved over its full 702.83 um width, so rows under it must carry the write data from the west and the read data to the east.

The spine's rows are a band across the die, so each row of spine removed takes about 11,500 um2 of rows. Halos only change the area beside the macros, which lowers utilization when the row count stays. The rows under the queue are therefore the one setting that moves utilization, and each attempt below was judged at global route.

First layouts
-------------

The first three spines kept a 4.8 um halo on every side of the spine SRAMs and of the partitions.

.. list-table::
   :header-rows: 1

   * - Rows under the queue
     - Utilization at floorplan
     - Result
   * - two or three nominal rows, cut by the row cutter
     - 62.8%
     - no row left under the queue; its read-data outputs broke the capacitance limit and six antenna violations remained
   * - three real rows
     - 59.2%
     - global route failed on congestion at the queue's corner
   * - four rows (spine 168.4 um)
     - 57.0%
     - routed with no router DRC violation, setup +0.391 ns, hold +0.046 ns (run 3)

Causes addressed
----------------

The halos were set to what the pins need. The north partitions' pins lie between x = 1703.6 and 2111.6 um on the NE copy and between 964.6 and 1372.6 um on the NW copy, so the edge above the tables and the queue carries none, and the SRAMs now stand 2 um below it instead of 4.8 um. The floorplan script stops if a partition pin lies above a spine SRAM. The SRAMs' pin edge keeps 2.5 um to the rows under it, the wider halo of the partition's own flow where a row turns its NWell to the macro, and 2 um at the sides, as in the partition.

The row cutter of the router also dropped every stack of fewer than three rows between two blocks. A queue with two rows under it lost them all, since the queue's halo and the south partitions' halo were then less than three rows apart. The earlier 62.8% spine failed for this reason. The vertical halos now come from the SRAMs' placement and the first row's position, and the cutter keeps 0.1 um. The floorplan check counts the rows under each SRAM's pins.

The congestion report at global route lists every gcell edge over its adjusted capacity. All of them lie under the queue's west corner, between x = 2289 and 2420 um in the rows under the pins, and their nets are the arbiter's write data, the pack registers' read data, the queue pointers and the clk_rdo tree. The readout logic (u_queue_read, u_pack and u_output, 18,668 um2 with padding) was fenced east of the queue's middle and then east of its west edge, to keep it beside port B and the east pins and off the write side's path.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Rows under the queue
     - Spine (um)
     - Utilization at floorplan
     - Global route
     - Slack at global route
     - Result
   * - run 12
     - 3
     - 157.08
     - 58.49%
     - 392 gcell edges over the adjusted capacity by 676 tracks, none over the real capacity
     - setup +0.520 ns, hold +0.147 ns
     - routed with 0 router violations and 0 antenna violations, setup +0.533 ns and hold +0.079 ns after extraction
   * - run 13
     - 2
     - 153.30
     - 60.80%
     - 829 gcell edges over the adjusted capacity by 1,980 tracks, then an overflow of 2,390 after hold repair
     - setup +0.284 ns, hold -1.014 ns
     - failed: the clk_rdo tree detours through the queue's west corner, a leaf buffer takes 1.31 ns at the fast corner, and 529 hold buffers fill the rows under the queue
   * - run 14
     - 2, readout fenced east of the queue's middle
     - 153.30
     - 60.80%
     - not reached
     -
     - failed at placement: the fence has 13,501 um2 of rows for 18,668 um2 of readout cells
   * - run 14
     - 2, readout fenced east of the queue's west edge
     - 153.30
     - 60.80%
     - not reached
     -
     - failed at placement: 16,157 um2 of rows for 18,668 um2

With two rows the readout logic does not fit beside port B, even under the whole queue and east of it, so it spreads west of the queue, where it crosses the write side's path at the corner. A third row gives that region about 2,700 um2 more, and the same logic then routes. One row under the queue would start at about 63%, but it leaves less room again for the same logic, which already fails with two rows.

Result
------

The spine of run 12 is kept: three rows under the queue, a spine of 157.08 um and a die of 3066.24 x 2041.20 um (6,258,809 um2, ratio 1.502), which is inside the die-area goal of the limits. The top starts at 58.49% against the specification's 64%. The sign-off layout and timing groups passed on it (setup +0.483 ns, hold +0.106 ns). The miss stays in signoff/pending as floorplan_top_utilization, with the queue macro's height and its pin edge as the cause, and the top's cells at about a third of the estimate.
