Channel regions of the partition
================================

The first placement of the partition left the two 82 um channels between the bank SRAMs open to every cell. The placer filled them with logic that joins both channels and the logic region, and the worst setup path at the slow corner after placement was -1.08 ns, a path from one channel's capture flops through cells in the other channel.

Each channel is now an exclusive region that holds only the read-modify-write datapath of the two banks that face it. The flow finds those cells by connectivity from the SRAM data pins, and buffers that later repairs add join the region of their loads. The Metal5 straps run only over each bank's height, because straps across the channels overflowed the global router there.

.. list-table::
   :header-rows: 1

   * - Run
     - Channels
     - Placed WNS (ns)
     - Routed WNS (ns)
     - Routed hold (ns)
   * - 1
     - open to every cell
     - -1.08
     - not routed
     -
   * - 2
     - fenced regions
     - +0.203
     - +0.448
     - +0.053

Run 2 reached detailed routing from a clean start in about one minute at four threads, with no overflow, no router DRC violation and no antenna violation. Its figures come from the flow's own reports (build/shg_partition/route/route.rpt), not from the sign-off command.
