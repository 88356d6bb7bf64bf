Release 1.1
===========

The release run is ``make signoff THREADS=8`` on a clean clone of commit b7bb887, with an empty home folder, the specification's lock beside the clone and a build folder of its own. It synthesized both levels on IHP and the sky130 reference, built both levels to GDS through their ECO stages, wrote the hand-off views, ran a whole sign-off at each level, the partition first, and then every own check, the power breakdown included. It took 3,125 s and ended:

.. code-block:: text

   pass  synthesis              38 s  built
   pass  layout-partition       62 s  result nothing to fix, database written unchanged
   pass  layout-top             65 s  result nothing to fix, database written unchanged
   pass  views                  83 s  built
   pass  shg_partition         974 s  SIGNOFF PASS shg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pass  shg_top               865 s  SIGNOFF PASS shg_top: 31 passed; not applicable: frozen, rebuilt, faults
   open  floorplan               6 s  open floorplan_top_utilization: 58.5% at the floorplan against the specification's 64%: the car
   pass  scan-shift              6 s  PASS partition, 6 chains; PASS top, 28 chains
   pass  four-state             11 s  PASS rtl, 22 outputs; PASS synth, 22 outputs
   pass  latency                 0 s  result PASS event latency: 6 cycles, at most 7
   pass  credit                  2 s  result PASS record credits: round trip 5 cycles against 8 credits, 0 cycles stalled for a credi
   pass  flat-timing            14 s  result PASS flat timing: no negative slack in either mode at either corner
   pass  topmetal2               3 s  result PASS TopMetal2 spacing: no lines closer than 5 um over 50 um beside one wider than 5 um
   pass  antenna               784 s  result PASS antenna: no marker in 31 rules
   pass  ir-sum                  1 s  result PASS IR drop over both levels: worst rail 0.1157 % of 2 %
   pass  power                   5 s  result PASS power breakdown of shg_top: 51.645 mW in 21186 instances, report 51.645 mW (-0.000 
   pass  equivalence             9 s  2 proofs equivalent
   pass  rtl-trees               0 s  result PASS rtl trees: one common tree, wrappers that differ only in their bodies
   pass  sky130-netlist         32 s  4 runs pass
   pass  hand-off              165 s  result PASS hand-off views: every view read back, standalone slack within tolerance of sign-off

   20 passed, 0 failed

Both whole runs compared their figures with ``runs/signoff.csv``, which runs 26 and 27 had recorded, and passed with 30 and 31 checks, the lock, the power goals and the record included. The rebuilt final DEF and GDS files of both levels are byte for byte those of runs 26 and 27, and the record file is unchanged, so the release run reproduces every figure of the README's table. The floorplan check's only failed target, the top's start utilization, is listed in ``signoff/pending`` and shows as open.

Against release 1.0, power in the workload window fell from 14.967 to 10.063 mW in the partition and from 71.643 to 51.645 mW at the top, against goals of 12.5 and 61.0 mW. The run record Clock trees and power at the full event rate gives the causes and the split by kind.

Release bars
------------

After the release run, ``signoff run signoff/shg_partition.toml --release -j 8`` and then the same for ``shg_top`` ran in the same clone, on the same build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 339 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS shg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 373 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shg_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass the release bars, and nothing of the sign-off command is open. With ``--release`` the DRC leaves out the kit's extra rules at this size, so these runs judged the main deck only. The whole runs of the release run above ran the extra rules as well and were clean. The project's own open row, ``floorplan_top_utilization``, is not a sign-off key, and the release bars do not judge it.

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
     - +0.473 ns
     - +0.473 ns (0.47303)
     - none
   * - shg_partition hold slack, func, fast
     - +0.115 ns
     - +0.115 ns (0.11463)
     - none
   * - shg_top setup slack, func, slow
     - +0.651 ns
     - +0.651 ns (0.65098)
     - none
   * - shg_top hold slack, func, fast
     - +0.150 ns
     - +0.150 ns (0.14959)
     - none
   * - scan shift setup slack, slow, partition and top
     - +16.833, +6.612 ns
     - +16.833, +6.612 ns
     - none
   * - power in the workload window, partition and top
     - 10.06 and 51.64 mW
     - 10.063 and 51.645 mW
     - none
   * - static IR drop, worst rail, partition and top
     - 0.055% and 0.063%
     - 0.055% and 0.063%
     - none
   * - IR drop summed over both levels
     - 0.116%
     - 0.1157%
     - none
   * - clk_core insertion delay at the top, slow, typical, fast
     - +0.013, -0.028, -0.052 ns against release 1.0
     - 2.816, 1.745, 1.144 ns
     - none
   * - clk_rdo insertion delay at the top, slow, typical, fast
     - +0.198, +0.121, +0.079 ns against release 1.0
     - 1.134, 0.708, 0.466 ns
     - none
   * - mutants, top, all and control
     - 86.7%, 90%
     - 86.667%, 90%
     - none
   * - flat timing, func slow setup and fast hold
     - +0.362, +0.098 ns
     - +0.362, +0.098 ns
     - none
   * - hand-off views, standalone against sign-off at slow setup, partition and top
     - within 90 and 30 ps
     - -0.090 and -0.030 ns; with the kit's cell Liberty +0.269 and +0.568 ns
     - none
   * - event-to-merge latency, credit round trip
     - 6 cycles, 5 cycles
     - 6 cycles, 5 cycles with no stall
     - none
   * - antenna markers on the merged GDS
     - 0
     - 0 in 31 rules
     - none

Commits after b7bb887 changed documents, the clock report's make file, and the flat timing check, which now also compares the partition's LEF view that a top run of the sign-off layout groups reads, as CI makes it. None of them changes a layout or a figure above. ``.ci/run`` on a clean clone of 0428257 passed 18 of 18 steps in 1,940 s.
