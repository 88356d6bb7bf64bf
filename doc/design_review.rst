Design review
=============

The plan was reviewed before design work, and its later changes again, each time by engineers who had no part in it and had only the requirements and the plan. Each row gives a failing case that a review showed, its severity, the fix taken in this design or the reason for none, and the runs or checks that cover it, where the runs are those of the top-level testbench (workload, resets and reset_sweep).

.. list-table::
   :header-rows: 1
   :widths: 36 9 35 20

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. A beat holds a table write in one lane and an event in the other. That needs a write and a lookup of one single-port table copy at one edge, and the stall-free S1 leaves no free edge, so one lane maps with the old entry or the two copies disagree from then on.
     - serious
     - Accepted. A configuration word leaves S0 alone and the lane word behind it waits one cycle, so both copies are written at an edge with no lookup. A configuration word of target 01 waits longer at S0, as the specification gives in section Data flow and pipeline.
     - run workload
   * - R2. The FIFO head hits an entry in the cycle that the drain takes it, and the increment goes into an entry that has just left with the old counts. With two events per cycle on one counter, a quarter of the hot bin is lost.
     - serious
     - Accepted. The drain picks and closes its entry at the odd edge before the read. A closed entry takes no hits, and an increment on its word allocates a fresh entry.
     - model of the bank pipeline, run resets (hot frame) (one counter at two events per cycle, checked by carries and residual)
   * - R3. The east-edge output advanced on a registered copy of rdo_ready, and the partition record port had registered inputs. Both repeat a record when ready rises and lose one when it falls, and a lost carry is 256 counts.
     - serious
     - Accepted. The east-edge output is a two-entry buffer that moves on rdo_valid and rdo_ready from the pins. The partition record port uses credits against a record FIFO for each partition in the top.
     - run resets (readout held low and toggling), run resets (hot frame) (hot bins in several partitions at once)
   * - R4. Every 32-bit value is a legal residual record, so a null pad inside a dump shifts every later bin by four counters. Lone records are common, because the queue is written every 8 ns and read every 10 ns.
     - serious
     - Accepted. The two residuals of a word always leave together in one beat, and the packer waits for the second. A null pads a beat only beside a tagged record.
     - run resets (clk_rdo at 9.994 ns, so dumps drift through every phase)
   * - R5. With evt_ready loaded only from the run state, a marker taken at edge 0 lets beats in at edges 1 and 2. The lane word held behind the marker and those two beats exceed the two-beat skid.
     - serious
     - Accepted. The next state of evt_ready includes the S0 hold decode and the state of the skid, so it falls at the edge after a marker or configuration word. The room threshold counts the skid.
     - run workload and run resets (a marker in lane 0 and an event in lane 1 in continuous traffic, two markers close together)
   * - R6. A core reset alone drops the write pointer of the carry queue to zero in one step while the readout domain samples it, and the reset reaches that domain a cycle later through another synchronizer. The reader can see a torn pointer, send a stale carry again and raise rdo_valid while the writing side is in reset.
     - serious
     - Accepted. The fix first chosen reset the queue control of both sides asynchronously, which S3 showed to be unsafe. The queue is now cleared by the stop and clear handshake (Interface, section Resets, and Specification, section Resets), and no pointer moves asynchronously.
     - run resets and run reset_sweep (at random phases, checking that no record is repeated and that rdo_valid follows Interface, section Resets), sign-off crossings check
   * - R7. Counting the full insertion delay of the evt_ready flop (about 2.3 to 2.8 ns with a tree balanced to the partitions) against the 2.56 ns output budget leaves no margin.
     - serious
     - Not accepted as stated. The port budgets count from the mean clock arrival at the top's registers, and the chip balances its clock to that mean. The case still gave three rules. The S0 and evt_ready flops sit within the skew bound of the mean, the integration notes publish the insertion delay, and the partition insertion delay is a budget that the top's tree balances.
     - sign-off port budgets and clocks checks at the top, flat timing across both levels
   * - R8. One lane of the head row is counted while the other waits, and the retried row counts it again. Two misses with one free entry fail the same way.
     - minor
     - Accepted. Each lane of the head row is accepted on its own and marked done.
     - model of the bank pipeline, run resets (hot frame) (full buffers)
   * - R9. All banks read on even edges, so four carries can appear at one edge.
     - minor
     - Accepted. Each bank holds its carries in its registers until the record FIFO takes them.
     - run resets (hot frame)
   * - R10. An empty level seen across registered ports can predate the last event entering a buffer, so the drain can be taken as done too early.
     - minor
     - Accepted. The drain is a request with an acknowledgement given after it.
     - model of the frame ordering, run workload and run resets
   * - R11. Residuals carry no address, so a dump or trailer that overtakes records of the partition before it shifts bins.
     - minor
     - Accepted. The dump of partition p+1 and the trailer wait until all records of partition p have reached the queue.
     - model of the frame ordering, run workload and run resets, run resets (clk_rdo at 9.994 ns, so dumps drift through every phase)
   * - R12. The read port moves one record per clk_rdo cycle, so a dump holds evt_ready low for a long time that the plan did not state.
     - minor
     - Accepted. The Specification, section Sizes and margins, derives the dead time.
     - run workload and run resets
   * - R13. Table entries hold random planes after power-up until they are written.
     - minor
     - Accepted. Initialization clears every valid bit, and a plane above 84 is rejected.
     - run resets (random start state), run workload
   * - R14. A 32-bit trailer count wraps in about 17 s at two events per cycle.
     - minor
     - Accepted. The trailer counts are 48 bits wide.
     - run workload (counts of every trailer). The wrap is not reached in simulation.
   * - R15. The bank read leaves about 0.7 ns, not 1.0 ns, at a real clock slew and load with the setup of the scan flop.
     - minor
     - Accepted. The capture flops sit at their A_DOUT pins with nothing in front.
     - sign-off timing, setup at the slow corner
   * - R16. The 512x64 SRAM needs about 1.05 ns of hold on A_DIN and 0.87 ns on A_ADDR at the slow corner.
     - minor
     - Accepted. Each bank input gets a delay cell in its channel, and the halo on a pin edge is a few microns.
     - sign-off timing, hold at the slow and fast corners
   * - R17. Straps that are symmetric only as a set can still put VDD of the MY copy under the top's VSS.
     - minor
     - Accepted. VDD and VSS straps are each symmetric, the partition width less twice the first offset is a whole number of pitches, and widths and pitches are whole numbers of the 0.48 um track pitch.
     - sign-off power grid and LVS checks at the top
   * - R18. TopMetal1 and Metal1 do not reach the Metal4 supply pins of the tables and the queue, and the stock connection patterns miss VDD!, VDDARRAY! and VSS!.
     - minor
     - Accepted. Metal5 straps cross every SRAM, with global connections of their own.
     - sign-off power grid and LVS checks at the top
   * - R19. At 17 um2 a cell the first partition and spine sit near 54% and 51% utilization, against 62% and 64%.
     - minor
     - Accepted. The floorplan is sized from the first synthesis's cell area, and the outline is fixed at RTL freeze. The partition starts at 60.8%. The top starts at 58.5%, because the carry queue sets the spine's height, and that miss stays open.
     - floorplan check (utilization), run record Height of the spine
   * - R20. The hand-off Liberty views of both levels were characterized from one nominal SPEF at every corner, while sign-off times the slow corner with 1.12 and the fast one with 0.88 times the extracted capacitance.
     - minor
     - Accepted. Every timing view, the hand-off ones, the partition's views that the top reads and the top's own, is characterized from its corner's scaled SPEF in a session of its own, and the hand-off SDC names the register nearest the mean arrival of each corner.
     - make check-views
   * - R21. Flat timing read the flow's nominal extraction, and its worst hold was 24 ps below the partition's own.
     - minor
     - Accepted. The check reads each level's sign-off netlist and per-corner SPEF. The 24 ps came from the kit's newer Liberty, which the flow and the check read and whose pin capacitance ranges cost the worst path 19 ps, and from the nominal parasitics, which made another scan stitch the worst. The clock at the partition's pin accounted for none of it.
     - make check-flat-timing, run record Worst paths of the final layouts
   * - R22. The ECO stage read one nominal extraction for both corners, and its planted test cases were not committed.
     - minor
     - Accepted. The stage reads each corner's scaled SPEF, and make eco-planted-partition and make eco-planted-top rebuild the planted cases.
     - run record ECO stage on the routed layouts
   * - R23. Neither layout held a decap cell, on the claim that the kit's decaps break Metal1 rule M1.b.
     - minor
     - Accepted. The decap is clean alone and abutted. The marker comes from a decap placed after routing beside a router's via pad, so both levels now place decaps ahead of detailed routing and plain fill after it.
     - sign-off DRC at both levels
   * - R24. A clock-path limit of 0.3 ns at the slow corner would pass a register clock pin that fails sign-off's 150 ps at typical, since slow clock edges are about 1.53 times the typical ones (sg13g2_buf_4 into 50 fF: 0.1025 against 0.0671 ns).
     - major
     - Accepted. The clock-path limit is 0.22 ns at slow, set in the constraints, and the own check also holds register and SRAM clock pins to 150 ps at typical.
     - make check-clock-slew at every corner and mode, both levels and flat
   * - R25. The partition's constraints drive clk_core from an sg13g2_buf_4, while the top may deliver a slower edge there, and neither level reads the partition's trunk with the real one.
     - major
     - Accepted in part. The top delivers at most 0.15 ns at each partition pin, and the flat check reads the partition's clock-tree pins behind the top's real edge. The partition's constraints cannot state 0.15 ns, because sign-off holds every input to the buf_4 driving cell, which hides an input transition; the item stays open in signoff/pending.
     - make check-clock-slew on the flat design with the sign-off netlists and corner parasitics
   * - R26. The rows under the carry queue already hold clk_rdo's congested nets, and with the spacing rule the router had detoured a branch 4.8 mm there and hold failed.
     - major
     - Accepted. The readout output register's gates now stand at the middle of their flops, so the head gate's branch no longer runs under the queue and the spare gate's reaches half as far, and every trunk net carries the rule. Each step was judged at global route by overflow and fast-corner hold before it was kept.
     - global route of every run in the run record Transition limits and clock nets; clk_rdo insertion delay in sign-off and make clock-report
   * - R27. The top repaired transitions on placement estimates only, and a spine net repaired to 0.95 ns, such as the core reset's 1,300 um run to u_partition3/rst_core_n, reads about 1.06 ns at sign-off's slow corner.
     - major
     - Accepted. The top repairs after the tree and on the global routes with the partition's margins, and the ECO stage of both levels repairs every pin within a tenth of its limit on the extracted wires.
     - sign-off electrical check at both levels
   * - R28. The kit's delay tables step from 0.641 to 1.263 ns and its setup and hold tables from 0.516 to 1.263 ns, so a 1.0 ns limit does not keep paths on table points.
     - minor
     - Accepted. The specification justifies the limit as a bound on the part of delay, setup and hold that grows with the transition, and on the short-circuit power and noise window of slow edges, and records that 0.64 ns cost 0.48 ns of setup slack.
     - specification, section Transition limits
   * - S1. A second carry from one bank overwrites the first while the record path is blocked, because a read-modify-write started before the bank stopped can still wrap.
     - serious
     - Accepted. Each bank has two carry registers, and an entry is picked only when the free registers outnumber the earlier read-modify-writes that may still wrap.
     - model of the bank pipeline, run resets (hot frame), run resets (readout held low and toggling)
   * - S2. A readout reset during a dump leaves residuals that the board would decode as tagged records once the stream starts again.
     - serious
     - Accepted. The core side finishes the dump, clearing all banks, and discards the records of the frame through the trailer, so the stream starts again with a tagged record.
     - run resets (reset inside a dump)
   * - S3. Each reset asynchronously changes logic that is still running in the other clock domain, where a flop can go metastable or sample a torn pointer.
     - serious
     - Accepted. The stop and clear handshake (Interface, section Resets, and Specification, section Resets) makes each side clear its own pointer in its own clock once the other side has stopped reading it.
     - run resets and run reset_sweep (at the minimum length and in each cycle of a transfer between the clocks), sign-off crossings check
   * - S4. The ring pair was not put in geometric order with the crystal pair, so one line of response could fall in two planes depending on the order of its detectors.
     - serious
     - Accepted. The mapping swaps the ring pair together with the crystal pair (Interface, section Mapping).
     - run workload (each line of response in both detector orders)
   * - S5. In the stop and clear handshake as first written, the synchronizer of the other side's stopped state was held at 0 during its own side's reset, so a side alone in reset never saw the other side stopped in time and kept its old pointer, and the readout then sent stale records.
     - serious
     - Accepted. That synchronizer has no reset and samples during its own side's reset, and the stopped state is registered before it crosses. Both resets are asserted together at power-up.
     - run resets and run reset_sweep (from unequal pointers, checking that the first record after release is new)
   * - S6. A dump reads a word every two cycles, faster than the readout takes records, so once the carry queue and the credits run out the next dump read has nowhere to put its two residuals after the word has been cleared.
     - serious
     - Accepted. A dump read starts only when the record FIFO has free slots for its two records and for those of every earlier dump read still in flight (Interface, section Partition ports).
     - model of the bank pipeline, run workload and run resets (every frame's dump fills the carry queue), run resets (readout held low and toggling)
   * - S7. The carry rule counted earlier read-modify-writes whose overflow mask was not yet known, which misses a carry whose mask is known but is not yet in a register.
     - minor
     - Accepted. The rule counts the earlier read-modify-writes whose carry is not yet in a carry register.
     - model of the bank pipeline, run resets (readout held low and toggling)
   * - S8. The stopped state was an OR of the side's own reset and the other's synchronized reset, fed straight into a synchronizer, and the handshake times were understated.
     - minor
     - Accepted. The stopped state is registered in its own clock before it crosses, and the handshake takes at most 72 ns for either reset (Specification, section Sizes and margins).
     - sign-off crossings check, run reset_sweep
