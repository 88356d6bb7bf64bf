Interface
=========

Martigues-SHG counts coincidence events into sinogram bins. Events enter on the west edge in clk_core, and carries and residual counts leave on the east edge in clk_rdo. This chapter gives what is seen at the ports and in the configuration registers of both levels, fully enough to build a model of the block and to verify against it. Where two requests can meet on one address or resource, the outcome is given, or the order is stated to be free.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 10 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk_core
     - in
     - 1
     -
     - west
     - core clock, 125 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - evt_valid
     - in
     - 1
     - clk_core
     - west
     - beat valid
   * - evt_ready
     - out
     - 1
     - clk_core
     - west
     - the beat is taken at a rising edge where evt_valid and evt_ready are both high
   * - evt_keep
     - in
     - 2
     - clk_core
     - west
     - lane present, bit 0 for lane 0
   * - evt_data
     - in
     - 64
     - clk_core
     - west
     - lane 0 in bits 31:0, lane 1 in bits 63:32
   * - clk_rdo
     - in
     - 1
     -
     - east
     - readout clock, 100 MHz, asynchronous to clk_core
   * - rst_rdo_n
     - in
     - 1
     - async
     - east
     - readout reset, active low
   * - rdo_valid
     - out
     - 1
     - clk_rdo
     - east
     - beat valid
   * - rdo_ready
     - in
     - 1
     - clk_rdo
     - east
     - the board takes the beat at a rising edge where rdo_valid and rdo_ready are both high
   * - rdo_data
     - out
     - 64
     - clk_rdo
     - east
     - two 32-bit records, the first in bits 31:0
   * - scan_en
     - in
     - 1
     -
     - west
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - west
     - scan mode: holds both resets inactive and opens every clock gate
   * - scan_in
     - in
     - 28
     -
     - west
     - scan chain inputs
   * - scan_out
     - out
     - 28
     -
     - west
     - scan chain outputs

The scan chains are numbered as follows. Chains 0 to 23 belong to the partitions, six each (partition p owns chains 6p to 6p+5). Chains 24 to 26 hold the top's clk_core registers and chain 27 its clk_rdo registers. In the RTL every scan_out bit is driven low, and the chains are stitched in the layout flow. In the functional mode scan_en and test_mode are low.

Both streams follow the usual valid and ready rules. A source never lowers valid or changes data while valid is high and ready is low, and readiness may change in any cycle. evt_ready is driven from a flop. rdo_valid and rdo_data are driven from flops, and rdo_ready is used only by the output buffer of the readout side, so the board may change it in any cycle.

Event stream
------------

A beat holds up to two lane words. Lane 0 is older than lane 1. A lane whose evt_keep bit is low is ignored, so keep values 01, 10 and 11 all carry words, and a beat with keep 00 is taken and has no effect.

Bits 31:30 of a lane word give its kind.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits 31:30
     - Kind
     - Use
   * - 00
     - event
     - one coincidence, mapped to a bin and counted
   * - 01
     - configuration write
     - loads one ring-pair table entry or the control register
   * - 10
     - frame marker
     - ends the frame: drain, dump and clear
   * - 11
     - unknown
     - counted in the trailer's unknown count and dropped

Event word:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - crystal_a
     - crystal of detector A, 0 to 191
   * - 11:8
     - ring_a
     - ring of detector A, 0 to 15
   * - 19:12
     - crystal_b
     - crystal of detector B, 0 to 191
   * - 23:20
     - ring_b
     - ring of detector B, 0 to 15
   * - 29:24
     - reserved
     - ignored

The sorter may give the two detectors in either order. The mapping puts them in a geometric order before the table lookup, so both orders of one line of response give the same bin.

Configuration word:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 29:28
     - target
     - 00 ring-pair table entry, 01 control register, 10 and 11 unknown
   * - 27:24
     - register
     - control register index (target 01); only index 0 exists
   * - 23:16
     - address
     - table address (target 00): tail ring in bits 23:20, head ring in bits 19:16
   * - 7
     - valid
     - table entry valid (target 00)
   * - 6:0
     - plane
     - table entry plane (target 00), 0 to 84
   * - 1:0
     - quarter
     - quarter index q (target 01, register 0)

A configuration word with target 10 or 11, or with target 01 and a register index other than 0, changes nothing and is counted as unknown. Other bits of a configuration word are ignored.

Frame marker word: bits 15:0 hold the frame number, which is copied into the header. Bits 29:16 are ignored.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 48

   * - Register
     - Width
     - Reset
     - Function
   * - quarter (q)
     - 2
     - 0
     - the chip owns angles 12q to 12q+11
   * - ring-pair table, 256 entries
     - valid, plane (7)
     - valid clear
     - plane of a ring pair after span-3 compression

There is no read-back. Both lanes hold a copy of the table, and a table write loads both copies at the same edge. After a core reset every entry's valid bit is clear, and an event whose entry is invalid, or holds a plane above 84, is rejected.

The table is loaded by the board's software. For this scanner of 16 rings with span 3 and a largest ring difference of 4, it holds the following, where t is the tail ring, h the head ring, d = h - t and s = t + h. Every other entry is invalid.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Segment
     - d
     - plane
   * - 0
     - -1 to 1
     - s (0 to 30)
   * - +1
     - 2 to 4
     - 31 + s - 2 (31 to 57)
   * - -1
     - -4 to -2
     - 58 + s - 2 (58 to 84)

Mapping
-------

For an event with crystals a and b and rings ra and rb, the following is computed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Definition
   * - sum
     - s = a + b (0 to 382)
   * - view
     - k = s when s < 192, else s - 192 (0 to 191)
   * - angle
     - k / 4, rounded down (0 to 47)
   * - distance
     - d = abs(a - b)
   * - offset
     - 96 - d when s < 192, else d - 96
   * - radial
     - offset + 32, which must lie in 0 to 63
   * - swap
     - a > b when s < 192, else a < b
   * - tail, head rings
     - (rb, ra) when swap is true, else (ra, rb)
   * - table address
     - tail ring in bits 7:4, head ring in bits 3:0
   * - plane
     - the entry at the table address

The event is rejected when a or b is above 191, when the radial bin lies outside 0 to 63, or when the entry is invalid or its plane is above 84. Otherwise it is foreign when its angle lies outside 12q to 12q+11. An event that is neither rejected nor foreign is counted in its bin, and its local position is:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Value
   * - local angle
     - la = angle - 12q (0 to 11)
   * - partition
     - la / 3, rounded down
   * - bank
     - radial bits 1:0
   * - counter
     - radial bits 4:2 (counter within the word)
   * - word
     - ((plane * 3) + (la mod 3)) * 2 + radial bit 5, at most 509

Every bin has exactly one counter, and words 510 and 511 of every bank are never counted.

Readout stream
--------------

Each beat holds two 32-bit records, the first in bits 31:0. A tagged record holds its kind in bits 31:29. A residual record holds four 8-bit counters and has no tag, so residuals are known only by their position.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits 31:29
     - Record
     - Fields
   * - 000
     - null
     - all 32 bits zero, only beside a tagged record in one beat
   * - 001
     - carry
     - partition in 28:27, bank in 26:25, word in 24:16, zero in 15:8, overflow mask in 7:0
   * - 010
     - header
     - zero in 28:18, quarter q in 17:16, frame number in 15:0
   * - 011
     - trailer
     - count index in 28:27, half in 26 (0 for bits 23:0 of the count, 1 for bits 47:24), zero in 25:24, count bits in 23:0
   * - 100 to 111
     - none
     - never sent
   * - any
     - residual
     - counter 4i in bits 7:0 up to counter 4i+3 in bits 31:24, for i of 0 or 1

A carry's mask bit c is set when counter c of that word passed 255 and wrapped. The board adds 256 to the bin of each set bit.

A beat is one of: two tagged records, a tagged record and a null (in either half), or the two residual records of one word (counters 0 to 3 in bits 31:0). A tagged record and a residual never share a beat. A tagged record leaves beside a null when the readout side holds it alone and sees the carry queue empty, as soon as the output buffer has room.

A frame on the stream is its carries, the header, 8,192 residual beats and eight trailer records. The residual beats follow the header's beat. They run over partitions 0 to 3, within each over banks 0 to 3, within each over words 0 to 511, so the bin of each counter follows from its position. The trailer records follow the last residual beat, in the order of count index 0 to 3, each low half first.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Count index
     - Events counted since the previous marker (or since the core reset)
   * - 0
     - counted in a bin of this chip
   * - 1
     - rejected
   * - 2
     - foreign
   * - 3
     - unknown words: kind 11, and configuration words with target 10 or 11, or with target 01 and a register index other than 0

The counts are 48 bits wide and start again from zero after each trailer. A carry of the frame's events never leaves after that frame's header. The count of a bin in a frame is its residual plus 256 times the number of set mask bits for that bin in the carries that left since the previous frame's trailer, except in the first frame after a readout reset (section Resets).

Order of lane words
-------------------

Lane words take effect in their order on the stream: lane 0 before lane 1 of one beat, and a beat before the next.

- Configuration write and lookup. A table write is seen by every later event and by no earlier one, in both lanes. A quarter write is seen by every later event and by no earlier one. The board writes the quarter only between a marker and the first event of the next frame. The header gives the quarter in force at the frame's marker.
- Marker and event in one beat. An event in lane 1 behind a marker in lane 0 belongs to the next frame, and an event in lane 0 ahead of a marker in lane 1 belongs to the current frame.
- Two markers close together. Each marker ends a frame, so a frame may be empty, in which case its residuals are all zero.
- Configuration words and markers hold the stream. After such a word is taken, at most one more beat is taken before evt_ready falls. From a marker, evt_ready stays low until the frame's last trailer record has been written into the carry queue. While rdo_ready stays high, the readout gives one record per clk_rdo cycle, so a frame's 8,192 residual beats follow its header within 16,448 clk_rdo cycles. A dump moves 16,393 records (header, residuals and trailer) at that rate, and at most 256 of them can still wait in the queue when the trailer is written, so a frame holds evt_ready low for at least 16,137 clk_rdo cycles, about 161 us.

Throughput
----------

Over bins spread uniformly over this chip's quarter, with no markers or configuration words, the block takes two events in every cycle in the steady state with BUFFER_ENTRIES of 12, and at least 1.5 events per cycle with 4.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - both lanes on one word
     - both are counted, in one buffer entry
   * - both lanes on one counter
     - the counter gains two
   * - an event on the word of an entry being drained
     - it is counted in a new entry, which is written after the first one's write
   * - a drain of a word whose write is pending
     - not started until that write is done, so no count is read stale
   * - pending count of an entry at 15
     - the event waits at the head of the partition's input until the entry has been drained
   * - a buffer with no free entry
     - the event waits at the head of the partition's input
   * - configuration write and lookup in one beat
     - the write takes effect between the two lane words, as in Order of lane words
   * - carries from several banks in one cycle
     - each is held in its bank and all are sent; the order among banks is free
   * - carries of several partitions
     - all are sent in any order, all ahead of the frame's header
   * - a full carry queue
     - the record path waits, and with it the banks, the partition inputs and evt_ready; no record is lost
   * - board holds rdo_ready low
     - the same as a full carry queue once it fills

Resets
------

The two clocks run during every reset. Each reset is asserted asynchronously and released by a two-flop synchronizer in its own domain. The minimum lengths below are long enough for the synchronizers and for the handshake that clears the carry queue. The figures of the Interface chapter hold with clk_core at 8.0 ns and clk_rdo at 10.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum low time
     - Effect
   * - rst_core_n
     - 16 clk_core cycles
     - every clk_core register is cleared at once, including the quarter and the frame counts, except the carry queue's write pointer, which the stop and clear handshake below clears within the minimum low time; the carry queue is emptied and its records are lost; after release the block clears both table copies and all 16 banks, and evt_ready stays low until that is done (at most 2,000 clk_core cycles)
   * - rst_rdo_n
     - 16 clk_rdo cycles
     - every clk_rdo register is cleared and the carry queue is emptied, and its records are lost; the clk_core side keeps its counts and tables
   * - both
     - both of the above
     - as a core reset

While rst_core_n is low, evt_ready is low. While rst_rdo_n is low, rdo_valid is low. After rst_core_n falls, rdo_valid falls within four clk_rdo cycles, and no beat is given until both sides are out of reset. Beats given before that are whole beats of records written before the reset. After either reset the board drops the frame whose records it was receiving, and the stream starts again with a tagged record.

The carry queue is the only logic that both clocks use. A reset of one side must not move a pointer that the other side is still sampling, and must not clear the running side's registers asynchronously, so the queue is cleared by a stop and clear handshake:

- Each side is stopped while its own reset is active, or while it sees the other side's reset through a two-flop synchronizer. A stopped side neither writes nor reads the queue, and holds its queue registers cleared, synchronously in its own clock (its copy of the other side's pointer, the full flag on the core side, the packer and the output buffer on the readout side).
- A side's own pointer is never reset asynchronously. It is cleared in its own clock while that side is stopped and sees, through a second synchronizer, that the other side is stopped too. Each side's stopped state is registered in its own clock before it crosses, and the synchronizer that receives it has no reset, so it keeps sampling while its own side is in reset.
- The synchronizer of the other side's reset is set by its own side's reset, so a side takes the other to be in reset until it has seen otherwise.
- Both resets must be asserted together at power-up.

Each side is therefore stopped before the other side's pointer moves, and no torn Gray value can be sampled.

A readout reset alone stops the core side's writes into the carry queue while it lasts. Records in the queue and up to seven records on the readout side are lost, 263 at most, and later records wait in the record path, so a long readout reset can fill it and lower evt_ready. If the core side sees the readout reset after it has written a frame's header into the queue and before it has written that frame's last trailer record, it still reads and clears every bank but discards that frame's remaining records up to and including the trailer, and clears the counts as after a trailer. The board then sees the next frame's carries and header, and the counts of the cut frame are lost. Only a frame whose marker was taken before the readout reset fell can be cut. Whether it is cut is free, and the frame numbers in the headers show which frames arrived. The first frame whose header arrives after a readout reset can lack carries written before the reset, so the board discards it.

The first evt_valid beat after a core reset is taken at the first edge where evt_ready is high. The first beat after a readout reset is a complete beat.

Partition ports
---------------

Each partition instance u_partition0 to u_partition3 of shg_partition has these ports. All are in clk_core. Every output is driven from a flop and every input is registered at the partition's edge, except the clock, the reset and the scan controls.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - clk_core
     - in
     - 1
     - core clock
   * - rst_core_n
     - in
     - 1
     - reset, active low, already released in step with clk_core by the top, and held high by the top while test_mode is high
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - test_mode
     - in
     - 1
     - opens the clock gates
   * - scan_in
     - in
     - 6
     - scan chain inputs
   * - scan_out
     - out
     - 6
     - scan chain outputs, low in the RTL
   * - inc_valid
     - in
     - 2
     - lane increment valid, bit 0 for lane 0
   * - inc_lane0, inc_lane1
     - in
     - 14 each
     - word in 13:5, bank in 4:3, counter in 2:0
   * - room
     - out
     - 1
     - the input can take every row that may still arrive
   * - drain_req
     - in
     - 1
     - one-cycle request to empty buffers and records
   * - drain_ack
     - out
     - 1
     - one-cycle answer, once that is done after the request, for every increment presented before or with the request
   * - dump_req
     - in
     - 1
     - one-cycle request to dump and clear all four banks
   * - dump_done
     - out
     - 1
     - one-cycle answer, once the dump's last record has been sent
   * - rec_valid
     - out
     - 1
     - record valid; one record a cycle at most
   * - rec_data
     - out
     - 32
     - carry record (partition field zero) or residual record
   * - rec_credit
     - in
     - 1
     - one-cycle return of one record slot of the top
   * - init_done
     - out
     - 1
     - all four banks cleared after reset

A partition sends a record only while it holds a credit. It starts with TOP_RECORD_DEPTH credits after reset, spends one for each record and regains one for each rec_credit pulse. The top sets the partition field of each carry. During a dump the partition sends only residual records, bank 0 to 3 and word 0 to 511, counters 0 to 3 then 4 to 7 of each word, and writes zero into each word that it has read. A dump read starts only when the partition's record FIFO has free slots for its two records and for the two records of every earlier dump read that are not yet in the FIFO, so a blocked record path stops the dump and no residual is lost.

Package parameters
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Parameter
     - Value
     - Use
   * - BUFFER_ENTRIES
     - 12
     - coalescing buffer entries per bank, 4 to 14
   * - INPUT_ROWS
     - 16
     - rows of two increments in a partition's input FIFO
   * - TOP_RECORD_DEPTH
     - 8
     - records in the top's FIFO for each partition, and each partition's credits
