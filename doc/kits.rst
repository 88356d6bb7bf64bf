Kits
====

Martigues-SHG is built from one RTL tree for two kits. IHP SG13G2 is the kit of the implementation, and sky130 is the kit the design was ported from. Both builds read every file in ``rtl/common`` and differ only in the memory, clock-gate and synchronizer wrappers in ``rtl/ihp`` and ``rtl/sky130``, which the specification lists in its section Memories and wrappers. The IHP build is hardened in two levels. The sky130 build is a reference without layout. It is synthesized by level as the IHP build is, and also in one level, and that flat netlist is run through the full testbench.

Cells and macro area
--------------------

Each level is synthesized on its own: ``shg_partition`` alone, and ``shg_top`` with the partition as a black box. The block counts the top and four copies of the partition.

.. written by make kits-table from the figures of each synthesis, do not edit

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 9 9 11 8 11

   * - Kit
     - Level
     - Cells
     - Buffers
     - Flops
     - Cell area (mm2)
     - Macros
     - Macro area (mm2)
   * - IHP
     - ``shg_partition``, one copy
     - 26,727
     - 1,080
     - 4,180
     - 0.418
     - 4
     - 0.600
   * - IHP
     - ``shg_top`` without partitions
     - 6,817
     - 449
     - 2,092
     - 0.147
     - 3
     - 0.153
   * - IHP
     - block, top and four partitions
     - 113,725
     - 4,769
     - 18,812
     - 1.818
     - 19
     - 2.554
   * - sky130
     - ``shg_partition``, one copy
     - 23,304
     - 6
     - 4,180
     - 0.208
     - 8
     - 2.276
   * - sky130
     - ``shg_top`` without partitions
     - 5,486
     - 4
     - 2,092
     - 0.069
     - 3
     - 0.572
   * - sky130
     - block, top and four partitions
     - 98,702
     - 28
     - 18,812
     - 0.902
     - 35
     - 9.677
   * - sky130
     - block, one level
     - 99,154
     - 1,310
     - 18,812
     - 0.907
     - 35
     - 9.677

.. end of the table written by make kits-table

The table is written into this document by ``make kits-table``. It reads the figures that synthesis writes beside each netlist, in ``build/shg_partition/synth/figures.txt``, ``build/shg_top/synth/figures.txt``, ``build/sky130/shg_partition/synth/figures.txt``, ``build/sky130/shg_top/synth/figures.txt`` and ``build/sky130/synth/figures.txt``, and fails where a figure is missing or a top does not hold exactly four black boxes. The IHP figures are those of the synthesis of the hardened levels, which the target reads and never runs again. The sky130 levels are synthesized by ``make synth-sky130-levels`` and the flat block by ``make synth-sky130``.

The IHP cells are mapped at the slow corner (1.08 V, 125 C) and the sky130 cells at ss (1.60 V, 100 C). The sky130 partition reads the constraints of the IHP partition with the input driver and SRAM derate of ``constraints/shg_top.sky130.sdc``, and ``make synth-sky130-levels`` writes that file into ``build/sky130/shg_partition``. Cell area counts every cell but the macros and black boxes, and macro areas are the LEF sizes below. The IHP layout has a die of 1511.04 x 930.72 um for the partition and 3066.24 x 2041.20 um (6.259 mm2) for the block, and the sky130 build has no layout.

.. list-table::
   :header-rows: 1
   :widths: 10 40 18 12 20

   * - Kit
     - Macro
     - Size (um)
     - Area (mm2)
     - Use and count
   * - IHP
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 0.150
     - bank, 16
   * - IHP
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - 0.028
     - table, 2
   * - IHP
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 0.096
     - queue, 1
   * - sky130
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.10 x 416.54
     - 0.285
     - half a bank, 32
   * - sky130
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.50
     - 0.191
     - table or queue, 3

Both kits have the same flops at every level, because synthesis keeps every register as written. The sky130 macros take 3.8 times the IHP macro area, because a bank needs two 32x512 macros whose second read port is unused, and a table fills only half the width of a 32x256 macro. The flat sky130 block differs from the sum of its levels in the combinational cells and buffers, since each synthesis sizes and buffers its own paths. Split by instance name with ``make sky130-levels`` (``build/work/sky130/levels.txt``), the flat netlist has the same flops and macros in each partition and in the top as the synthesis of that level.

Synthesis estimates the worst setup slack at a clk_core period of 8 ns as -0.344 ns for the IHP partition, 1.410 ns for the IHP top, -1.754 ns for the sky130 partition, -2.560 ns for the sky130 top and -5.005 ns for the flat sky130 block, with wires by fanout and before any repair. A black box has no timing model, so the tops take a fixed share of the period at the partition pins. The sky130 SRAMs have a typical Liberty view only (TT, 1.8 V, 25 C), which synthesis reads with a 10% late derate, so every sky130 timing figure is an estimate.

One RTL tree
------------

``make check-rtl-trees`` shows that both kits are built from one tree. It reads what each synthesis consumed, and takes the file lists of make only where a build confirms them. The sky130 levels are synthesized with a run record, and ``sources.txt`` in their synthesis folders lists every source as synthesis read it, with its SHA-256 sum. The IHP levels and the flat sky130 block have no such record. For them the list that make hands to synthesis is accepted only if the files joined in that order give the content stamp (``build/stamps/rtl_ihp.sha`` or ``build/stamps/rtl_sky130.sha``) from which the netlist was made, and the stamp is older than the netlist. The check runs the steps below on all five builds, prints every fault it finds and fails if any step has one.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Step
     - Passes when
   * - consumed
     - the file list of every build is confirmed by its run record or its stamp
   * - common
     - every build read every file of ``rtl/common``, and each with the content that the tree holds now
   * - wrappers
     - every build read exactly the files of its own kit's folder besides, and both folders hold the same file names
   * - ports
     - the wrapper modules have the same names, ports (name, direction, width and order) and parameters on both kits, and none of them is defined in ``rtl/common``
   * - registers
     - the register records of the IHP and sky130 netlists of each level list the same registers outside the wrapper instances, and the flat sky130 netlist holds those of its top and of each of the four partitions

Ports are listed by synthesis from the wrapper files at their default parameters. The wrapper instances are found by name in ``rtl/common``, so the register step leaves out the synchronizer stages, which are the only registers inside a wrapper. On the present builds every step passes, four of the five wrapper files differ in their bodies, and ``shg_sync.sv`` is the same on both kits.

::

  pass consumed: 5 builds, each list confirmed by a run record or a stamp
  pass common: every build read the same 25 files of rtl/common
  pass wrappers: rtl/ihp 5 files, rtl/sky130 5 files
  pass ports: 5 wrapper modules with the same ports and parameters on both kits (shg_bank_ram, shg_clock_gate, shg_queue_ram, shg_sync, shg_table_ram), 4 files with other bodies and shg_sync.sv alike
  pass registers: registers outside the wrappers alike, partition 4180, top 2044, sky130 flat 18812 in the top and 4 partitions
  result PASS rtl trees: one common tree, wrappers that differ only in their bodies

``make check-rtl-trees-selftest`` first requires the check to pass on the builds. Each case in ``tests/cases/rtl_trees`` is then a sed script on one input of the check (a file list, a register record or a wrapper), and the check must fail on the derived copy in the step that the case names.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Case
     - Input
     - Step that must fail
   * - common_file_missing
     - list of the IHP top
     - common, no ``shg_map.sv``
   * - record_file_missing
     - run record of the sky130 partition
     - common, no ``shg_skid.sv``
   * - common_file_changed
     - run record of the sky130 top
     - common, another version of ``shg_frame_count.sv``
   * - other_kit_wrapper
     - run record of the sky130 top
     - wrappers, the IHP clock gate read
   * - wrapper_port_width
     - ``rtl/sky130/shg_table_ram.sv``
     - ports, a 9-bit address
   * - wrapper_port_renamed
     - ``rtl/sky130/shg_sync.sv``
     - ports, input ``d`` renamed
   * - wrapper_parameter
     - ``rtl/ihp/shg_sync.sv``
     - ports, parameter renamed
   * - wrapper_module_renamed
     - ``rtl/sky130/shg_queue_ram.sv``
     - ports, no ``shg_queue_ram`` on sky130
   * - partition_register_missing
     - registers of the sky130 partition
     - registers, one register fewer than on IHP
   * - flat_copy_register_missing
     - registers of the flat sky130 block
     - registers, one register fewer in ``u_partition2``

Testbench on the sky130 build
-----------------------------

The full top-level testbench runs on the sky130 RTL and on the sky130 netlist ``build/sky130/synth/synth.v``, which ``make synth-sky130`` writes. Each target runs the four runs of the bench with ``+period_ns=8`` side by side, one thread each, and fails unless every run ends with BENCH PASS and a clean exit. Cells come from the kit's ``sky130_fd_sc_hd`` models with FUNCTIONAL defined and no unit delay, together with the kit's primitives, and the SRAMs from the kit's OpenRAM models (``tb/sky130/models.f``). The SRAM models print every access, and those lines are left out of the logs.

.. list-table::
   :header-rows: 1
   :widths: 22 24 26 10 18

   * - Target
     - Design
     - Simulation
     - Start
     - Logs in build/work/sky130
   * - sim-sky130-rtl
     - ``rtl/common``, ``rtl/sky130``
     - the simulator, four states
     - unknown
     - ``rtl/logs``
   * - sim-sky130-netlist
     - synthesized netlist
     - the simulator, four states
     - unknown
     - ``netlist/logs``
   * - sim-sky130-verilator
     - ``rtl/common``, ``rtl/sky130``
     - Verilator, two states
     - all ones
     - ``verilator/logs``

Every run passed on every target. The cycle counts are those of the simulator, and the times are wall-clock seconds with the four runs side by side, including the compile for the simulator. Verilator builds its model beforehand in about 30 s with 4 jobs.

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 19 19 20

   * - Run
     - Seed
     - clk_core cycles
     - RTL
     - Netlist
     - RTL in Verilator
   * - workload
     - 1
     - 64,632
     - pass, 7.1 s
     - pass, 8.0 s
     - pass, 9.2 s
   * - resets
     - 2
     - 119,497
     - pass, 7.8 s
     - pass, 27.3 s
     - pass, 17.4 s
   * - reset_sweep
     - 3
     - 18,282
     - pass, 2.8 s
     - pass, 4.9 s
     - pass, 2.7 s
   * - carry_handover
     - 4
     - 26,642
     - pass, 3.0 s
     - pass, 7.4 s
     - pass, 3.6 s

The netlist takes and reads out the same beats, events, carries and nulls as the RTL in every run, and both measure 2.000 events per cycle in the workload. Verilator orders the bench's own processes differently, so its counts differ slightly (48,609 beats against 48,624 in resets) while every check passes. The runs are functional and zero-delay, and check no timing of the netlist.

Read latency
~~~~~~~~~~~~

The OpenRAM model registers its inputs at the rising edge, makes its output unknown 1 ns later and drives the read data 3 ns after the falling edge. Read data is therefore valid from the clock's high time plus 3 ns after the read edge, half a period plus 3 ns at the 50% duty cycle, until 1 ns after the next rising edge, where the wrapper's capture flop takes it. The banks and tables read in clk_core, where the data arrives 7 ns after the read edge at 8 ns, 1 ns ahead of the capture. The queue reads in clk_rdo, where it arrives 8 ns after the read edge at 10 ns, 2 ns ahead. The kit's Liberty puts the data 0.38 to 0.53 ns after the falling edge, so the model is the tighter of the two. The sky130 reference therefore needs clk_core high for under 5 ns at 8 ns, and clk_rdo high for under 7 ns at 10 ns; at 5 ns the data would reach the capture flop on its clock edge, as at the 6.0 ns period below. The netlist was run at other clk_core periods to check this margin.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - clk_core period
     - Runs
     - Result
   * - 6.0 ns
     - workload
     - fails within 833 cycles, with rdo_valid and evt_ready unknown
   * - 6.5 ns, 7.0 ns
     - workload
     - pass
   * - 8.0 ns
     - all four
     - pass
   * - 10.0 ns
     - workload, reset_sweep
     - pass

At 6 ns the data reaches the capture flop on its clock edge, so the failure is expected, and it shows that the bench detects a wrong read latency. The resets run was not repeated at 10 ns, because the bench releases the readout reset 16 x (clk_rdo period - clk_core period) after the core reset in ``pulse_both_resets``, which is a negative delay when clk_core is the slower clock.

Known limits
~~~~~~~~~~~~

Verilator cannot run the sky130 netlist with the kit's models. It lets a sequential primitive of the kit take the new value of a flop clocked by the same edge, so a chain of three ``sky130_fd_sc_hd__dfxtp_1`` fills in one clock cycle. All three netlist runs fail there, with wrong residuals in workload and resets, no carry in reset_sweep and initialisation done three cycles early. The netlist runs therefore use the simulator.

A two-state random start can fail where the chip does not. From Verilator's random initial state (seed 1), the workload run on the RTL of either kit reports a wrong foreign-event count in its trailer. The output of the core reset synchronizer can start low, so the reset of ``shg_frame_count`` never falls, and its count segments behind a closed clock gate keep their random values. The chip clears them, because its reset acts on the level. The Verilator target therefore starts from all ones, where every reset net sees a falling edge, and the four-state runs start from unknown values.
