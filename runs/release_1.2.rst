Release 1.2
===========

Release 1.2 was first released at d2d2082 (runs 43 and 44, section First release run). The top's ECO stage has since evened out its clk_core leaves (commit 37c2ef3, run record Spread of the top's clock tree), and the release run was made again at e905b86 (runs 63 and 64). The flow and the floorplan check have since found a synchronizer's first stage by one rule (commit 08cae7e, run record Synchronizer first stages and the chains' ends), and the release run was made a third time at 08cae7e (runs 66 and 67), whose figures the README gives.

Release run at 08cae7e
----------------------

The release run is ``make signoff THREADS=8`` on a clean clone of commit 08cae7e, with an empty home folder, the specification's lock beside the clone and a build folder of its own. It took 3,642 s and ended:

.. code-block:: text

   pass  synthesis              35 s  built
   pass  layout-partition      129 s  result nothing to fix, database written unchanged
   pass  layout-top             77 s  result no item to fix, 153 cells changed, 0 items left
   pass  views                 103 s  built
   pass  shg_partition        1128 s  SIGNOFF PASS shg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pass  shg_top               973 s  SIGNOFF PASS shg_top: 31 passed; not applicable: frozen, rebuilt, faults
   open  floorplan              10 s  open floorplan_top_utilization: 58.5% at the floorplan against the specification's 64%: the carry qu
   pass  scan-shift              9 s  PASS partition, 6 chains; PASS top, 28 chains
   pass  four-state             10 s  PASS rtl, 22 outputs; PASS synth, 22 outputs
   pass  latency                 0 s  result PASS event latency: 6 cycles, at most 7
   pass  credit                  1 s  result PASS record credits: round trip 5 cycles against 8 credits, 0 cycles stalled for a credit
   pass  flat-timing            16 s  result PASS flat timing: no negative slack in either mode at either corner
   pass  clock-slew             31 s  result PASS clock slew: every clock pin within its limit at every corner and mode
   pass  slew-report            10 s  result PASS slew report: every level, mode and corner measured
   pass  topmetal2               3 s  result PASS TopMetal2 spacing: no lines closer than 5 um over 50 um beside one wider than 5 um
   pass  antenna               882 s  result PASS antenna: no marker in 31 rules
   pass  ir-sum                  0 s  result PASS IR drop over both levels: worst rail 0.1222 % of 2 %
   pass  power                   5 s  result PASS power breakdown of shg_top: 51.622 mW in 22870 instances, report 51.622 mW (-0.000 %)
   pass  equivalence             8 s  2 proofs equivalent
   pass  rtl-trees               0 s  result PASS rtl trees: one common tree, wrappers that differ only in their bodies
   pass  sky130-netlist         32 s  4 runs pass
   pass  hand-off              180 s  result PASS hand-off views: every view read back, standalone slack within tolerance of sign-off

   22 passed, 0 failed

Both whole runs (runs 66 and 67) compared their figures with ``runs/signoff.csv`` and passed with 30 and 31 checks, the lock, the power goals and the record included; their figures lines equal those of runs 63 and 64 (setup +0.74943 and +0.52851 ns, hold +0.069182 and +0.12399 ns, 10.009 and 51.622 mW). The final GDS files of both levels and the top's chain report are byte for byte those that the same machine built from the commit before 08cae7e. The floorplan check reports 24 synchronizer first stages at the top and none at a chain's end, and its only failed target, the top's start utilization, is listed in ``signoff/pending`` and shows as open.

Release bars at 08cae7e
~~~~~~~~~~~~~~~~~~~~~~~

After the release run, ``signoff run signoff/shg_partition.toml --release -j 8`` and then the same for ``shg_top`` ran in the same clone, on the same build, in 588 and 797 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 460 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS shg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  drc          3 of 3 items passed, 430 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shg_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass the release bars, as at e905b86. The README's figures that were compared with this run, the sign-off figures, skew and insertion delay, flat timing, clock-tree transitions, IR drop, power and the hand-off views' gaps, are those of the release run at e905b86 below. ``make pin-tables signoff-figures`` in the clone rewrote the generated tables of the integration notes without a change.

``.ci/run`` on a clean clone of 571d60f, which adds only these records to 08cae7e, passed 20 steps and failed none in 2,504 s, with the floorplan step open on its pending row.

Release run at e905b86
----------------------

The release run is ``make signoff THREADS=8`` on a clean clone of commit e905b86, with an empty home folder, the specification's lock beside the clone and a build folder of its own. It took 2,852 s and ended:

.. code-block:: text

   pass  synthesis              27 s  built
   pass  layout-partition      105 s  result nothing to fix, database written unchanged
   pass  layout-top             63 s  result no item to fix, 153 cells changed, 0 items left
   pass  views                  76 s  built
   pass  shg_partition         899 s  SIGNOFF PASS shg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pass  shg_top               746 s  SIGNOFF PASS shg_top: 31 passed; not applicable: frozen, rebuilt, faults
   open  floorplan               5 s  open floorplan_top_utilization: 58.5% at the floorplan against the specification's 64%: the carry qu
   pass  scan-shift              6 s  PASS partition, 6 chains; PASS top, 28 chains
   pass  four-state              7 s  PASS rtl, 22 outputs; PASS synth, 22 outputs
   pass  latency                 0 s  result PASS event latency: 6 cycles, at most 7
   pass  credit                  1 s  result PASS record credits: round trip 5 cycles against 8 credits, 0 cycles stalled for a credit
   pass  flat-timing             8 s  result PASS flat timing: no negative slack in either mode at either corner
   pass  clock-slew             18 s  result PASS clock slew: every clock pin within its limit at every corner and mode
   pass  slew-report             6 s  result PASS slew report: every level, mode and corner measured
   pass  topmetal2               2 s  result PASS TopMetal2 spacing: no lines closer than 5 um over 50 um beside one wider than 5 um
   pass  antenna               683 s  result PASS antenna: no marker in 31 rules
   pass  ir-sum                  1 s  result PASS IR drop over both levels: worst rail 0.1222 % of 2 %
   pass  power                   4 s  result PASS power breakdown of shg_top: 51.622 mW in 22870 instances, report 51.622 mW (-0.000 %)
   pass  equivalence             6 s  2 proofs equivalent
   pass  rtl-trees               0 s  result PASS rtl trees: one common tree, wrappers that differ only in their bodies
   pass  sky130-netlist         33 s  4 runs pass
   pass  hand-off              156 s  result PASS hand-off views: every view read back, standalone slack within tolerance of sign-off

   22 passed, 0 failed

Both whole runs (runs 63 and 64) compared their figures with ``runs/signoff.csv``, in which run 40 had recorded the partition and run 62 the top, and passed with 30 and 31 checks, the lock, the power goals and the record included. The rebuilt final DEF and GDS files of both levels are byte for byte those of runs 40 and 62, the partition's also those of the first release run, and the record file is unchanged. The floorplan check's only failed target, the top's start utilization, is listed in ``signoff/pending`` and shows as open; the partition's clock input transition, the other open row, is not a target of any check.

Release bars
~~~~~~~~~~~~

After the release run, ``signoff run signoff/shg_partition.toml --release -j 8`` and then the same for ``shg_top`` ran in the same clone, on the same build, in 492 and 662 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 380 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS shg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  drc          3 of 3 items passed, 343 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shg_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass the release bars, and no check of the sign-off command is open. With ``--release`` the DRC leaves out the kit's extra rules at this size, so these runs judged the main deck only; the whole runs of the release run above ran the extra rules as well and were clean. The project's own open rows, ``floorplan_top_utilization`` and the 'tool:' row ``partition_clock_input_transition``, are not sign-off keys, and the release bars do not judge them.

Against the README
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - README
     - release run
     - difference
   * - shg_partition setup and hold slack, func, slow and fast
     - +0.749, +0.069 ns
     - +0.749, +0.069 ns (0.74943, 0.06918)
     - none
   * - shg_top setup and hold slack, func, slow and fast
     - +0.529, +0.124 ns
     - +0.529, +0.124 ns (0.52851, 0.12399)
     - none
   * - scan shift setup slack, slow, partition and top
     - +16.923, +6.907 ns
     - +16.923, +6.907 ns
     - none
   * - power in the workload window, partition and top
     - 10.01 and 51.62 mW
     - 10.009 and 51.622 mW
     - none
   * - IR drop summed over both levels
     - 0.122%
     - 0.1222%
     - none
   * - skew of clk_core at the top, slow
     - 0.145 ns
     - 0.1446 ns
     - none
   * - clk_core insertion delay at the top, slow, typical, fast
     - -0.396, -0.285, -0.222 ns against release 1.0
     - 2.407, 1.488, 0.974 ns
     - none
   * - clk_rdo insertion delay at the top, slow, typical, fast
     - +0.027, +0.022, +0.022 ns against release 1.0
     - 0.963, 0.609, 0.409 ns
     - none
   * - flat timing, func slow setup and fast hold
     - +0.471, +0.055 ns
     - +0.471, +0.055 ns
     - none
   * - hand-off views, standalone against sign-off at slow setup, partition and top
     - within 13 and 46 ps
     - -0.004 and -0.046 ns; with the kit's cell Liberty +0.703 and +0.428 ns
     - none
   * - antenna markers on the merged GDS
     - 0
     - 0 in 31 rules
     - none

``.ci/run`` on a clean clone of e905b86 passed 20 steps and failed none in 1,983 s, with the floorplan step open on its pending row.

First release run, at d2d2082
-----------------------------

The release run is ``make signoff THREADS=8`` on a clean clone of commit d2d2082, with an empty home folder, the specification's lock beside the clone and a build folder of its own. It synthesized both levels on IHP and the sky130 reference, built both levels to GDS through their ECO stages, wrote the hand-off views, ran a whole sign-off at each level, the partition first, and then every own check, the clock-tree transitions and the data transition report included. It took 3,106 s and ended:

.. code-block:: text

   pass  synthesis              32 s  built
   pass  layout-partition      116 s  result nothing to fix, database written unchanged
   pass  layout-top             58 s  result nothing to fix, database written unchanged
   pass  views                  84 s  built
   pass  shg_partition        1005 s  SIGNOFF PASS shg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pass  shg_top               809 s  SIGNOFF PASS shg_top: 31 passed; not applicable: frozen, rebuilt, faults
   open  floorplan               6 s  open floorplan_top_utilization: 58.5% at the floorplan against the specification's 64%: the car
   pass  scan-shift              6 s  PASS partition, 6 chains; PASS top, 28 chains
   pass  four-state              7 s  PASS rtl, 22 outputs; PASS synth, 22 outputs
   pass  latency                 0 s  result PASS event latency: 6 cycles, at most 7
   pass  credit                  1 s  result PASS record credits: round trip 5 cycles against 8 credits, 0 cycles stalled for a credi
   pass  flat-timing             9 s  result PASS flat timing: no negative slack in either mode at either corner
   pass  clock-slew             21 s  result PASS clock slew: every clock pin within its limit at every corner and mode
   pass  slew-report             7 s  result PASS slew report: every level, mode and corner measured
   pass  topmetal2               2 s  result PASS TopMetal2 spacing: no lines closer than 5 um over 50 um beside one wider than 5 um
   pass  antenna               709 s  result PASS antenna: no marker in 31 rules
   pass  ir-sum                  0 s  result PASS IR drop over both levels: worst rail 0.1012 % of 2 %
   pass  power                   6 s  result PASS power breakdown of shg_top: 51.412 mW in 22887 instances, report 51.412 mW (-0.000 
   pass  equivalence             9 s  2 proofs equivalent
   pass  rtl-trees               0 s  result PASS rtl trees: one common tree, wrappers that differ only in their bodies
   pass  sky130-netlist         34 s  4 runs pass
   pass  hand-off              185 s  result PASS hand-off views: every view read back, standalone slack within tolerance of sign-off

   22 passed, 0 failed

Both whole runs compared their figures with ``runs/signoff.csv``, which runs 40 and 42 had recorded, and passed with 30 and 31 checks, the lock, the power goals and the record included. The rebuilt final DEF and GDS files of both levels are byte for byte those of runs 40 and 42, and the record file is unchanged, so that run reproduced every figure of the README's table at d2d2082. The floorplan check's only failed target, the top's start utilization, is listed in ``signoff/pending`` and shows as open. The partition's clock input transition, the other open row, is not a target of any check.

Against release 1.1, no data pin is over 1.0 ns at any corner (639 and 379 at slow before), every clock-tree pin is within 0.22 ns at slow, every trunk clock net carries the spacing rule, and clk_rdo's insertion delay is within 0.03 ns of release 1.0's at every corner. The run record Transition limits and clock nets gives the causes and the steps.

Release bars of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release run, ``signoff run signoff/shg_partition.toml --release -j 8`` and then the same for ``shg_top`` ran in the same clone, on the same build, in 531 and 748 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 336 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS shg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 386 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shg_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass the release bars, and no check of the sign-off command is open. With ``--release`` the DRC leaves out the kit's extra rules at this size, so these runs judged the main deck only. The whole runs of the release run above ran the extra rules as well and were clean. The project's own open rows, ``floorplan_top_utilization`` and the 'tool:' row ``partition_clock_input_transition`` on the sign-off command's driving-cell rule, are not sign-off keys, and the release bars do not judge them.

The first run against the README of d2d2082
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - README
     - release run
     - difference
   * - shg_partition setup slack, func, slow
     - +0.749 ns
     - +0.749 ns (0.74943)
     - none
   * - shg_partition hold slack, func, fast
     - +0.069 ns
     - +0.069 ns (0.06918)
     - none
   * - shg_top setup slack, func, slow
     - +0.580 ns
     - +0.580 ns (0.58034)
     - none
   * - shg_top hold slack, func, fast
     - +0.141 ns
     - +0.141 ns (0.14078)
     - none
   * - scan shift setup slack, slow, partition and top
     - +16.923, +6.908 ns
     - +16.923, +6.908 ns
     - none
   * - power in the workload window, partition and top
     - 10.01 and 51.41 mW
     - 10.009 and 51.412 mW
     - none
   * - IR drop summed over both levels
     - 0.101%
     - 0.1012%
     - none
   * - clk_core insertion delay at the top, slow, typical, fast
     - -0.425, -0.303, -0.234 ns against release 1.0
     - 2.378, 1.470, 0.962 ns
     - none
   * - clk_rdo insertion delay at the top, slow, typical, fast
     - +0.027, +0.022, +0.022 ns against release 1.0
     - 0.963, 0.609, 0.409 ns
     - none
   * - flat timing, func slow setup and fast hold
     - +0.528, +0.055 ns
     - +0.528, +0.055 ns
     - none
   * - hand-off views, standalone against sign-off at slow setup, partition and top
     - within 13 and 33 ps
     - -0.004 and -0.033 ns; with the kit's cell Liberty +0.703 and +0.493 ns
     - none
   * - data and clock-tree transitions
     - none over 1.0 ns; clock-tree pins within 0.22 ns
     - make slew-report and make check-clock-slew pass
     - none
   * - event-to-merge latency, credit round trip
     - 6 cycles, 5 cycles
     - 6 cycles, 5 cycles with no stall
     - none
   * - antenna markers on the merged GDS
     - 0
     - 0 in 31 rules
     - none

Commits after d2d2082 up to 43583c4 changed documents only. ``.ci/run`` on a clean clone of d2d2082 passed 20 steps and failed none in 2,019 s, with the floorplan step open on its pending row.
