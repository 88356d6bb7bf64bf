ECO stage on the routed layouts
===============================

Both levels now have an ECO stage between route and final. It reads the routed database, extracts it with the platform's rules, reads the parasitics for each corner and counts hold at the fast corner, setup at the slow corner and the slew, capacitance and fanout violators. A repair round runs only when one of these is nonzero.

On the final layouts of both levels (the partition of run 11 and the top of run 12), nothing was found, and the stage wrote the database unchanged. The DEF of each ECO stage equals the route stage's byte for byte, and the partition's final DEF and GDS equal those built without the stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold WNS fast (ns)
     - Setup WNS slow (ns)
     - Slew, cap, fanout violators
     - Cells added
     - Nets rerouted
   * - shg_partition
     - +0.057
     - +0.247
     - 0, 0, 0
     - 0
     - 0
   * - shg_top
     - +0.079
     - +0.533
     - 0, 0, 0
     - 0
     - 0

The round was tried on a copy of the routed partition with four drivers of bank address and enable nets cut to sg13g2_buf_1 and rerouted, and with the hold uncertainty of clk_core raised from 0.05 to 0.15 ns. The stage found 67 hold endpoints (worst -0.052 ns) and 3 slew violators at the banks' address pins (worst slack -0.368 ns). It added 964 cells (960 hold buffers and delay cells, 4 slew buffers), resized 52 and rerouted 2,118 nets, with no router or antenna violation. The hold repair moved 7 unchanged cells to make room, and these were rerouted too. Afterwards nothing was left: hold +0.018 ns, setup +0.241 ns, no electrical violator. Sign-off's electrical check failed on the planted copy before the ECO (3 pins, worst 1.072 ns against 0.5952 ns) and passed after it, and its slack, placement, routing and antenna checks passed on the final layout after the ECO.

.. list-table::
   :header-rows: 1

   * - Planted partition
     - Hold endpoints
     - Hold WNS (ns)
     - Slew violators
     - Worst slew slack (ns)
     - Setup WNS (ns)
   * - before
     - 67
     - -0.052
     - 3
     - -0.368
     - +0.245
   * - after
     - 0
     - +0.018
     - 0
     - +0.229
     - +0.241

A repair to a hold margin of zero left two endpoints at -0.005 ns once the changed nets were routed in detail, so the stage repairs hold to 0.02 ns. The same round on a copy of the top with the hold uncertainty of clk_core raised to 0.25 ns repaired 1,340 hold endpoints (worst -0.069 to +0.034 ns) with 1,256 added and 705 resized cells, and the top's final stage wrote its GDS. Whole sign-off was not run on any planted ECO result, and the planted copies and their edits are not part of the build. The figures above are the flow's own, on one nominal extraction read for both corners, so they differ from sign-off's, which takes the maximum and minimum RC.
