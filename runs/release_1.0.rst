Release 1.0
===========

The release run is ``make signoff THREADS=8`` on a clean clone of commit cf5ea38, with an empty home folder and a build folder of its own. It synthesized both levels on IHP and the sky130 reference, built both levels to GDS through their ECO stages, wrote the hand-off views, ran a whole sign-off at each level, the partition first, and then every own check. It took 2,367 s and ended:

.. code-block:: text

   pass  synthesis              28 s  built
   pass  layout-partition       60 s  result nothing to fix, database written unchanged
   pass  layout-top             55 s  result nothing to fix, database written unchanged
   pass  views                  77 s  built
   pass  shg_partition         738 s  SIGNOFF PASS shg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pass  shg_top               731 s  SIGNOFF PASS shg_top: 31 passed; not applicable: frozen, rebuilt, faults
   open  floorplan               5 s  open floorplan_top_utilization: 58.5% at the floorplan against the specification's 64%: the carry qu
   pass  scan-shift              5 s  PASS partition, 6 chains; PASS top, 28 chains
   pass  four-state              8 s  PASS rtl, 22 outputs; PASS synth, 22 outputs
   pass  latency                 0 s  result PASS event latency: 6 cycles, at most 7
   pass  credit                  1 s  result PASS record credits: round trip 5 cycles against 8 credits, 0 cycles stalled for a credit
   pass  flat-timing            11 s  result PASS flat timing: no negative slack in either mode at either corner
   pass  topmetal2               2 s  result PASS TopMetal2 spacing: no lines closer than 5 um over 50 um beside one wider than 5 um
   pass  antenna               526 s  result PASS antenna: no marker in 31 rules
   pass  ir-sum                  1 s  result PASS IR drop over both levels: worst rail 0.0823 % of 2 %
   pass  equivalence             6 s  2 proofs equivalent
   pass  rtl-trees               0 s  result PASS rtl trees: one common tree, wrappers that differ only in their bodies
   pass  sky130-netlist         27 s  4 runs pass
   pass  hand-off               86 s  result PASS hand-off views: every view read back, standalone slack within tolerance of sign-off

   19 passed, 0 failed

The partition's whole run compared its figures with ``runs/signoff.csv`` and passed with 30 checks. The top's passed with 31, the record included, since its figures were recorded by run 16 on the same layout. The rebuilt netlists, final DEFs and merged GDS files are byte for byte those of runs 15 and 16, so the release run reproduces every figure of the README's table. The floorplan check's only failed target, the top's start utilization, is listed in ``signoff/pending`` and shows as open.

Release bars
------------

After the release run, ``signoff run signoff/shg_partition.toml --release -j 8`` and then the same for ``shg_top`` ran in the same clone, on the same build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 316 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS shg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 344 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shg_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass the release bars, and nothing of the sign-off command is open. With ``--release`` the DRC leaves out the kit's extra rules at this size, so these runs judged the main deck only. The whole runs of the release run above ran the extra rules as well and were clean. The project's own open row, ``floorplan_top_utilization``, is not a sign-off key, and the release bars do not judge it: the top's start utilization stays open at 58.5% against the specification's 64%.

Against the README
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - README
     - release run
     - difference
   * - shg_partition setup slack, func, slow
     - +0.547 ns
     - +0.547 ns (0.546616)
     - none
   * - shg_partition hold slack, func, fast
     - +0.081 ns
     - +0.081 ns (0.080926)
     - none
   * - shg_top setup slack, func, slow
     - +0.483 ns
     - +0.483 ns (0.483461)
     - none
   * - shg_top hold slack, func, fast
     - +0.106 ns
     - +0.106 ns (0.105661)
     - none
   * - shg_top setup slack, shift, slow
     - +6.472 ns
     - +6.472 ns
     - none
   * - power, partition and top
     - 11.00 and 52.49 mW
     - 11.00 and 52.49 mW
     - none
   * - static IR drop, worst rail, partition and top
     - 0.042% and 0.040%
     - 0.042% and 0.040%
     - none
   * - IR drop summed over both levels
     - 0.082%
     - 0.0823%
     - none
   * - die area, top
     - 6,258,809 um2
     - 6,258,809 um2
     - none
   * - coverage, top, lines and branches
     - 99.7%, 99.3%
     - 99.679%, 99.333%
     - none
   * - mutants, top, all and control
     - 86.7%, 90%
     - 86.667%, 90%
     - none
   * - flat timing, func slow setup and fast hold
     - +0.491, +0.057 ns
     - +0.491, +0.057 ns
     - none
   * - event-to-merge latency
     - 6 cycles
     - 6 cycles
     - none
   * - credit round trip
     - 5 cycles
     - 5 cycles, 0 stalls
     - none
   * - antenna markers on the merged GDS
     - 0
     - 0 in 31 rules
     - none
   * - sky130 netlist bench runs
     - 4 of 4
     - 4 of 4
     - none
