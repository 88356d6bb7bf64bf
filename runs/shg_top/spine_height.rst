Height of the spine
===================

The top's standard cells sit in the spine between the two rows of partitions. The specification starts the top at 64% utilization, which at the synthesized cell area of 177,325 um2 (flops counted at their scan size) needs a spine of only 146 um. The carry queue is 136.97 um tall, and its pins need rows below it, so the spine cannot be that low.

Three spines were placed and routed:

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
     - routed with no router DRC violation, setup +0.391 ns, hold +0.046 ns

The four-row spine is kept. The top's RTL is about 6,800 cells against the 18,000 of the plan, so the spine's height is set by the queue macro and not by the cells, and the 64% target is missed. The miss is listed in signoff/pending as floorplan_top_utilization.
