Kits
====

Martigues-SHG is built from one RTL tree for two kits. IHP SG13G2 is the kit of the implementation, and sky130 is the kit the design was ported from. Both builds use every file in ``rtl/common`` and differ only in the memory, clock-gate and synchronizer wrappers in ``rtl/ihp`` and ``rtl/sky130``, which the specification lists in its section Memories and wrappers. The IHP build is hardened in two levels. The sky130 build is a reference that is synthesized in one level and run through the full testbench, and it has no layout.

Cells and macro area
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 26 9 8 8 10 8 10 11

   * - Kit
     - Level
     - Cells
     - Buffers
     - Flops
     - Cell area (mm2)
     - Macros
     - Macro area (mm2)
     - Die area (mm2)
   * - IHP
     - ``shg_partition``, one copy
     - 26,956
     - 963
     - 4,180
     - 0.419
     - 4
     - 0.600
     - 1.406
   * - IHP
     - ``shg_top`` without partitions
     - 6,817
     - 449
     - 2,092
     - 0.147
     - 3
     - 0.153
     -
   * - IHP
     - block, top and four partitions
     - 114,641
     - 4,301
     - 18,812
     - 1.824
     - 19
     - 2.554
     - 6.294
   * - sky130
     - ``shg_partition``, one copy
     -
     -
     - 4,180
     -
     - 8
     - 2.276
     - no layout
   * - sky130
     - ``shg_top`` without partitions
     -
     -
     - 2,092
     -
     - 3
     - 0.572
     - no layout
   * - sky130
     - block, one level
     - 98,571
     - 1,102
     - 18,812
     - 0.907
     - 35
     - 9.677
     - no layout

The cell figures come from ``make synth``, which synthesizes the IHP partition, the IHP top with the partitions as black boxes and the whole sky130 block, and writes them to ``build/work/syn/areas.txt``. The IHP cells are mapped at the slow corner (1.08 V, 125 C) and the sky130 cells at ss (1.60 V, 100 C). The IHP block counts the top and four copies of the partition. The sky130 netlist is flat, so its combinational cells keep no level in their names. Its flops and macros are split by instance name with ``make sky130-levels``, which writes ``build/work/sky130/levels.txt``, and the figures left empty in the sky130 rows cannot be split. Die areas are those of the IHP layout (partition 1511.04 x 930.72 um, block 3066.24 x 2052.54 um). Macro areas are the LEF sizes below.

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

Both kits have 18,812 flops, because synthesis keeps every register as written. The sky130 block has 98,571 cells against 114,641 for IHP, whose partitions are synthesized apart from the top. Its macros take 3.8 times the IHP macro area, because a bank needs two 32x512 macros whose second read port is unused, and a table fills only half the width of a 32x256 macro.

Synthesis estimates the worst setup slack at a clk_core period of 8 ns as -0.344 ns for the IHP partition, 1.410 ns for the IHP top and -5.005 ns for the sky130 block, with wires by fanout and before any repair. The sky130 SRAMs have a typical Liberty view only (TT, 1.8 V, 25 C), which synthesis reads with a 10% late derate, so every sky130 timing figure is an estimate.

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

The OpenRAM model registers its inputs at the rising edge, makes its output unknown 1 ns later and drives the read data 3 ns after the falling edge. Read data is therefore valid from half a period plus 3 ns after the read edge until 1 ns after the next rising edge, where the wrapper's capture flop takes it. The banks and tables read in clk_core, where the data arrives 7 ns after the read edge at 8 ns, 1 ns ahead of the capture. The queue reads in clk_rdo, where it arrives 8 ns after the read edge at 10 ns, 2 ns ahead. The kit's Liberty puts the data 0.38 to 0.53 ns after the falling edge, so the model is the tighter of the two. The netlist was run at other clk_core periods to check this margin.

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
