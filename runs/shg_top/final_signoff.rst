Whole sign-off of the final top
===============================

The top's layout is the one whose crossings and electrical fixes passed in group reruns after its first whole run (run record First sign-off of the top), with the four partitions of the partition's final sign-off inside. The whole run (``signoff run signoff/shg_top.toml -j 8 --record``) took 769 s and wrote the top's rows of ``runs/signoff.csv``.

With a passing whole run of the partition on the same GDS and RTL, DRC and LVS take each partition as a checked black box and no longer read its SRAMs flat. The 5,152 M2.b and 16,384 metal1_pin_Offgrid markers inside the kit's 512x64 SRAMs of the first run are therefore gone, and the DRC with the kit's extra rules took 574 s where it had taken about three hours:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 299 s
           note: black boxes, not checked inside: shg_partition (passed in build/signoff/shg_partition/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 574 s
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 766 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shg_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Slow corner
     - Fast corner
   * - setup slack, func
     - +0.529 ns
     - +1.714 ns
   * - hold slack, func
     - +0.397 ns
     - +0.110 ns
   * - setup slack, shift
     - +7.216 ns
     - +7.688 ns
   * - hold slack, shift
     - +0.397 ns
     - +0.110 ns
   * - mean clk_core arrival at the top's registers
     - 2.661 ns
     - 1.138 ns
   * - mean clk_rdo arrival
     - 0.838 ns
     - 0.357 ns

The top's clock skew is 0.138 ns, its port skew 0.055 ns and its clock slew 55 ps. Power over the workload is 52.63 mW, of which 44.0 mW are the four partitions at the 11.00 mW of their own run, and the static IR drop of the top's grid is 0.061% of VDD. Coverage is 99.7% of lines and 99.3% of branches. Mutants: 26 of 30 caught, and 18 of 20 control mutants. Both levels together hold 110,330 cells.

After the bench run carry_handover joined both benches, a second whole run without ``--record`` (738 s) compared its figures with ``runs/signoff.csv`` and passed all 31 checks, the record included. Its figures are those above, and its mutants check has the same survivors (16, 18, 22, 25, 94 and 95), which the specification argues in its section Surviving mutants:

.. code-block:: text

   PASS  bench        8 of 8 items passed, 120 s
   PASS  drc          3 of 3 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 735 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shg_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks on these layouts, on the same commit:

.. code-block:: text

   result PASS IR drop over both levels: worst rail 0.1001 % of 2 %
   func   slow       0.526      0.000      0.175      0.000           0
   func   fast       1.684      0.000      0.057      0.000           0
   result PASS flat timing: no negative slack in either mode at either corner
   result PASS TopMetal2 spacing: no lines closer than 5 um over 50 um beside one wider than 5 um

The antennas on nets that cross a partition's edge, for which the partition's abstract has no values, were judged after the run by ``make check-antenna`` on the merged GDS, with a stricter variant of the kit's deck: 0 markers in all 31 rules, in 542 s.

Not checked: the inside of the kit's SRAMs and the layer density, which the DRC leaves to the chip's fill. The slack and clock figures time each partition by its Liberty view, and only the flat timing above times the paths inside it. The top's start utilization stays at 57.0% against the specification's 64% (``floorplan_top_utilization`` in ``signoff/pending``).
