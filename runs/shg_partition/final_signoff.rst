Whole sign-off of the final partition
=====================================

The partition's layout is that of run 4, with the well halo and the port buffers of the first sign-off's fixes. Its first whole run on this GDS (``signoff run signoff/shg_partition.toml -j 8 --record``, 862 s) passed 28 checks and wrote the partition's rows of ``runs/signoff.csv``. Its record check failed only because ``signoff/pending`` still listed the record item, which then had nothing to fail:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row shg_partition:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared

With the row removed, the second whole run (``signoff run signoff/shg_partition.toml -j 8``, 822 s) compared its figures with the file and passed:

.. code-block:: text

   PASS  bench        6 of 6 items passed, 49 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  electrical   19 of 19 items passed, 97 s
   PASS  slack        42 of 42 items passed, 103 s
   PASS  clocks       10 of 10 items passed, 171 s
   PASS  power        3 of 3 items passed, 262 s
   PASS  ir           2 of 2 items passed, 314 s
   PASS  lvs          10 of 10 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 499 s
   PASS  drc          3 of 3 items passed, 817 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS shg_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Slow corner
     - Fast corner
   * - setup slack, func
     - +0.547 ns
     - +1.257 ns
   * - hold slack, func
     - +0.222 ns
     - +0.081 ns
   * - setup slack, shift
     - +16.925 ns
     - +18.123 ns
   * - hold slack, shift
     - +0.222 ns
     - +0.081 ns
   * - mean clock arrival at the registers
     - 1.729 ns
     - 0.779 ns

Power over the workload is 11.00 mW (clock 3.88 mW, SRAMs 0.59 mW), the static IR drop 0.042% of VDD, the clock skew 0.584 ns and the port skew 0.126 ns. Coverage is 100% of lines and branches. Mutants: 29 of 30 caught, and 17 of 20 control mutants with 3 more proved equivalent. The survivors in that run are a saturation compare of one buffer entry (20), the carry room term of a dump record (100), the unreset last_bank register of the record round robin (102), and one bank's second carry register in its head load (103).

The bench run carry_handover was then added for survivor 103, and a third whole run with ``--record`` (770 s) gave SIGNOFF PASS with 28 checks passed and the record written again with the same figures. Its mutants check caught 103, which brings the control mutants to 18 of 20 (90%):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 410 s
   PASS  drc          3 of 3 items passed, 766 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shg_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

A fourth whole run without ``--record`` (741 s) compared its figures with the file and passed all 29 checks, the record included (``SIGNOFF PASS shg_partition: 29 passed``).

The remaining survivors 20, 100 and 102 are argued in the specification, section Surviving mutants.

Not checked: the inside of the kit's 512x64 SRAM, which DRC and LVS take as a black box, and the layer density, which the DRC leaves to the chip's fill. The power figure comes from a simulation without cell delays and leaves out glitch power.
