Whole sign-off on the final outline
===================================

After the locked limits gained their die-area goals, the top's spine was lowered to three rows under the carry queue (run record Height of the spine) and both levels gained an ECO stage between route and final (run record ECO stage on the routed layouts). Each level then had a whole run, the partition first, on commit 081313d for the partition and on the same flow for the top.

The partition's layout did not change. Its ECO stage found nothing to fix, and its final DEF equals the route stage's. The whole run (run 15, ``signoff run signoff/shg_partition.toml -j 8``, 708 s) compared its figures with ``runs/signoff.csv`` and passed, the new goals check included:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS shg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's outline moved from 3066.24 x 2052.54 um to 3066.24 x 2041.20 um, so its whole run (run 16, with ``--record``, 733 s) wrote new rows for the top into ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 718 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shg_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - partition, run 15
     - top before (run 10)
     - top, run 16
     - limit
   * - die area
     - 1,406,355 um2
     - 6,293,580 um2
     - 6,258,809 um2
     - 1,406,400 and 6,293,600 um2
   * - setup slack, func, slow
     - +0.547 ns
     - +0.529 ns
     - +0.483 ns
     - 0
   * - hold slack, func, fast
     - +0.081 ns
     - +0.110 ns
     - +0.106 ns
     - 0
   * - setup slack, shift, slow
     - +16.925 ns
     - +7.216 ns
     - +6.472 ns
     - 0
   * - power over the workload
     - 11.00 mW
     - 52.63 mW
     - 52.49 mW
     -
   * - static IR drop, worst rail
     - 0.042%
     - 0.061%
     - 0.040%
     - 1% a level in sign-off, 2% summed
   * - cell area
     - 550,208 um2
     - 220,399 um2
     - 217,920 um2
     -
   * - wire length
     - 2,107,440 um
     - 813,934 um
     - 777,854 um
     -
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.3%
     - 99.7%, 99.3%
     - 90%
   * - mutants, all and control
     - 96.7%, 90%
     - 86.7%, 90%
     - 86.7%, 90%
     - 85%, 70%

The top's setup slack fell by 46 ps, within the record's tolerance, since its worst path, the core reset's run from the west end to the SE partition, now has less room in the lower spine. The mutant survivors are those of the earlier runs: 20, 100 and 102 in the partition, and 16, 18, 22, 25, 94 and 95 in the top.

The project's own checks on the same layouts:

.. code-block:: text

   result PASS flat timing: no negative slack in either mode at either corner
       func slow setup +0.491 ns, func fast hold +0.057 ns
   result PASS IR drop over both levels: worst rail 0.0823 % of 2 %
   result PASS TopMetal2 spacing: no lines closer than 5 um over 50 um beside one wider than 5 um
   result PASS antenna: no marker in 31 rules
   utilization        FAIL 58.49% at the floorplan (64 +- 2), 62.05% placed, 302711 um2 of rows
   open floorplan_top_utilization: 58.5% at the floorplan against the specification's 64% ...

The top's start utilization stays in ``signoff/pending``. Not checked: the inside of the kit's SRAMs (black boxes in DRC and LVS), the layer density, which the DRC leaves to the chip's fill, and glitch power, which the activity of a run without cell delays leaves out.
