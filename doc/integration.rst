Integration notes
=================

Martigues-SHG is delivered as one hardened block, ``shg_top`` with its four partitions inside, for a 7 mm2 slot of the acquisition chip. It takes coincidence events from the sorter on its west edge in clk_core and sends carry and residual records to the board on its east edge in clk_rdo. The block uses the layers up to TopMetal1 and leaves TopMetal2 to the chip. Ports, word formats and behaviour are specified in the Interface chapter.

Outline and pins
----------------

The outline is a rectangle of 3066.24 x 2052.54 um (6,293,580 um2, a ratio of 1.494), fixed at RTL freeze. All signal pins lie on the west and east edges, within the height of the spine (168.4 um) at the middle of the die. The north and south edges have no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Pins
     - Count
   * - west
     - clk_core, rst_core_n, evt_valid, evt_ready, evt_keep[1:0], evt_data[63:0], scan_en, test_mode, scan_in[27:0], scan_out[27:0]
     - 128
   * - east
     - clk_rdo, rst_rdo_n, rdo_valid, rdo_ready, rdo_data[63:0]
     - 68
   * - north, south
     - none
     - 0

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

Each port is timed with an sg13g2_buf_4 driving it and a load of 20 fF. Every signal output is driven from a flop, and the first flops of every input are placed at the pins.

Power
-----

The supply pins VDD and VSS are the vertical TopMetal1 straps of the top level. They run across the die at one pitch, VDD and VSS alternating at half of it. The chip feeds them from its TopMetal2 grid with vias where the two cross. Nothing of the block is drawn on TopMetal2, so the kit's TopMetal2 spacing rule (TM2.bR) over the block concerns only the lines and straps of the chip.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - strap pitch of VDD (and of VSS)
     - 76.80 um, TopMetal1 straps 3.2 um wide, the first VDD strap 25.92 um from the west edge of the R0 partition and VSS half a pitch further
   * - static IR drop, top level, from its TopMetal1 pins
     - at most 1.0% of the supply, 0.061% of VDD measured
   * - static IR drop, each partition, from its TopMetal1 pins
     - at most 1.0% of the supply, 0.042% of VDD measured
   * - power at the sustained workload
     - 52.63 mW, of which 11.00 mW in each partition

The block's limit of 2% static drop per rail is shared between its two levels, because their drops add. The drop in the grid of the chip above the feed points is not part of it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 20 32

   * - Clock
     - Pin
     - func
     - shift
     - Relation
   * - clk_core
     - west
     - 125 MHz (8.0 ns)
     - 25 MHz (40 ns)
     - asynchronous to clk_rdo
   * - clk_rdo
     - east
     - 100 MHz (10.0 ns)
     - 25 MHz (40 ns)
     - asynchronous to clk_core

The event-port budgets count from the mean clock arrival at the top's registers. The chip must balance its clock so that the sorter's registers are clocked at that mean, and the block publishes its insertion delay for this. The partitions' registers are balanced to the same mean inside the block. The readout port is timed the same way against clk_rdo.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Insertion delay, pin to mean arrival at the top's registers
     - slow corner
     - fast corner
   * - clk_core
     - 2.661 ns
     - 1.138 ns
   * - clk_rdo
     - 0.838 ns
     - 0.357 ns

The figures, the drops and the power come from the whole sign-off runs of both levels on their final layouts (runs 7 and 8 in the table of runs). The power is that of the testbench's workload in a simulation without cell delays.

Both clocks must run during every reset, because the reset handshake of the carry queue runs on them.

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

Both resets are active low, asserted asynchronously and released through synchronizers inside the block, so the chip needs no reset synchronizer for them. At power-up both resets are held low until both clocks run, and for at least their minimum times after that. They can be released in either order. After a core reset the board's software must load the ring-pair table and the quarter index again, because both are cleared. A readout reset alone keeps the tables and counts. It loses the records in the carry queue, and the rest of a frame whose dump it cuts (Interface, section Resets). While test_mode is high both resets are held inactive.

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

The block is full scan, with clock gates opened by test_mode. It has 28 chains without compression, and each chain stays inside one clock domain.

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

Chain n runs from scan_in[n] to scan_out[n]. All scan pins are on the west edge, including those of chain 27, whose registers lie at the east end of the spine. No chain is longer than about 1,000 flops.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels from their final layouts into ``build/views``. Each Liberty view is written in a session that reads only its own corner's libraries, from the constraints without the driving cell, so that no other corner's delays and no input driver are counted into its arcs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - the merged layout of the top and its four partitions, SRAMs included
   * - LEF
     - outline, signal pins, TopMetal1 supply straps, obstructions over the whole outline on Metal1 to Metal5, and on TopMetal1 everywhere outside the supply straps, so that the level above reaches the straps from TopMetal2
   * - Liberty
     - one timing view for each corner, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), in the functional mode
   * - netlist
     - the final Verilog netlists of the top, in which the partitions are instances of one cell, and of the partition
   * - SPEF
     - parasitics of each level's own wiring, one file for the top and one for the partition, extracted with the kit's rules, which are nominal only and have no corners
   * - SDC
     - the constraints for the functional and shift modes, with the port budgets above

The views rest on the IHP SRAM models of the kit. The sky130 build is a synthesized reference only, and it has no hand-off views.
