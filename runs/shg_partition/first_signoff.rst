First sign-off of the partition
===============================

The final stage now closes the layout. It reads the routed database, fills any gap that the last repair left with plain fill cells, joins every supply pin, and writes ``build/shg_partition/final/shg_partition.def`` and ``.odb``. KLayout then streams the DEF with the cells and the bank SRAM taken from their GDS files. The layer map already writes each pin on its drawing and pin purposes with a label, and the stream finds every via layer of the routing in the GDS (141,029 Via1 to 11,079 TopVia1).

The whole sign-off (``signoff run signoff/shg_partition.toml -j 8``) took 993 s. The DRC with the kit's extra rules was the last check to end, 987 s after the start. A first attempt stopped at once, because the flow had read the kit's own technology LEF, whose via rule from Metal5 to TopMetal1 has another name than in the platform's LEF that sign-off reads, so no check could read the DEF (ODB-0421). The flow now reads the platform's LEFs, and the routed result was the same to the last figure.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 110 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew9556/X 300.1 fF (at most 300)
           fail port_buffers: 6 ports meet logic with no buffer or pad between: inc_lane0[0], inc_lane0[1], ...
   FAIL  gatesim      4 of 6 items passed, 294 s
   FAIL  mutants      1 of 2 items passed, 787 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  drc          3 of 4 items passed, 987 s
           fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL shg_partition (not signed off): 24 passed; failed: mutants, gatesim, drc, electrical, record

Causes and fixes
----------------

Both NW.b1 markers run the full width of the banks along the two edges of channel B. The rows there alternate from the core's bottom row, and both edge rows of channel B turn their NWell towards the bank they face. A bank's NWell reaches 0.225 um past its pin edge and a row's 0.39 um past the row, so the 2.0 um pin-edge halo left 1.385 um of PWell. The edge rows of channel A turn their PWell side to the banks and were clean. The floorplan now keeps a well halo of 2.5 um wherever an edge row's NWell faces a bank, which moves banks 3 and 2 half a micron away from channel B. The die stays 1511.04 x 930.72 um.

The capacitance miss was one slew buffer on a long net, 268.5 fF at the typical corner and 300.1 fF at the slow one. Sign-off builds its slow corner from the nominal extraction rules with the capacitance times 1.12, and the route stage had repaired with a 10% margin. The route stage now keeps 20% of the slew and capacitance limits in hand.

The flow put no buffer on the ports, so six inputs reached logic directly. The placement now runs ``buffer_ports`` on inputs and outputs right after the scan chains are stitched, because the stitching moves the scan ports onto their chains. Hold repair turns some of these buffers into delay cells, which the port budgets allow.

The route stage also writes its database before extraction now, because extraction drops the router's patches. No check had failed on that.

Three items stay in ``signoff/pending``. The mutation score is 83.3% against 85%, and its survivors need sharper checks in the bench. The workload run of the gate-level simulation fails from the first random start state on both netlists, and the RTL bench fails identically from that start state (``+verilator+rand+reset+2``, seed 1), so the cause is in the RTL or the bench. The record check has no row in ``runs/signoff.csv`` yet.

Before and after
----------------

The figures after the fixes come from checks run one group at a time on the new layout, each into its own folder under ``build/signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fixes
   * - NW.b1 markers
     - 2
     - 0 (drc passed, 800 s)
   * - worst load at the slow corner
     - 300.1 fF
     - 265.2 fF
   * - ports without a buffer
     - 6
     - 0
   * - setup slack, slow corner
     - +0.097 ns
     - +0.547 ns
   * - hold slack, fast corner
     - +0.062 ns
     - +0.081 ns
   * - routed WNS and hold in the flow's own report
     - +0.448 and +0.053 ns
     - +0.247 and +0.057 ns
   * - cells, fill aside
     - 33,181
     - 33,200
   * - cell area
     - 549,065 um2
     - 550,208 um2
   * - power on the workload
     - 11.08 mW
     - 10.55 mW
   * - static IR drop
     - 0.063%
     - 0.042%

After the fixes, slack and electrical (100 s), drc (800 s), the layout group with lvs (382 s) and gatesim (100 s) were run again and passed, or were open only on their pending rows. The logic, timing constraint and clock checks (equiv, rtl, structure, crossings, clocks, corners, parasitics, sdc, constrained, exceptions) passed in the first run and were not run on the new layout. No whole run has been made on this GDS yet, so the top's levels check cannot use one. The SRAMs are black boxes in DRC and LVS, and density was not checked because the configuration does not ask for it.

Gate-level runs from a random start
-----------------------------------

The failing gate-level run was traced to the top's trailer counts, which the partition's runs simulate as RTL. Where the core reset synchronizer's output starts low, the count segments behind their closed clock gate see neither a reset edge nor a clock edge and keep their start values, so the foreign count read 8,469,827 where 789 was due. A chip clears them on the reset level, so only simulation showed it, but the same holds for any random start. The counts' clock gate now opens during reset. After that change ``signoff run signoff/shg_partition.toml --only gatesim`` passed all six runs on both netlists from three random starts and from all ones, and its row left ``signoff/pending``.
