Integration notes
=================

Martigues-SHG is delivered as one hardened block, ``shg_top`` with its four partitions inside, for a 7 mm2 slot of the acquisition chip. It takes coincidence events from the sorter on its west edge in clk_core and sends carry and residual records to the board on its east edge in clk_rdo. The block uses the layers up to TopMetal1 and leaves TopMetal2 to the chip. Ports, word formats and behaviour are specified in the Interface chapter.

Figures in these notes come from three sources. Pins, outline and supply straps are read from the final DEF of each level by ``make pin-tables``. Insertion delay, slack, IR drop and power are read from the report of the last whole sign-off run of each level by ``make signoff-figures``, which identifies each report by the checksum of the GDS that it judged. Both targets are run again whenever a layout changes, so the generated tables follow the layout without editing. The standalone slack under Hand-off views was measured by ``make check-views`` on the same layouts.

Outline and orientation
-----------------------

The block is a rectangle, specified in its drawn orientation (R0): the event port on the west edge, the readout port on the east edge and no pin on the north or south edge. The die size of the final layout heads its pin table below, and the sign-off figures give the size that the last sign-off judged.

The block must be placed in this orientation. Its supply straps run north to south on TopMetal1, so the chip's TopMetal2 feed crosses them east to west, and the LEF declares no symmetry. A mirrored or turned placement has not been checked. Inside the block the partitions stand R0 (north-west), MY (north-east), MX (south-west) and R180 (south-east).

Pins
----

All signal pins are on the west and east edges, at the middle of the die beside the spine. The table groups a bus into one row where its bits follow one another on one edge and layer at one pitch.

.. include:: generated/shg_top_pins.rst

The partition's own pin table is given for reference, because the partition is also handed over as a block of its own. All of its pins face the spine.

.. include:: generated/shg_partition_pins.rst

The port timing below is what the block is built and signed off against. The external delays are those the chip must meet outside the block, and the budget is what the block uses inside it.

.. list-table::
   :header-rows: 1
   :widths: 28 12 24 36

   * - Ports
     - Clock
     - External delay
     - Budget inside the block
   * - evt_valid, evt_keep, evt_data
     - clk_core
     - input 5.2 ns
     - 2.56 ns, pin to S0 flop
   * - evt_ready
     - clk_core
     - output 5.2 ns
     - 2.56 ns, flop to pin
   * - rdo_ready
     - clk_rdo
     - input 4.5 ns
     - 5.2 ns, pin to flop
   * - rdo_valid, rdo_data
     - clk_rdo
     - output 4.5 ns
     - 5.2 ns, flop to pin
   * - scan_in, scan_out
     - the chain's clock
     - a quarter of the period each way
     - the rest of the period
   * - rst_core_n, rst_rdo_n
     - none
     - at most 8.0 ns from the pins to the synchronizers
     - not timed against a clock

Each port is timed with an sg13g2_buf_4 driving it and a load of 20 fF. Every signal output is driven from a flop, and the first flops of every input are placed at the pins.

Power
-----

The supply pins VDD and VSS are the TopMetal1 straps of the top level, listed at the end of its pin table. They run across the die at a pitch of 76.80 um, 3.20 um wide, with VDD and VSS alternating at half the pitch, and the pin table gives the centre of each net's first and last strap from the west edge. The partitions' straps lie on the same tracks. The chip feeds the straps from its TopMetal2 grid with TopVia2 where its lines cross them.

Nothing of the block is drawn on TopMetal2 (``make check-tm2``), so the kit's rule TM2.bR over the block concerns only the chip's own lines. The chip must keep 5 um between two TopMetal2 lines where one of them is wider than 5 um and they run side by side for more than 50 um, its VDD and VSS feed lines over the block included.

The specification's limit of 2% static drop per rail is shared between the two levels, because their drops add. Each level has 1.0%, the partition measured from its own TopMetal1 pins and the top from its TopMetal1 pins, where the chip feeds it. The drop in the chip's grid above the feed points is not part of the block's share. ``make check-ir-sum`` adds the two levels' measured drops and holds the sum to 2%. The measured drops and the power are in the sign-off figures under Clocks. The power is counted over the testbench's workload window, two events per cycle over uniform bins, and the top's figure includes its four partitions at their own run's figure.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 16 12 30

   * - Clock
     - Pin
     - func
     - shift
     - Duty cycle
     - Relation
   * - clk_core
     - west
     - 125 MHz (8.0 ns)
     - 25 MHz (40 ns)
     - 50%
     - asynchronous to clk_rdo
   * - clk_rdo
     - east
     - 100 MHz (10.0 ns)
     - 25 MHz (40 ns)
     - 50%
     - asynchronous to clk_core

The block is timed with these waveforms, high for half the period. The figures of the Interface chapter hold at the func periods (Interface, section Resets).

The port budgets count from the mean clock arrival at the top's registers, which is the reference of every port delay in the constraints. The chip must balance its clock so that the sorter's and the board's registers are clocked at that mean, and the block publishes its insertion delay, pin to mean arrival, for this. The partitions' registers are balanced to the same mean inside the block, and the partition's own insertion delay is the budget that the top's tree balances. Both clocks must run during every reset, because the reset handshake of the carry queue runs on them.

The hand-off constraints name the reference explicitly. Each clock's port delays are given with ``-reference_pin`` at the register of the level whose arrival lies nearest the mean at that corner, so there is one SDC for each mode and corner, and a timer with the hand-off netlist and parasitics times the ports against the mean without any helper. The first lines of each SDC name that register and give the mean and its own arrival.

The block's constraints drive clk_core and clk_rdo, like every other pin, from an sg13g2_buf_4, and its clock trees are built and checked for that edge. At the slow corner it reaches clk_core's first buffer in 0.044 ns and the sg13g2_buf_16 beside the clk_rdo pin in 0.056 ns. Inside the block the top delivers clk_core to each partition's pin within 0.073 ns, where a partition allows 0.15 ns, and the partition's first clock buffer then sees at most 0.078 ns on the flat design. Every pin of both clock trees stays under 0.22 ns at the slow corner and every register clock pin under 150 ps at the typical one, and every other pin under 1.0 ns (``make check-clock-slew``, sign-off's electrical check).

.. include:: generated/signoff_figures.rst

Releases 1.1 and 1.2 built the clock trees anew, so the insertion delay moved against release 1.0 (run records Release 1.0, Release 1.1 and Transition limits and clock nets). A chip that keeps its clock balanced to release 1.0's figures clocks the block's registers later by the change where it is positive and earlier where it is negative. The outputs then leave later by that amount and the inputs are captured later by it, so each output budget shrinks and each input budget grows by the change, and the reverse for a negative change. A chip balanced to the figures above sees the budgets of the limits unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 14 14 14 20

   * - Clock
     - Level
     - Corner
     - Release 1.0 (ns)
     - Release 1.1 (ns)
     - Release 1.2 (ns)
     - Change from 1.0 (ns)
   * - clk_core
     - ``shg_top``
     - slow
     - 2.803
     - 2.816
     - 2.407
     - -0.396
   * - clk_core
     - ``shg_top``
     - typ
     - 1.773
     - 1.745
     - 1.488
     - -0.285
   * - clk_core
     - ``shg_top``
     - fast
     - 1.196
     - 1.144
     - 0.974
     - -0.222
   * - clk_rdo
     - ``shg_top``
     - slow
     - 0.936
     - 1.134
     - 0.963
     - +0.027
   * - clk_rdo
     - ``shg_top``
     - typ
     - 0.587
     - 0.708
     - 0.609
     - +0.022
   * - clk_rdo
     - ``shg_top``
     - fast
     - 0.387
     - 0.466
     - 0.409
     - +0.022
   * - clk_core
     - ``shg_partition``
     - slow
     - 1.729
     - 1.531
     - 1.551
     - -0.178
   * - clk_core
     - ``shg_partition``
     - typ
     - 1.127
     - 0.948
     - 0.975
     - -0.152
   * - clk_core
     - ``shg_partition``
     - fast
     - 0.779
     - 0.616
     - 0.648
     - -0.131

The partition's insertion delay is the budget that the top's tree balances, and the top's views take the new one. clk_rdo is back within 0.03 ns of release 1.0 at every corner: release 1.1 had placed the readout output register's gates at the carry queue's west end, 730 um from their flops, and release 1.2 places every gate among its sinks and drives the clk_rdo tree from an sg13g2_buf_16 beside its pin. clk_core at the top arrives 0.40 ns earlier at slow than in release 1.0, because its gated branches are built from sg13g2_buf_16 and the tree builder balances the free registers to those faster branches. The leaves that the top's ECO stage delays to even out the spread add 0.029 ns of it back at slow (run record Spread of the top's clock tree).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum low time
     - After release
   * - rst_core_n
     - 16 clk_core cycles
     - the block clears both table copies and all banks, and evt_ready stays low for up to 2,000 clk_core cycles
   * - rst_rdo_n
     - 16 clk_rdo cycles
     - the readout starts again with a complete beat, and records in the carry queue at the reset are lost

Both resets are active low, asserted asynchronously and released through synchronizers inside the block, so the chip needs no reset synchronizer for them. At power-up both resets are asserted together, held low until both clocks run, and held for at least their minimum times after that. They can then be released in either order. After a core reset the board's software must load the ring-pair table and the quarter index again, because both are cleared. A readout reset alone keeps the tables and counts. It loses the records in the carry queue, and the rest of a frame whose dump it cuts (Interface, section Resets). While test_mode is high both resets are held inactive.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk_core at 125 MHz, clk_rdo at 100 MHz
   * - shift
     - 1
     - 1
     - both at 25 MHz

In functional use the chip must hold scan_en and test_mode low. The block is full scan, with clock gates opened by test_mode. It has 28 chains without compression, and each chain stays inside one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 18 26 20 36

   * - Chains
     - Registers
     - Clock
     - Length
   * - 6p to 6p+5
     - partition p (0 to 3)
     - clk_core
     - 697, 697, 696, 697, 697, 696
   * - 24 to 26
     - top level
     - clk_core
     - 597 each
   * - 27
     - top level
     - clk_rdo
     - 301

Chain n runs from scan_in[n] to scan_out[n]. All scan pins are on the west edge, including those of chain 27, whose registers lie at the east end of the spine. The lengths are those of the placed layouts in ``make check-floorplan``, which also holds every scan flop to a chain of its own domain.

Clock-domain crossings
----------------------

clk_core and clk_rdo meet only at the carry queue and at the reset logic around it. The crossing check of the top's last whole sign-off found 26 crossings, each covered by a scheme below, and none without one. The partition has one clock and no crossing.

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 38

   * - From
     - Scheme
     - Crossings
     - Protection
   * - rst_core_n
     - reset
     - 2
     - asserted asynchronously, released through a two-flop synchronizer in clk_core
   * - rst_rdo_n
     - reset
     - 2
     - asserted asynchronously, released through a two-flop synchronizer in clk_rdo
   * - running and stop flags of both sides (``u_reset``)
     - reset
     - 4
     - the carry queue's stop and clear handshake, each flag registered in its own clock and received through a two-flop synchronizer
   * - read and write pointers of the carry queue
     - synchronizer
     - 18
     - Gray-coded, one bit changing a step, through two-flop synchronizers

The constraints bound each direction between the clocks to one core period (set_max_delay 8.0 ns with -ignore_clock_latency) and drop hold between them. The check judges the structure only. Gray coding and the stability of the data rest on the testbench's runs resets and reset_sweep, whose clk_rdo drifts through every phase of clk_core (Design review, R4 and R6). The crossings inside the two-port SRAM, whose ports take unrelated clocks, are left to the SRAM's own design.

Hand-off views
--------------

``make views`` writes the hand-off views of both levels into ``build/views`` from the final layouts, and ``build/views/index.txt`` lists every file with its checksum and use. It reads the final DEF and GDS and the LEF and Liberty views as they stand, so the layouts are built first (``make partition-final partition-views top-final top-views``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS (``LEVEL.gds``)
     - the final layout with the kit's cells and SRAMs merged in, and at the top the partitions
   * - LEF (``LEVEL.lef``)
     - outline, signal pins, TopMetal1 supply straps, obstructions over the whole outline on Metal1 to Metal5, and on TopMetal1 everywhere outside the supply straps, so that the level above reaches the straps from TopMetal2
   * - Liberty (``LEVEL_CORNER.lib``)
     - one timing view for each corner, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), in the functional mode, each characterized from that corner's SPEF in a session that reads only its own corner's libraries, from the constraints without the driving cell
   * - netlist (``LEVEL.v``, ``LEVEL.pg.v``)
     - the final netlist without and with supply pins, in which the top's partitions are instances of one cell
   * - SPEF (``LEVEL_CORNER.spef``)
     - parasitics of the level's own wiring, extracted with the kit's rules and the technology LEF's via resistances. The rules are nominal only, so the slow and fast files scale the capacitance by 1.12 and 0.88, as the sign-off timer's max and min RC corners do
   * - SDC (``LEVEL_CORNER.func.sdc``, ``LEVEL_CORNER.shift.sdc``)
     - the constraints of each mode and corner in one file that sources nothing, with the port budgets against the corner's reference pin, written by ``scripts/views/write_sdc.tcl``

``make check-views`` reads every view back with the tool that would consume it. The router reads each LEF and places the macro once in a design of its own, KLayout reads each GDS and LEF, and the LEF's size, the GDS's extent and the pin count must match the final DEF. The GDS must be the one that the level's last sign-off judged. The timer (OpenSTA) then reads each mode's SDC with only the hand-off netlist, the SPEF of a corner and the cells' Liberty and, at the top, the partition's, and the worst setup and hold slack must lie within 2% of the period of the sign-off figure at every mode and corner. For this comparison it reads the copy of the cell Liberty that sign-off reads, the platform's. It times every mode and corner once more with the kit's newer copy, which the layout flow reads and which has pin capacitance ranges, and there no slack may be negative. A missing view, a read error or a line that cannot be parsed fails the check, and ``make check-views-selftest`` shows it failing on the cases in ``tests/cases/views``.

The table below gives the standalone slack that ``make check-views`` measured on the views of the layouts in the sign-off figures above, in the functional mode, with sign-off's copy of the cell Liberty and with the kit's. With sign-off's copy the standalone slack lies within 46 ps of sign-off's, against the tolerance of 160 ps, and the kit's copy takes at most another 55 ps. The difference comes from the router's extraction, which gives a few percent more wire capacitance than the sign-off command's. In release 1.1 the partition's gap was 90 ps and the kit's copy took another 114 ps, most of both on a slow setup path whose long nets switched in over 1 ns; under the transition limit the partition's gap is 4 ps at that corner. In scan shift the three agree within 33 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 12 12 12 12 12

   * - Level
     - Corner
     - Setup, sign-off (ns)
     - Setup, standalone (ns)
     - Setup, kit's Liberty (ns)
     - Hold, sign-off (ns)
     - Hold, standalone (ns)
     - Hold, kit's Liberty (ns)
   * - shg_partition
     - slow
     - 0.749
     - 0.746
     - 0.703
     - 0.260
     - 0.274
     - 0.252
   * - shg_partition
     - typ
     - 1.120
     - 1.117
     - 1.085
     - 0.142
     - 0.150
     - 0.132
   * - shg_partition
     - fast
     - 1.332
     - 1.330
     - 1.305
     - 0.069
     - 0.074
     - 0.059
   * - shg_top
     - slow
     - 0.529
     - 0.483
     - 0.428
     - 0.386
     - 0.391
     - 0.358
   * - shg_top
     - typ
     - 1.327
     - 1.304
     - 1.263
     - 0.227
     - 0.229
     - 0.200
   * - shg_top
     - fast
     - 1.751
     - 1.749
     - 1.718
     - 0.124
     - 0.124
     - 0.104

The views rest on the IHP SRAM models of the kit. The sky130 build is a synthesized reference only, and it has no hand-off views.

What sign-off did not check
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Reason
   * - the inside of the kit's SRAMs
     - DRC and LVS take the SRAMs as black boxes at their pins, because the kit delivers them as finished macros. Their timing rests on the kit's Liberty models
   * - layer density
     - the block has no metal fill, because the chip fills every layer over its merged layout, so the density rules are checked there
   * - glitch power
     - the power figures come from the testbench's workload in a simulation without cell delays, which has no glitches
