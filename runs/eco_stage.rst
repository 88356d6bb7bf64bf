ECO stage on the routed layouts
===============================

Both levels have an ECO stage between route and final. It reads the routed database and extracts it with the platform's rules. Because the kit's rules are nominal only, it then writes one SPEF for each corner with the capacitance scaled as sign-off scales it (1.12 at slow, 0.88 at fast, resistance unchanged) and reads each with its corner. It counts hold at the fast corner, setup at the slow corner and the slew, capacitance and fanout violators. A repair round runs only when one of these is nonzero. At the top a round now also runs in every build to even out the clk_core leaves, which resizes and inserts clock buffers, repairs setup and hold over the new edges and routes the changed nets again (run record Spread of the top's clock tree); the tables below are from before that step.

On the release layouts of both levels nothing was found, and the stage wrote the database unchanged. The DEF of each ECO stage equals the route stage's byte for byte. The top was read with the partition's timing views characterized from the scaled SPEFs, which put its worst setup path on the core reset into the partitions (sign-off's timing group with the same views gives +0.416 ns on that path).

.. list-table::
   :header-rows: 1

   * - Level
     - Parasitics
     - Hold WNS fast (ns)
     - Setup WNS slow (ns)
     - Slew, cap, fanout violators
     - Cells added
     - Nets rerouted
   * - shg_partition
     - nominal at both corners
     - +0.057
     - +0.247
     - 0, 0, 0
     - 0
     - 0
   * - shg_partition
     - scaled for each corner
     - +0.062
     - +0.217
     - 0, 0, 0
     - 0
     - 0
   * - shg_top
     - nominal at both corners
     - +0.079
     - +0.533
     - 0, 0, 0
     - 0
     - 0
   * - shg_top
     - scaled for each corner
     - +0.050
     - +0.408
     - 0, 0, 0
     - 0
     - 0

Planted partition
-----------------

``make eco-planted-partition`` copies the routed partition into ``build/eco_planted``, cuts the four buffers with the longest wires among the drivers of the banks' address and enable pins to sg13g2_buf_1, routes their nets again and raises the hold uncertainty of clk_core from 0.05 to 0.15 ns. It then runs the ECO stage on the copy and prints the counts before and after. On the release layout it picked these drivers:

.. code-block:: text

   plant rebuffer7623 sg13g2_buf_4 to sg13g2_buf_1, 517.37 um
   plant rebuffer5026 sg13g2_buf_16 to sg13g2_buf_1, 488.96 um
   plant rebuffer5253 sg13g2_buf_4 to sg13g2_buf_1, 485.51 um
   plant rebuffer1208 sg13g2_buf_8 to sg13g2_buf_1, 482.27 um

The stage found 42 hold endpoints and 3 slew violators at the banks' address pins, and left nothing. It added 1,010 cells, resized 61, moved 13 and rerouted 2,310 nets, with no router or antenna violation. The same copy was also run through the stage as it stood at release 1.0, which read one nominal SPEF for both corners.

.. list-table::
   :header-rows: 1

   * - Planted partition
     - Hold endpoints
     - Hold WNS (ns)
     - Slew violators
     - Worst slew slack (ns)
     - Setup WNS (ns)
     - Cells added, resized
   * - before, scaled
     - 42
     - -0.037
     - 3
     - -0.433
     - +0.218
     -
   * - after, scaled
     - 0
     - +0.015
     - 0
     - +0.086
     - +0.240
     - 1,010, 61
   * - before, nominal
     - 49
     - -0.043
     - 3
     - -0.328
     - +0.248
     -
   * - after, nominal
     - 0
     - +0.019
     - 0
     - +0.254
     - +0.244
     - 968, 47

Sign-off's electrical check fails on the planted copy before the ECO and passes after it. At the worst pin it reads 1.032 ns before the ECO, where the stage now reads 1.03 ns and read 0.92 ns on the nominal SPEF:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst g_bank[3].u_controller.u_ram.u_macro/A_ADDR[1] 1.032 ns (at most 0.5952)
   slew/func/slow_1p08V_125C 0 pins over; worst load_slew10756/A 2.413 ns (at most 2.507)

After the ECO, sign-off's slack group also passed with the committed constraints (setup +0.546 ns, hold +0.108 ns). The stage's own slew slack after the repair (+0.086 ns) is within 8 ps of sign-off's (+0.094 ns).

The repairs keep a slew and capacitance margin of 20%, which was set while the stage read the nominal SPEF. With the margin at zero the planted copy also passed sign-off's electrical check (worst slew 0.374 ns against 0.5952 ns at slow), but the margin stays until more than one case shows that it is not needed.

A repair to a hold margin of zero left two endpoints at -0.005 ns once the changed nets were routed in detail, so the stage repairs hold to 0.02 ns.

Planted top
-----------

``make eco-planted-top`` runs the ECO stage on the routed top with the hold uncertainty of clk_core raised from 0.05 to 0.25 ns, with no other change. With the scaled SPEFs and the partition's views characterized from them, it repaired 1,439 hold endpoints (worst -0.150 ns) with 1,337 added, 975 resized and 45 moved cells and 4,298 rerouted nets, with no router or antenna violation. Hold ended at +0.030 ns and setup at +0.402 ns. The stage as at release 1.0, with the release views of the partition, found 1,399 endpoints (worst -0.121 ns) and added 1,318 cells.

Not checked
-----------

The figures of the earlier version of this record came from planted copies whose scripts were not kept, with other drivers, and are replaced by those above. Neither planted result went through a whole sign-off, and the final stage and GDS of the planted top were not run. The planted partition's final layout passed only sign-off's electrical and slack groups.
