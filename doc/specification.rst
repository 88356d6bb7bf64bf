Specification
=============

Martigues-SHG is the sinogram histogrammer of a PET acquisition chip, ported from sky130 to IHP SG13G2. It takes two 32-bit coincidence events per clk_core cycle on the west edge, maps each event to a bin of this chip's quarter of the scanner's 261,120 bins, and counts it in one of 65,536 8-bit counters held in SRAM. A counter that wraps sends a carry record to the board, and a frame marker empties the counters into the readout stream on the east edge. The board adds carries and residuals into its wide DDR counters.

The design has two levels. The top level ``shg_top`` contains the event input, the mapping, the frame controller, the record arbiter and the carry queue. Four copies of one hardened partition ``shg_partition`` contain the counters. Ports, word formats and the behaviour seen at the ports are specified in the Interface chapter, which the RTL and the testbench follow.

.. list-table::
   :header-rows: 1
   :widths: 14 22 44 10 10

   * - Level
     - Instances
     - Contents
     - Cells
     - SRAMs
   * - top
     - ``shg_top``
     - skid register, ring-pair tables and mapping, transport registers, frame controller, record FIFOs and arbiter, carry queue, readout
     - 18,000
     - 3
   * - partition
     - ``u_partition0`` to ``u_partition3``
     - input FIFO, four bank controllers with coalescing buffers, carry registers, record FIFO
     - 27,500 each
     - 4 each

The cell counts are the estimates that size the floorplan. They are replaced by the first synthesis's figures.

Data flow and pipeline
----------------------

A beat taken on the event port enters a two-beat skid register at S0, where it is split at a marker or configuration word. Events then pass a pipeline of fixed length that never stalls, from S1 to S5, into the input FIFO of their partition. Each increment is merged into a coalescing buffer at S6, and the buffer drains into its counter bank by read-modify-write. Carries and, at the end of a frame, residual counts travel back through the partition's record FIFO, the top's record FIFOs and arbiter, and the carry queue to the readout port.

.. list-table::
   :header-rows: 1
   :widths: 8 8 60 24

   * - Stage
     - Edge
     - Work
     - Place
   * - S0
     - 0
     - beat taken into the skid register, split at a marker or configuration word, evt_ready from a flop
     - west edge
   * - S1
     - 1
     - both table copies sample the ring pair, crystal sum and difference registered
     - west end of the spine
   * - S2
     - 2
     - plane captured, angle, radial bin and reject
     - west end of the spine
   * - S3
     - 3
     - local index, partition select, ownership, reject and foreign counts
     - west end of the spine
   * - S4
     - 4
     - transport register, both lanes to all four partitions with a valid for each
     - spine centre
   * - S5
     - 5
     - partition input register
     - partition edge
   * - S6
     - 6
     - increment held in a coalescing buffer entry
     - partition logic region

Without contention an event is merged six edges after it is taken, one cycle inside the specification's limit of seven. The spare cycle is kept for one more transport register in case placement needs it.

Flow control acts only at S0 and at the partition inputs. Each partition keeps an input FIFO of ``INPUT_ROWS`` rows of two increments, bypassed when empty, and raises ``room`` while its free rows cover the beats that can still arrive. evt_ready is a flop. It is loaded high only when the four registered room flags are high, the frame controller is in its run state, initialization has ended, and the skid holds no marker or configuration word and has its second entry free. When such a word is taken at edge n, evt_ready falls at edge n+1. One more beat can still be taken at edge n+1, and the second skid entry holds it. With every partition's room high, a beat with a configuration word and no marker keeps evt_ready low for 2 cycles when lane 1 holds a configuration word behind a kept word in lane 0, and for 1 cycle otherwise, to which the wait of a word of target 01 below adds up to 3 cycles, so 5 cycles is the most. These figures hold when the beat taken at edge n+1, if any, holds only events or words of kind 11; a configuration word in that beat keeps evt_ready low longer.

A configuration word leaves S0 alone, and the lane word behind it waits one cycle. Both table copies are then written at an edge with no lookup, and all later events see the new entry. A configuration word of target 01, whatever its register index, also waits at S0 until S1 to S3 are empty, an event in lane 0 of its own beat included, because S3 reads the quarter index, which register 0 holds; S0 decides this wait on the target alone.

Mapping
-------

The ring pair addresses a 256x16 table, with one copy for each lane. An entry holds a plane (0 to 84) and a valid bit. Arithmetic on the two crystals gives the angle (0 to 47) and the radial bin (0 to 63), or a reject outside the radial field. The chip owns the angles 12q to 12q+11, where q is the quarter index. Events at other angles are foreign, and are counted and dropped. The formulas, the local index of a bin and the table contents that the board loads are given in Interface, section Mapping and section Configuration registers.

The two detectors are put in geometric order before the lookup. The ring pair is swapped together with the crystal pair, so both orders in which the sorter can give one line of response reach one table entry and one plane. The bank is taken from radial bits 1:0 and the partition from the local angle divided by three, so the bins of the quarter spread evenly over the 16 banks. Words 510 and 511 of each bank hold no bin.

Partition
---------

Each of the four banks of a partition has a bank controller and one 512x64 single-port SRAM. A word holds eight 8-bit counters. The partition also contains the input FIFO, the carry registers and the record FIFO.

Coalescing buffer
~~~~~~~~~~~~~~~~~

The bank controller holds a coalescing buffer of ``BUFFER_ENTRIES`` entries. An entry contains a valid bit, a 9-bit word address, eight 4-bit pending counts and its age.

In each cycle the two increments of the FIFO head row are compared with all open entries and with each other. A hit adds one to the pending count of its counter, and a miss allocates the lowest free entry. Two increments on one word share one entry. The compare, allocate and add form a one-cycle loop, because the next row may hit the entry written in this cycle. This loop is the known timing risk of the partition, so each buffer is placed at the mouth of its channel.

An increment whose pending count would pass 15 waits at the FIFO head, and its entry gets drain priority. A full buffer also holds the head. Each lane of the head row is accepted separately, and an accepted lane is marked done, so a retried row does not count it twice. The same holds when both lanes miss and only one entry is free.

Every register of the buffer is clocked through a clock gate with the enable that it loads on. The address and counts of an entry load when it is made or bumped, the valid and closed flags when an entry is made, picked or leaves, the age order when an entry is made, and the drain conflicts at read edges only. At the full event rate a bank makes an entry in about one cycle in eight, so most of these registers are clocked in few cycles.

Drain and read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every second cycle an entry leaves the buffer and starts a read-modify-write. The drain picks the entry at the odd edge before its read, a saturated entry first and otherwise the oldest, and marks it closed. A closed entry takes no more hits, so an increment on its word in that cycle allocates a fresh entry. The closed entry leaves at the even edge with its counts frozen.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - t-1 (odd)
     - entry picked and closed
   * - t (even)
     - SRAM read
   * - t+1 (odd)
     - read data captured by flops at the A_DOUT pins
   * - t+2 (even)
     - eight sums registered, and a non-zero overflow mask loaded into a carry register
   * - t+3 (odd)
     - SRAM write of the sums

The SRAM reads only on even edges and writes only on odd edges, so a read and a write cannot meet at one edge. The drain skips an entry whose word is closed or has a write pending. A word is therefore read again only after its previous write, and no count is read stale.

Carries
~~~~~~~

A word with any wrapped counter yields one carry record, which holds the bank, the word and an 8-bit overflow mask. The top adds the partition number. Each bank has two carry registers, which hold records until the record FIFO of the partition takes them. A read-modify-write started before a pick may still wrap after it, so the drain picks an entry only when the free carry registers outnumber the earlier read-modify-writes whose carry is not yet in a carry register. The mask goes into a carry register at t+2, so at a pick only a read whose sums are not yet known is counted. A carry register that leaves for the record FIFO at the pick edge counts as free, and a carry loaded at the edge of a pop takes the place that the older record leaves. When the record path is blocked, the bank stops before one carry could overwrite another. Four banks that wrap at one edge all keep their records. Carries are rare, so the record of each carry register is clocked through a clock gate only when it loads.

Record path and credits
~~~~~~~~~~~~~~~~~~~~~~~

A partition sends records to the top on one 32-bit stream (rec_valid, rec_data) with credits. The top keeps a record FIFO of ``TOP_RECORD_DEPTH`` records for each partition and returns a credit (rec_credit) for each record that it pops. The partition starts with ``TOP_RECORD_DEPTH`` credits and sends only while it holds one. A registered ready across the partition edge would repeat a record when ready rises and lose one when it falls, and credits avoid both. The arbiter at the spine centre moves records from the four FIFOs into the carry queue, one per clk_core cycle. The order of carries is that of Interface, section Requests on one resource.

Initialization, drain and dump
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset each bank writes zero into its 512 words, and the partition then raises init_done. The top clears the valid bits of both table copies in the same time. evt_ready stays low until all four partitions and the tables are done.

On drain_req the partition empties its input FIFO, buffers, carry registers and record FIFO and lets its last read-modify-write finish. It then answers with drain_ack. The answer reflects a state reached after the request, so a stale empty level seen across the registered ports cannot answer it.

On dump_req the banks, in order 0 to 3, read each word 0 to 511, send it as two residual records (counters 0 to 3, then 4 to 7) and write zero into it. The dump keeps the even-read and odd-write schedule, so one bank yields one word every two cycles. dump_done follows the last record.

Frame sequence and readout
--------------------------

A frame ends at a frame marker. The frame controller then runs the following sequence:

1. The marker holds every later lane word at S0 with evt_ready low, including lane 1 of the marker's own beat.
2. The controller waits for S1 to S5 and the partition FIFOs to empty.
3. It sends drain_req to each partition and waits for all four drain_ack pulses.
4. It waits for the top record FIFOs and the arbiter to empty, and writes the header record into the carry queue.
5. It dumps partitions 0 to 3 in order. A dump starts only when all records of the previous partition have reached the queue, because residuals carry no address.
6. It writes the eight trailer records with the frame's counts, clears the counts and returns to the run state.

Carries and residuals travel one ordered path, from the partition record FIFO through the top record FIFO and arbiter and the carry queue to the readout port. The drain puts all carries of the frame into the queue before any residual is requested, so no residual can leave ahead of a carry of its bin. The record formats and the order of a frame on the stream are given in Interface, section Readout stream.

The carry queue is a two-port 256x32 SRAM. Port A is written in clk_core and port B is read in clk_rdo, one record per cycle. Both pointers are Gray-coded and cross through two-flop synchronizers. The packer on the readout side forms 64-bit beats of two records. A residual record is four counters with no spare bit, so the two residuals of a word always leave together in one beat, counters 0 to 3 in the lower half, and the packer waits for the second one. A null record pads a beat only beside a tagged record (carry, header or trailer).

The east-edge output is a two-entry buffer. It moves on rdo_valid and rdo_ready taken straight from the pins, and fills from the packer on a registered space flag. A beat is then neither lost nor repeated when the board changes rdo_ready in any cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 24 24

   * - Clock
     - Edge
     - func
     - shift
     - Setup uncertainty
     - Hold uncertainty
   * - clk_core
     - west
     - 8.0 ns
     - 40 ns
     - 0.24 ns (1.2 ns in shift)
     - 0.05 ns
   * - clk_rdo
     - east
     - 10.0 ns
     - 40 ns
     - 0.30 ns (1.2 ns in shift)
     - 0.05 ns

The setup uncertainty is 3% of each period. The two clocks are asynchronous, and only the carry queue joins them. Its pointers and the signals of its reset handshake cross through the wrapper ``shg_sync``, and its data is read only behind the pointers.

Clock trees
~~~~~~~~~~~

Most registers sit behind clock gates, and each level builds the branches behind its gates from the places of their sinks before the tree builder runs. The tree builder then takes only the root nets, clk_core in the partition and clk_core and clk_rdo in the top, and balances the gates, the free registers and the macros against the time behind each gate.

A gate is first placed among its sinks. In the partition, a gate whose sinks all lie in one channel joins that channel's region at their middle, which moves the capture and sum gates of each bank off the logic region, from where each drove up to 495 um of wire into the channel. At the top, a gate more than 100 um from the middle of its sinks moves there before legalizing, among them the readout output register's two gates, which the placer had put at the carry queue's west end, 730 um from their flops.

A gate's sinks are split into groups of at most eight, none wider than 80 um. Each group is driven by an sg13g2_buf_4 leaf at its centre. An sg13g2_buf_8 placed beside the gate drives the leaves, with a level of sg13g2_buf_8 branch buffers between them where a gate has more than eight groups. The top uses sg13g2_buf_16 for both, because its gated branches run along the spine, the readout output register's spare branch over 750 um under the carry queue. A gate with a single group within 30 um of it drives that leaf itself. The root trees are built from sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8 in clusters of at most eight sinks within 60 um, and in the partition with trunk buffers at most 600 um apart. In the partition the root trunk runs from the clk_core pin on the spine side across the logic region to the gates and to the clock pins of the four SRAMs in the column, which the tree clocks earlier by their own internal clock delay. At the top the clk_core trunk runs along the spine from the west pin to the gates, the top's free registers and the four partitions' clock pins, whose registers the partitions' timing views place about 1.6 ns behind the pin at the slow corner, and the clk_rdo trunk serves only the east end, from an sg13g2_buf_16 beside the east pin. Every trunk net of both levels, that is every clock net that drives a buffer, a gate or a partition's clock pin, carries the rule ``clock_double_spacing``, twice each layer's spacing. The leaf nets to the registers carry none, and no trunk net is left out.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Reason
   * - at most 8 sinks a buffer
     - the kit's Liberty limits every net to a fanout of 8, and sign-off applies the limit to clock nets too
   * - leaf sg13g2_buf_4, groups within 80 um
     - a leaf carries at most 8 clock pins of 2.75 fF and the wire of its group, about 50 fF, into which the cell rises in about 103 ps at the slow corner and 68 ps at the typical one, inside the 150 ps limit at the registers' clock pins
   * - sg13g2_buf_8 beside the gate
     - the gate cell (sg13g2_slgcp_1) rises in about 105 ps into 23 fF and 167 ps into 39 fF at the typical corner, so it drives only the 8 fF input of this buffer and a short wire; the buffer drives up to 8 leaves of 3.5 fF and their wires, about 110 fF, in about 100 ps at the slow corner
   * - gates among their sinks
     - a gate is a 1x cell, and its branch is the part of the tree that varies most with placement; placed by its enable logic, the capture and sum gates set the partition's skew of 0.61 ns, and the readout output register's gates raised clk_rdo's insertion delay by 0.2 ns
   * - double spacing on every trunk net
     - halves the coupling into the nets that carry each clock to many registers; judged at global route, by overflow and by hold at the fast corner, before it was kept
   * - sg13g2_buf_16 beside the gate and as branch buffer at the top
     - with sg13g2_buf_8 the spare branch of the readout output register took two 650 um stages under the carry queue, and clk_rdo reached its registers 0.117 ns later than in release 1.0 at slow; the clk_core spread fell from 0.255 to 0.158 ns with it
   * - sg13g2_buf_16 beside the clk_rdo pin
     - the readout registers lie up to 1 mm west of the pin and the builder puts its root among them, so without it the pin's own driver ran 690 um of wire, and clk_rdo reached its registers 0.2 ns later than in release 1.0
   * - partition trunk buffers at most 600 um apart
     - unbounded, the builder ran a buf_8 into 980 um of trunk, whose edge broke the clock-path transition limit; at 300 um the trunk took two more levels, whose derated delay cost 0.33 ns of setup slack
   * - partition tree buffers whose loads see over 0.16 ns made sg13g2_buf_16
     - sign-off's parasitics read a 609 um trunk net 15% slower than the flow's estimate, 0.234 ns at slow on the flat design; three buffers are sized up, and the flat design then reads at most 0.193 ns
   * - root cells up to sg13g2_buf_8
     - the root trees reach the gates, the free registers and the macros, whose loads a buf_8 drives within the slew limit; with sg13g2_buf_16 in the list the partition took 0.2 mW more and its setup slack was 0.22 ns lower
   * - top clk_core leaves evened out in the ECO stage, 0.11 ns and 0.03 ns
     - the builder balances gated against free branches coarsely, and its own figure counts the partitions' shortest internal clock paths, so it cannot see the registers' spread; a buffer adds 0.10 to 0.14 ns, which sets the threshold, and delays decided before routing moved with what routing added (runs 47 to 50)
   * - scan chains stitched again by clock net
     - after the tree, each chain keeps its flops and its last flop and takes the flops of one clock net one after another, so that a chain crosses between branches as seldom as it can and hold repair on scan paths stays small

At the top the ECO stage then evens out clk_core's leaves on the routed design and its extraction at the slow corner. Each leaf net that the clock reaches within 0.03 ns of the latest leaf gets a driver one size larger, up to three times, unless the larger input would slow the edge on the net before it past 0.20 ns. Each leaf that the clock reaches at least 0.11 ns before the latest leaf then gets a buffer of its driver's cell between the driver and its registers, which adds 0.10 to 0.14 ns, unless its registers start a path with less than 0.7 ns of setup slack. Setup and hold are repaired over the new edges before the changed nets are routed again. clk_rdo is left as built, since its insertion delay is held to release 1.0's. This took the top's spread from 0.175 to 0.145 ns at the slow corner (run record Spread of the top's clock tree).

The tree builder had built the branches behind the gates itself. In the partition it balanced almost every gated sink on its own, with 302 leaf buffers that each drove a single flop up to 400 um away, and gave 1,559 clock buffers for 4,180 flops. The run record Clock trees and power compares both trees.

Power
~~~~~

Power is judged at the full event rate, over the testbench's workload window of two events per cycle over uniform bins, against goals of 12.5 mW for a partition and 61.0 mW for the top with its four partitions. In that window a bank makes a buffer entry in about one cycle in eight, so every register of a partition that does not load in nearly every cycle sits behind a clock gate. The registers of the input path, the banks' memory ports and the top's event pipeline load in nearly every cycle and are clocked freely. Decap cells fill the rows of both levels ahead of detailed routing.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-flop reset synchronizer (``shg_reset_sync``) in its domain. Both clocks run during every reset. The partitions get the core reset from the top, already released in step with clk_core. The minimum lengths and what the board sees after each reset are given in Interface, section Resets.

The carry queue is the one place where a reset of one domain meets logic still running in the other. Its pointers are therefore not moved by an asynchronous reset, and the running side's queue registers are never cleared asynchronously. The stop and clear handshake of Interface, section Resets, works on four crossing signals, each through a two-flop ``shg_sync``: each side's reset state and each side's stopped state.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Definition
   * - R_C, R_R
     - the core and readout resets after their own reset synchronizers
   * - S_C
     - core side stopped: R_C, or R_R seen through a synchronizer in clk_core
   * - S_R
     - readout side stopped: R_R, or R_C seen through a synchronizer in clk_rdo
   * - write pointer clear
     - S_C and S_R seen in clk_core
   * - read pointer clear
     - S_R and S_C seen in clk_rdo

S_C and S_R are registered in their own clocks before they cross, so no logic stands in front of a synchronizer. A synchronizer of the other side's reset is set to 1 by its own side's reset. A synchronizer of the other side's stopped state has no reset, because it must keep sampling while its own side is in reset, so a side clears its pointer only once it has seen the other side stopped, and always before its own stop ends. While stopped, the readout side lowers rdo_valid at its next edge and empties the output buffer and the packer, and the core side writes nothing into the queue, so records wait in the record FIFOs.

A readout reset alone loses the records in the queue and on the readout side (Interface, section Resets), and the records of a dump cannot be decoded once their header is lost. When the core side sees a readout reset after it has written a frame's header and before it has written that frame's last trailer record, it still reads and clears all banks but discards the records of the frame up to and including the trailer, and clears the frame's counts as after a trailer. The stream then starts again with a tagged record, and the board sees the next frame's carries and header.

Modes and scan
~~~~~~~~~~~~~~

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
     - clk_core 8.0 ns, clk_rdo 10.0 ns
   * - shift
     - 1
     - 1
     - both at 40 ns

Every flop is a scan flop. Clock gates are instances of ``shg_clock_gate``, whose test enable opens them while test_mode is high. test_mode also holds both asynchronous resets inactive during shift, and keeps the reset synchronizers out of reset. The 28 chains and their numbering are given in Interface, section Top-level ports. Each chain stays inside one clock domain, the chains of one domain are balanced, and none is longer than about 1,000 flops. Each partition has six chains, brought to top ports. The RTL drives the scan outputs low, and the layout flow stitches the chains by location after the first global placement. No chain ends on the first stage of a synchronizer, because that stage must drive only the second stage.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 18 10 14

   * - Use
     - IHP macro
     - Count
     - Size (um)
     - mm2
     - Read, slow
   * - counter bank
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 16
     - 784.48 x 191.34
     - 0.150
     - 6.42 ns
   * - ring-pair table
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 2
     - 236.80 x 118.78
     - 0.028
     - 4.99 ns
   * - carry queue
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - 702.83 x 136.97
     - 0.096
     - 5.25 ns

The read times are those of the kit's Liberty at the slow corner with the smallest clock slew and load. A_DLY and B_DLY are tied high, the BIST inputs are tied off and the bit masks are all ones. The supply pins VDD!, VDDARRAY! and VSS! need separate global connections. All SRAMs, the three in the spine included, are crossed by horizontal Metal5 straps. At the slow corner the 512x64 needs about 1.05 ns of hold on A_DIN and 0.87 ns on A_ADDR, so each bank input gets a delay cell in its channel.

The parts that differ between the kits are the wrappers below, with one file for each kit. Every other file is shared by both kits.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Wrapper
     - IHP SG13G2
     - sky130 reference
   * - ``shg_bank_ram``
     - one RM_IHPSG13_1P_512x64_c2_bm_bist
     - two sky130_sram_2kbyte_1rw1r_32x512_8, 32 bits each
   * - ``shg_table_ram``
     - one RM_IHPSG13_1P_256x16_c2_bm_bist
     - one sky130_sram_1kbyte_1rw1r_32x256_8, 16 bits used
   * - ``shg_queue_ram``
     - one RM_IHPSG13_2P_256x32_c2_bm_bist
     - one sky130_sram_1kbyte_1rw1r_32x256_8, written on port 0 and read on port 1
   * - ``shg_clock_gate``
     - sg13g2_slgcp_1
     - sky130_fd_sc_hd__sdlclkp_1
   * - ``shg_sync``
     - two flops
     - two flops

The sky130 wrappers keep the ports and the read latency of the IHP ones. The sky130 macros give read data after the falling edge, which still meets the capture flop at the next rising edge. They have a typical Liberty only, so the timing figures of the sky130 reference are estimates. The sky130 build is synthesized only.

Cells kept out of synthesis and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty (all corners of the installed release 0.3.0) marks sg13g2_antennanp, the decap and fill cells, sg13g2_lgcp_1, sg13g2_slgcp_1, sg13g2_sdfbbp_1 and sg13g2_sighold as dont_use. A dont_use mark stops the tools from choosing a cell, and leaves an instance in the netlist alone, so the clock-gate wrapper still instantiates sg13g2_slgcp_1. The project bars these cells itself as well:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Cells
     - Barred in
     - Reason
   * - sg13g2_lgcp_1
     - layout flow
     - a clock gate without a test enable, which scan cannot hold open
   * - sg13g2_slgcp_1
     - layout flow
     - the design's clock gate, instantiated only by ``shg_clock_gate``, which repair must never add or resize
   * - sg13g2_sighold
     - synthesis, layout flow
     - a bus keeper with no logic function
   * - sg13g2_dfrbp_2
     - layout flow
     - taken over from the platform's list; every flop is a scan flop from the floorplan on, so no repair would pick it
   * - sg13g2_antennanp
     - synthesis, layout flow
     - placed only by the flow's antenna steps
   * - fill and decap cells
     - synthesis
     - placed by the flow. Decaps fill the rows ahead of detailed routing, so that the router keeps its via pads clear of them. Gaps opened after routing get plain fill, because a decap placed beside a finished via pad can break the kit's Metal1 rule M1.b
   * - sg13g2_sdf* scan flops
     - synthesis
     - synthesis maps plain flops, and the layout flow swaps each for its scan twin before the power grid is built
   * - sg13g2_dlygate* delay cells
     - synthesis
     - for hold repair only
   * - sg13g2_IOPad* pads
     - synthesis
     - the pad ring belongs to the chip

Floorplan
---------

::

    west                                                          east
    +----------+----------------+----+----------------+----------+
    | NW banks | NW logic       | ch | NE logic       | NE banks |
    | (column) | ports on south |    | ports on south | (column) |
    +----------+----------------+----+----------------+----------+
    | event pins, tables, mapping  transport, arbiter  queue, rdo |
    +----------+----------------+----+----------------+----------+
    | SW banks | ports on north |    | ports on north | SE banks |
    | (column) | SW logic       | ch | SE logic       | (column) |
    +----------+----------------+----+----------------+----------+

The first die outline was about 3180 x 2120 um, a 3:2 rectangle of 6.74 mm2. At RTL freeze it was fixed from the measured utilization at 3066.24 x 2052.54 um, or 6,293,580 um2 (ratio 1.494), which the limits keep as the ceiling of the die area. The spine was then lowered to three rows under the carry queue, so the die is 3066.24 x 2041.20 um, or 6,258,809 um2 (ratio 1.502), as derived in the section Sizes and margins.

Partitions
~~~~~~~~~~

A partition is about 1570 x 930 um. Its outer side is a column of the four SRAM strips. From north to south in the NW copy, the column holds M0 with pins down, channel A, M1 with pins up, M2 with pins down, channel B and M3 with pins up. In that copy the strips with pins down are placed R0 and those with pins up MX. Each channel is about 82 um high and holds the read-modify-write datapaths of the two banks that face it, against their pins. The capture flops are spread along the pin edge, each at its A_DOUT pin with nothing in front of it, and the halo on a pin edge is only a few microns.

The logic region, about 740 x 930 um, faces the die centre. It holds the input FIFO, the four coalescing buffers near their channel mouths and the record path. The partition ports lie on the edge toward the spine. The SRAMs block Metal1 to Metal4, so no signal crosses a strip from north to south, and a bank reaches the logic region only through the mouth of its channel. The strips are not turned by 90 degrees, because their supply pins run upright on Metal4 and must meet horizontal Metal5 straps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Copy
     - Orientation
     - Position
   * - NW
     - R0
     - north of the spine, bank column on the west edge
   * - NE
     - MY
     - north of the spine, bank column on the east edge
   * - SW
     - MX
     - south of the spine, bank column on the west edge
   * - SE
     - R180
     - south of the spine, bank column on the east edge

The plain channel between NW and NE, and between SW and SE, is at most 25 um wide.

Spine and pins
~~~~~~~~~~~~~~

The spine is 3047.04 x 157.08 um between the partitions' edges. Its west end holds the event pins, both tables and the mapping (S0 to S3). Its centre holds the transport registers (S4) and the record arbiter, and its east end holds the carry queue and the readout logic. clk_core, rst_core_n and the scan pins are on the west edge beside the event pins. clk_rdo and rst_rdo_n are on the east edge beside the readout pins. The top's pins lie within the height of the spine.

The spine SRAMs face their pins down to the rows below. They stand 2 um below the north partitions' edge, which carries no partition pin above them, and 2.5 um above the rows under their pins. Three rows lie under the carry queue, whose 375 pins on its bottom edge carry both ports' buses interleaved over its width, so the write data come in from the west and the read data leave to the east under it. The pictures ``doc/pictures/shg_top_spine_west.png`` (event pins, tables and mapping) and ``doc/pictures/shg_top_spine_east.png`` (carry queue, readout logic and pins) show both ends of the final layout, made by ``make top-picture``.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Layer
     - Use
   * - Metal1 to Metal5
     - partition signals, Metal1 rails
   * - Metal5
     - horizontal straps of the partition grid, crossing every SRAM
   * - TopMetal1
     - vertical straps (the partition's supply pins and the top's grid), top signals
   * - TopMetal2
     - the chip's, nothing of the block is drawn on it

The partition grid is made of horizontal Metal5 straps and vertical TopMetal1 straps, which are its supply pins. Metal1 rails join TopMetal1 through stacked vias. The top's TopMetal1 straps run at one pitch P across the die, VDD and VSS alternating at P/2, and the chip feeds them from TopMetal2.

The four copies are mirrored, so their straps must land on the top's straps of the same net. The grid keeps these rules:

- In a partition the VDD straps are symmetric about its vertical centre line, and so are the VSS straps, each at pitch P and offset from each other by P/2.
- The partition width less twice the offset of its first strap is a whole number of P.
- The offset between the NW and NE origins is a whole number of P.
- The partition width and P are whole numbers of the 0.48 um track pitch.

Every mirrored copy then lands on the top's straps of the same net, with its pins on track.

Sizes and margins
-----------------

Figures that rest on estimates are replaced by those of the first synthesis and the first layout. A figure that the RTL or the layout has not given yet is marked "to be measured".

Area and utilization
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Item
     - Arithmetic
     - Result
   * - partition cells
     - 27,500 x 17 um2
     - 0.468 mm2
   * - partition rows at 62%
     - 0.468 / 0.62
     - 0.754 mm2
   * - partition SRAMs
     - 4 x 0.150 mm2
     - 0.600 mm2
   * - partition outline
     - 1570 x 930 um
     - 1.460 mm2
   * - partition utilization in that outline
     - 0.468 / (1.460 - 0.600)
     - 54%
   * - top cells
     - 18,000 x 17 um2
     - 0.306 mm2
   * - top rows at 64%
     - 0.306 / 0.64
     - 0.478 mm2
   * - top SRAMs
     - 2 x 0.028 + 0.096 mm2
     - 0.152 mm2
   * - spine outline
     - 3160 x 240 um
     - 0.758 mm2
   * - spine utilization in that outline
     - 0.306 / (0.758 - 0.152)
     - 51%
   * - all SRAMs
     - 16 x 0.150 + 2 x 0.028 + 0.096 mm2
     - 2.55 mm2
   * - die width
     - 2 x 1570 + 25 um, with edge margin
     - 3180 um
   * - die height
     - 2 x 930 + 240 um, with edge margin
     - 2120 um
   * - die
     - 3180 x 2120 um
     - 6.74 mm2, inside 7 mm2

The column of four strips and two channels is 4 x 191.34 + 2 x 82 = 929 um high, which sets the partition height. The first outline holds the estimated cells at about 54% and 51%, against the targets of 62% in the partitions and 64% in the top. Scan, the clock tree and repair add cell area, so the outline is sized from the first synthesis's cell area and fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Estimate
     - Cell ceiling
     - First synthesis
   * - partition cells
     - 27,500
     - 55,000
     - 26,956 (963 buffers)
   * - top cells, partitions not counted
     - 18,000
     - 36,000
     - 6,823 (476 buffers)
   * - partition cell area
     - 0.468 mm2
     -
     - 0.419 mm2
   * - top cell area
     - 0.306 mm2
     -
     - 0.147 mm2

The ceilings in the limits are twice the estimates. The 19 IHP macros cover 2.55 mm2. The sky130 reference uses 32 macros of 683.1 x 416.54 um and 3 of 479.78 x 397.5 um, or 32 x 0.285 + 3 x 0.191 = 9.68 mm2.

The first synthesis (IHP slow corner, ``make synth``) gives 15.6 um2 a cell in the partition and 21.5 um2 in the top, and 4,180 and 2,092 flops. ``BUFFER_ENTRIES`` costs about 1,990 cells a step (30,930 cells at 14), so 12 stays nearest the 27,500 of the estimate. The outline follows from these areas, counting each flop at the area of its scan twin:

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Item
     - Arithmetic
     - Result
   * - partition outline
     - 1511.04 x 930.72 um, width a whole number of 0.48 um tracks
     - 1.406 mm2
   * - partition utilization at the floorplan
     - 478,722 um2 of cells over 789,228 um2 of rows
     - 60.7%
   * - spine height
     - 2.94 um to the first row, three rows under the queue, its 2.5 um pin-edge halo, 136.97 um and 2 um to the north partitions, rounded up to whole rows of the die
     - 157.08 um
   * - top utilization at the floorplan
     - 177,055 um2 of cells over 302,711 um2 of rows
     - 58.5%
   * - die
     - 2 x 1511.04 + 24.96 + edges by 2 x 930.72 + 157.08 + edges
     - 3066.24 x 2041.20 um, 6.26 mm2

The top is about a third of its estimate, so the spine's height is set by the carry queue and not by its cells, and the top starts at 58.5% against the specification's 64%. With two rows under the queue (60.8%) the readout logic no longer fits beside the queue's read port, and the router overflows at the queue's west corner. The run record Height of the spine gives the trials.

The floorplan check passes a start utilization within 2 points of its target. The partition's width moves in steps that keep the copies' origins a whole number of 76.8 um strap pitches apart with a channel of 5 to 25 um between them, so the width of 1492.58 um that 62% needs rounds up to 1511.04 um, and the partition starts at 60.7%. The next narrower width that keeps the channel within 25 um, about 1454 um, would start it near 65%, further from the target.

The outline fixed at RTL freeze, 3066.24 x 2052.54 um or 6,293,580 um2, is the ceiling of the die area in the limits. The final die is 3066.24 x 2041.20 um, or 6,258,809 um2 inside the 7 mm2 slot, with a ratio of 1.502. Each partition is 1511.04 x 930.72 um (1,406,355 um2), the spine is 157.08 um high and the channels between partitions are 24.96 um wide. The figures are those of ``make check-floorplan`` on the placed layouts of both levels.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Port
     - Arithmetic
     - Budget
   * - event port, west
     - 8.0 - 5.2 - 0.24 = 2.56 ns
     - pin to S0 flop, and evt_ready flop to pin
   * - readout port, east
     - 10.0 - 4.5 - 0.30 = 5.2 ns
     - each way

The 5.2 ns at the event port is the 65% of the cycle that the sorter's merge tree takes. The budgets count from the mean clock arrival at the top's registers, as the limits define them. The chip balances its clock to that mean, so the block publishes its insertion delay in the integration notes. The S0 flops and the evt_ready flop are placed at the west pins and kept within the skew bound of the sign-off clock check around the mean.

Transition limits
~~~~~~~~~~~~~~~~~

Every pin of both levels is held to a transition of at most 1.0 ns, and every pin of the clock trees to 0.22 ns, in both modes and at every corner. Both limits stand in the constraints (``set_max_transition``), so the flow repairs to them and sign-off's electrical check holds each level to them. Without them only the Liberty's default of 2.507 ns, the end of its tables, applied, and release 1.1 had 639 pins of the partition and 379 of the top over 1.0 ns at the slow corner. Release 1.2 has none over 1.0 ns at any corner, and 226 pins of the partition and 177 of the top over 0.64 ns at slow (``make slew-report``).

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Limit
     - Arithmetic at the slow corner
     - Value
   * - data pins
     - sg13g2_nand2_1 into 23 fF falls in 0.466 ns after a 0.64 ns input edge and in 0.560 ns after a 1.0 ns one; the setup time of sg13g2_dfrbp_1 grows from 0.44 to 0.54 ns over the same step
     - 1.0 ns
   * - clock-tree pins
     - slow clock edges are about 1.53 times the typical ones (sg13g2_buf_4 into 50 fF: 0.1025 against 0.0671 ns), so 0.22 x 0.67 = 0.147 ns keeps a register clock pin inside sign-off's 150 ps at typical
     - 0.22 ns
   * - clk_core at a partition's pin
     - the most that the top's tree may deliver, so that the partition's trunk behind the pin stays under 0.22 ns, which the flat check reads with the real edge; the top gives 0.073 ns
     - 0.15 ns

The kit's delay tables have points at 0.641 and 1.263 ns of input transition, and its setup and hold tables at 0.516 and 1.263 ns, so the data limit does not keep paths on table points. It bounds the part of delay, setup and hold that grows with the transition: from 0.64 to 1.0 ns a 1x gate gains about 0.09 ns of delay and a flop about 0.09 ns of setup, which a path with one slow pin covers from its margin, and beyond 1.0 ns both keep growing at that rate. A slow edge also keeps both transistors of the next stage on for longer, which costs short-circuit power, and widens the window in which a coupled neighbour can move it. A limit of 0.64 ns was tried on the partition (run record Transition limits and clock nets) and cost 0.48 ns of setup slack at the ECO stage, so the limit stays at 1.0 ns.

A limit of 0.3 ns on the clock trees at slow would pass a register clock pin that fails 150 ps at typical, hence 0.22 ns. ``make check-clock-slew`` reads every pin of the clock trees, buffers, gates, register and SRAM clock pins, at every corner and mode on both levels and on the flat design, and fails ``make signoff`` where one is over its limit, where a register or SRAM clock pin is over 150 ps at typical, or where the edge at a partition's clk_core pin is over 0.15 ns at slow.

The partition's constraints cannot state the 0.15 ns at clk_core. Sign-off holds every input, clock ports included, to a driving cell of the sg13g2_buf_4 that the specification gives the ports, and in the timer a driving cell hides an input transition, so clk_core keeps that driving cell, which gives 0.099 ns at the first buffer of the partition's tree at slow. The item stays open in ``signoff/pending``, and ``make check-clock-slew`` stands in for it: on the flat design it reads the top's real edge at each partition pin and every clock-tree pin of the partition behind it.

SRAM reads
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Read
     - Arithmetic
     - Margin
   * - counter bank
     - 8.0 - (6.50 x 1.05 + 0.24 + 0.22) = 8.0 - 7.28
     - 0.72 ns
   * - ring-pair table
     - 8.0 - (4.99 x 1.05 + 0.24 + 0.22) = 8.0 - 5.70
     - 2.30 ns
   * - carry queue, port B
     - 10.0 - (5.25 x 1.05 + 0.30 + 0.22) = 10.0 - 6.03
     - 3.97 ns

The bank read is 6.42 ns in the Liberty at the smallest clock slew and load, and about 6.50 ns at the clock slew and output load of a placed design. The factor 1.05 is the 5% late derate, 0.24 ns and 0.30 ns are the setup uncertainties, and 0.22 ns is the setup of the scan flop. The margin left to the bank's capture flop is about 0.7 ns for the wire from A_DOUT and the clock skew between the macro and the flop, which is why the capture flops sit at their pins with nothing in front. The 6.50 ns and 0.22 ns are estimates until the layout's timing replaces them.

Latency
~~~~~~~

S0 at edge 0 to S6 at edge 6 gives 6 - 0 = 6 cycles from acceptance to merge, against the limit of 7, which leaves 1 cycle for a second transport register.

Round trips
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 48 12 20

   * - Loop
     - Arithmetic
     - Estimate
     - RTL
   * - room
     - room register 1 + spine register 1 + evt_ready flop 1 + skid 2 + S0 to S5 6
     - 11 beats
     - 10 rows
   * - credit
     - partition output flop 1 + top FIFO write 1 + pop 1 + credit flop 1 + partition input register 1 + credit counter 1
     - 6 cycles
     - 5 cycles

A beat gives at most one row to a partition. In the RTL, four beats can still be taken while room is high, two wait in the skid and four are in S1 to S4, so ten rows can arrive after room falls. Room is therefore high while the partition holds at most seven rows, counting its head register, the 16 rows of ``INPUT_ROWS`` and its input register. A ``TOP_RECORD_DEPTH`` of 8 covers the credit round trip, so a partition can send one record per cycle.

In the RTL the arbiter pops a record in the cycle after its write, and the FIFO registers the credit at that same edge, so the pop and the credit flop take one cycle between them. A record on the partition's output in cycle n has its credit back in the counter in cycle n + 4, and that credit can carry the next record in cycle n + 5. ``make check-credit`` measures this loop and the record rate of a partition's dump. Partition 0's dump sends 1,254 records at 1.000 records per cycle with no cycle in which a record waits for a credit, so three credits are spare. The check fails when the loop exceeds the 8 credits or a record waits for one.

Bank load and dump time
~~~~~~~~~~~~~~~~~~~~~~~

Uniform traffic at two events per cycle brings 2 / 16 = 0.125 events per cycle to a bank. A bank drains one word in two cycles, or 0.5 words per cycle, so without any merge the drain runs at a quarter of its capacity. The buffer entries serve bursts to one bank and hot words, where merges do the work.

A dump reads 4 x 512 words per partition at one word every two cycles, or 4,096 clk_core cycles (32.8 us), and 131 us for all four partitions. The readout moves one record per clk_rdo cycle, so the 16,384 residual records of a frame take 16,384 x 10 ns = 163.84 us, about 164 us, on the stream. The readout, not the banks, sets the dump time. evt_ready rises again once the trailer has been written into the carry queue. Up to 256 records can still wait in the queue then, so the event port is held for at least (16,384 + 9 - 256) x 10 ns = 161.4 us, counting the header and the eight trailer records.

Reset handshake
~~~~~~~~~~~~~~~

For a core reset, S_C is registered at the next clk_core edge (8 ns), crosses in at most three clk_rdo edges (30 ns, two stages and the edge that acts), S_R is registered at the next clk_rdo edge (10 ns), and its synchronizer in clk_core takes at most three clk_core edges (24 ns), so the write pointer is cleared at most 8 + 30 + 10 + 24 = 72 ns, or 9 clk_core cycles, after the reset reaches R_C. The read pointer is cleared earlier, once S_R is high and S_C is seen. For a readout reset the order is mirrored, 10 + 24 + 8 + 30 = 72 ns, or 7.2 clk_rdo cycles. Both fit inside the minimum of 16 cycles, and each side stays stopped at least two cycles of its own clock after its own reset ends, which the clear precedes. After a core reset the bank clear takes 512 writes per bank, at most 1,024 cycles on the read-modify-write schedule, inside the bound of Interface, section Resets.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 2% static drop per rail. The drops of the two levels add, so the limit is shared out as 1.0% in the partition, counted from its TopMetal1 pins, and 1.0% in the top, counted from the chip's TopMetal2 feed points.

Trailer counts
~~~~~~~~~~~~~~

At two events per 8 ns the block takes 2.5 x 10^8 events per second. A 32-bit count would wrap after 2^32 / (2.5 x 10^8) = 17.2 s, within one long frame. The trailer counts are 48 bits wide and wrap only after 2^48 / (2.5 x 10^8) = 1.13 x 10^6 s, about 13 days.

Parameters
----------

The sizing parameters are package parameters in ``shg_pkg`` and are never overridden at an instance.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - Parameter
     - Value
     - Accepted
     - Rule
   * - ``BUFFER_ENTRIES``
     - 12
     - 4 to 14
     - set after the first synthesis to bring the partition nearest 27,500 cells
   * - ``INPUT_ROWS``
     - 16
     - above the room round trip
     - rows of two increments in the partition input FIFO
   * - ``TOP_RECORD_DEPTH``
     - 8
     - at least the credit round trip
     - records in each top record FIFO, and the credits of each partition

The throughput goal is 2.0 events per cycle over uniformly spread bins at 12 entries, and 1.5 events per cycle at 4.

Verification
------------

The top-level testbench is written from the specification, not from the RTL, by an engineer other than the author of the RTL. Two Murphi models, run by ``make model``, check ownership, data, order and deadlock. The model of the bank pipeline follows the drain schedule above cycle by cycle, with the buffer, the closed entries and the carry registers. The model of the frame ordering follows the marker, drain, header, dump and trailer sequence through the record path and the carry queue.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - workload
     - the standard table, then 5,000 cycles of uniform bins of this chip's quarter, which print the figure events_per_cycle and give the activity for power; every word kind (hand-worked mapping cases, foreign, rejected and unknown words, each event in both detector orders, the angle wrap, parallel pairs); table and quarter writes in each lane, in the same beat as events and back to back, with every keep pattern; a marker in lane 1 in traffic and one full dump
   * - resets
     - both resets from power-up for a random time under random inputs; both together, then each alone, in mid-traffic and during a dump, with the access in the first cycle after release; a marker in lane 0 with an event behind it and an empty frame; a frame of hot bins, one counter at two events per cycle and full buffers, with rdo_ready toggling, held low until evt_ready stops (310 carries, eight successive words of one bank wrapping) and random; clk_rdo at 9.994 ns so that dumps drift through every phase
   * - reset_sweep
     - readout, core and both resets at each cycle of a carry's transfer between the clocks
   * - carry_handover
     - in three banks of every partition, the frame's last carry pushed at the edge where the bank's only held carry leaves, after a partner bank that wraps at the same read is granted first; the bank carries no more in that frame, so a carry left in the wrong register is missing from the frame's readout

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutants that the runs above leave alive change nothing that the ports show, or only an order or a timing that the Interface chapter leaves free. Each is argued from the RTL below and has no test of its own, and no simulation compares them with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Level and mutant
     - Change
     - Why the ports cannot show it
   * - top 16
     - lane 1 index of the second transport register not reset
     - it loads at the same edge as its valid bit, and every use of lane 1 in the bank buffer is gated by that valid bit
   * - top 18
     - reset term of a trailer count's clock gate inverted
     - out of reset the gate only opens more often, and every register behind it then loads its own value; in reset the segments are cleared by their asynchronous reset
   * - top 22
     - clear value of the queue's read pointer with bit 5 set
     - the pointer feeds only the write side's full flag, which is held low while the core side is stopped, and the readout side corrects the value within about six core cycles, in which at most seven writes cannot reach a full queue
   * - top 25
     - events in the transport stage left out of the pipeline's busy term
     - the drain request may leave one cycle early, but those increments reach the partition's input register at the edge of the request, which the drain answer covers, and the partition answers on the same cycle either way, with evt_ready low throughout
   * - top 94 and 95
     - capture clock gate of a bank opened on write cycles too
     - the extra capture comes at the edge after the normal one, and the SRAM's read data changes only on a read, so it loads the same word
   * - partition 20
     - saturation compare of one counter of entry 10 in bank 2 inverted
     - the counter then counts as full except at 15, so its events wait for a fresh entry and the entry drains first; counts, residuals and the set of carries are unchanged, and only evt_ready timing and the grouping of carries into read-modify-writes differ
   * - partition 100
     - a dump record no longer blocks the carry room term
     - a dump follows the drain answer, which needs every bank idle with no carry held, and no increment arrives from the marker until the trailer is written, so no carry is held while a dump record is valid
   * - partition 102
     - round-robin bank pointer of the records not reset
     - after a core reset only the order of the first grant can differ, and only when two banks hold carries then; the order among banks is free
