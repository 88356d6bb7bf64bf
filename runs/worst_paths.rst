Worst paths of the final layouts
================================

The worst setup and hold paths were read from the sign-off reports of the partition's whole run 15, from the top's sign-off layout and timing groups of run 12 (the layout of the top's whole run 16), and from ``make check-flat-timing`` on the same layouts. Setup is at the slow corner and hold at the fast corner, in mode func. Positions are the lower-left corners of the cells, in um, in each level's own coordinates.

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 10 42

   * - Level
     - Check
     - Path
     - Slack (ns)
     - Where it runs and what limits it
   * - shg_partition
     - setup
     - ``drain_req`` port to ``drain_request`` (1115.5, 7.6)
     - +0.547
     - The port's 6.0 ns input delay (the specification's budget for the top's side) leaves 2 ns, and the register sits right at the south pin edge. A hold delay cell on the input (0.62 ns, sg13g2_dlygate4sd3_1), which the fast corner needs at the same port, takes most of what is left.
   * - shg_partition
     - hold
     - bank 3 ``read_counts[10]`` (270.2, 234.4) to bank 2 ``sum_data[23]`` (256.3, 253.3), scan input
     - +0.081
     - A scan stitch between neighbours in channel B with no wire between them. The launch is behind bank 3's read gate and the capture behind bank 2's sum gate, whose branch arrives 0.16 ns later, so the stitch has only the flop's clock-to-output to stand on.
   * - shg_top
     - setup
     - ``u_reset.u_core_reset.u_sync.q`` (622.1, 1013.0) to ``u_partition3/rst_core_n``
     - +0.483
     - The core reset leaves its synchronizer at the west end and crosses about 1,300 um of spine through 14 cells, 12 of them buffers (2.8 ns), to the SE partition's pin. The synchronizer sits on a deep leaf of the top's tree (2.97 ns), while the partition's clock pin taps the tree at 0.72 ns, because the partition's own tree is inside its timing model as a 1.91 ns setup time.
   * - shg_top
     - hold
     - ``u_arbiter.out_data[10]`` (1515.4, 963.9) to the queue's ``A_DIN[10]``
     - +0.106
     - The write data run from the arbiter in the centre of the spine to the queue's west half. The queue needs 0.35 ns of hold at the fast corner, and two buffers on the long wire (0.33 ns) supply it.
   * - flat
     - setup
     - ``evt_valid`` port to the clock gate ``u_evt_input.u_skid.u_spare_gate`` (35.5, 1013.0)
     - +0.491
     - The event port's 5.2 ns input delay and the clock gate's enable setup. The same path reads +0.502 ns at the top alone.
   * - flat
     - hold
     - ``u_partition0`` bank 2 ``read_counts[29]`` to bank 3 ``capture_data[56]``, scan input
     - +0.057
     - Another scan stitch in channel B, from behind bank 2's read gate to behind bank 3's capture gate, whose branch arrives 0.22 ns later. The partition's own sign-off does not list this endpoint among its worst. The flat run reads the partition's parasitics as the flow extracted them, at nominal RC, where sign-off extracts its own at minimum RC, and the 24 ps difference to the partition's worst hold is traced below.

.. image:: ../doc/pictures/shg_partition.png
   :width: 45%

.. image:: ../doc/pictures/shg_top_spine_west.png
   :width: 45%

.. image:: ../doc/pictures/shg_top_spine_east.png
   :width: 45%

In the partition's picture, channel B is the gap between the two lower banks on the west side, and the ``drain_req`` pin is on the south edge with the other ports. The top's worst setup path runs along the spine from the west picture's rows east to the SE partition's pins, which lie between x = 1703.6 and 2111.6 um on the spine's south edge. Its worst hold path ends on the queue's pin row in the east picture.

No path is limited by the SRAMs' read times. Every worst path has at least 57 ps, against the 50 ps of hold uncertainty that is already inside the slack. The scan stitches between gated branches are the hold paths that the ECO stage would take first if a layout change ate into them.

The flat hold gap, traced
-------------------------

The flat check now reads each level's sign-off netlist and per-corner SPEF (the partition's into each copy). On the release 1.0 outputs it gives hold +0.062 ns at the fast corner and setup +0.456 ns at the slow one. Two paths of the partition were timed alone and flat, with sign-off's libraries and with the kit's, which the flow and the flat check read: P1, the partition's own worst (``read_counts[10]`` to ``sum_data[23]``), and P2, the old flat worst (``read_counts[29]`` to ``capture_data[56]``).

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Libraries
     - Parasitics
     - P1 (ns)
     - P2 (ns)
     - Worst (ns)
   * - sign-off's, partition alone
     - sign-off fast
     - +0.0809
     - +0.1273
     - +0.0809
   * - sign-off's, flat
     - sign-off fast
     - +0.0809
     - +0.1273
     - +0.0809
   * - the kit's, flat (the check now)
     - sign-off fast
     - +0.0620
     - +0.0931
     - +0.0620
   * - sign-off's, flat
     - nominal
     - +0.0822
     - +0.0865
     - +0.0799
   * - the kit's, flat (the check before)
     - nominal
     - +0.0657
     - +0.0566
     - +0.0566

The clock at the partition's pin accounts for none of the gap: flat and alone agree to 0.1 ps, since the reconvergence credit returns the top's extra early and late spread. Sign-off reads the platform's copy of the cell Liberty, which gives a single pin capacitance where the kit's newer copy gives rise ranges (sg13g2_buf_16 A from 0.0168 to 0.0201 pF against 0.0186 pF). With the kit's copy P1's launch branch is 16 ps faster and its capture branch 16 ps slower, which with the rest of the path costs P1 19 ps and P2 34 ps. The nominal parasitics cost P2 another 36.5 ps, because bank 3's capture gate then drives 61.7 fF instead of 55.8 fF and its slew grows from 150 to 164 ps, which made P2 the worst path of the old check. The check keeps the kit's copy, the stricter of the two.

