First sign-off of the top
=========================

The top's flow now ends in a final stage (``make top-final``). It fills the rows with plain fill cells, joins every supply pin to its net and writes the final database, DEF and routed netlist under ``build/shg_top/final``. KLayout then merges the partition's GDS, the kit's cell GDS and the two spine SRAMs into ``shg_top.gds``, and a check of the merged GDS holds it to the DEF. The die is 3066.24 x 2052.54 um (6.29 mm2, 3:2). The copies stand R0 (NW) and MY (NE) at y = 1110.48 um and MX (SW) and R180 (SE) at y = 11.34 um, at x = 9.60 and 1545.60 um, so that the channel is 24.96 um and the spine 168.4 um.

The first whole run, ``signoff run signoff/shg_top.toml -j 8``, started at 11:44 once the partition's whole run had ended, and took 2 h 47 min. It ended as follows::

    FAIL  electrical   18 of 19 items passed, 71 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: rst_core_n, rst_rdo_n, scan_in[15], scan_in[26], scan_in[3]
    FAIL  crossings    1 of 2 items passed, 71 s
            fail unlisted/func: 26 crossings with no [[crossing]] entry
    ERROR lvs          12 of 13 items passed, 378 s
            error inside/shg_partition: nothing shows that this macro is clean
    ERROR drc          2 of 3 items passed, 10034 s
            error run: klayout exited with -9: no output
    FAIL  levels       0 of 1 items passed, 0 s
            fail shg_partition: no run of its own has judged this GDS
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for shg_top
    SIGNOFF FAIL shg_top (not signed off): 25 passed; failed: crossings, drc, lvs, electrical, levels, record

Every other check passed, among them slack (setup +0.494 ns at the slow corner, hold +0.121 ns at the fast one), clocks (skew 0.142 ns, port skew 0.071 ns), routing with no router violation, antenna, power (8.80 mW) and IR drop (0.069%).

Note that the files changed under the run. The partition's GDS was streamed again at 11:50 and the top was rebuilt at 13:16 from a new RTL. Every check but drc had ended by 12:03, and drc had copied the GDS at 11:49, but the run hashed its inputs only at its end, so the input table of its report names the later files. The figures above belong to the layout of 11:31, the partition's GDS of 11:30 and the RTL of 11:44.

Faults found before the run
---------------------------

A DEF written with the kit's technology LEF cannot be read by the sign-off command, which reads the platform's LEF. The kit names the TopVia1 rule ``viaTop1Array`` where the platform has ``viagen56``::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The floorplan now reads the platform's technology and cell LEFs, as the partition does, and the layout was rebuilt from the floorplan.

The router's own antenna repair refills the rows around its diodes with any spacer cell, and it placed ``sg13g2_decap_4`` and ``sg13g2_decap_8`` (``FILLER_ANT_1``, ``FILLER_ANT_3``). The kit's decap cells break its Metal1 rule M1.b, so the final stage removes them and closes the gaps with plain fill. It then stops on any decap cell that is left.

The merge script reports ``no Via1 outside the cells`` for the top, although the top has 46,587 Via1 cuts of its own. It counts vias outside every cell that a GDS library holds, and the partition's GDS holds via cells under the same names as the top's (``VIA_Via1_YY``). The top's GDS check therefore counts the vias again outside the LEF cells alone, and reads every other error of the merge from its log. The same check holds each macro of the DEF to its GDS instance: the four partitions stand at rotation 0, 180 with mirror, 0 with mirror and 180, as R0, MY, MX and R180 require, and a copy of the GDS with the NE copy turned to R180 fails it. It also compares the merged partition cell with the partition's own GDS and finds a label for each of the 198 ports.

Port buffers
------------

The electrical check wants a buffer or a pad between every switching port and the logic. Two resets reached their ``sg13g2_or2_1`` directly, two scan inputs reached a partition pin and its antenna diode, and one scan input reached a scan flop. The route stage now puts a buffer (``sg13g2_buf_2``) on each port whose net still meets anything but buffers, before the last electrical repair. An input gets it after the port, so that the port net keeps only the buffer. An output port keeps its net, and the driver and the logic that reads the signal inside move to a new net ahead of the buffer. The first rerun, on the layout rebuilt from the RTL change at 12:58, still showed ``rdo_valid``, which the east-edge buffer reads back, because only inputs were buffered then. With outputs included, 10 buffers are added (8 inputs, 2 outputs).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fix
   * - ports without a buffer
     - 5
     - 0
   * - electrical
     - 18 of 19 items
     - 19 of 19 items
   * - setup slack, slow corner (ns)
     - +0.494
     - +0.529
   * - hold slack, fast corner (ns)
     - +0.121
     - +0.110
   * - placed cells
     - 11,674
     - 11,715

The rerun was ``signoff run signoff/shg_top.toml --only electrical,slack --out build/signoff/top_electrical -j 8`` (15 s). Since the fix changes the netlist at the ports, routing, antenna, equiv, structure and lvs were run again on the same layout (``--out build/signoff/top_recheck``, 4 min). All but lvs passed, and lvs compared 22,515 instances, 10,820 nets and 198 ports of the top with no fault.

Open items
----------

The crossings check listed the two reset inputs into their synchronizers, the carry queue's Gray pointers into their two-flop synchronizers in both directions and the reset handshake flags between the domains. These are the schemes of the specification. The ``[[crossing]]`` entries have since been added to the sign-off configuration, and ``--only crossings --out build/signoff/top_crossings`` passes with 6 of 6 items on the current layout.

The partition has no whole run that passed DRC and LVS on its current GDS. The top therefore cannot take it as a black box, so lvs cannot judge its inside and levels fails. DRC reads it flat, down to the kit's 512x64 SRAMs in it. Of the deck parts that finished in the first run, the back-end part gave 21,544 markers (M2.b 5,160 and ``metal1_pin_Offgrid`` 16,384), and every one lies inside those 16 SRAMs. The front-end part, the wells and five of the six parts of the extra rules gave none. The sixth part, which holds the extra front-end rules (Activ, contact, gate, well, seal ring and pad rules), was stopped by the kernel's out-of-memory killer at 16.5 GB while three other parts ran beside it.

DRC was run again alone on the current layout (``--only drc --out build/signoff/top_drc -j 8``, 2 h 56 min). Every part of the deck finished this time, the front-end part of the extra rules at up to 17.5 GB. The result::

    FAIL  drc          3 of 5 items passed, 10586 s
            fail rule/M2.b: 5152 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
            fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid'

The command counts 5,152 M2.b markers where the deck's report holds 5,160, because a marker on a tile line can count twice. Every marker again lies inside the 16 kit SRAMs of the partitions, and no other rule fails, so the top's own drawing is clean. Both rules stand in ``signoff/pending`` until a whole partition run passes DRC and LVS on its current GDS, after which the top reads the partition as a black box.

.. list-table::
   :header-rows: 1

   * - DRC
     - First run
     - Rerun
   * - layout
     - 11:31
     - 14:33, port buffers
   * - deck parts finished
     - 8 of 9
     - 9 of 9
   * - M2.b markers in the deck's report
     - 5,160
     - 5,160
   * - metal1_pin_Offgrid markers
     - 16,384
     - 16,384
   * - markers outside the kit SRAMs
     - 0
     - 0

The record check needs a row in ``runs/signoff.csv``, which only a whole run with ``--record`` writes.

Not checked
-----------

The top has not had a whole run on its current layout and RTL. On the current layout only electrical, slack, routing, antenna, equiv, structure, lvs, crossings and drc were run. The bench, coverage, mutants, gate-level simulation, rtl, power, IR drop, clocks and the timing constraint checks above are from the RTL of 11:44 and the layout of 11:31. The partition's inside is judged by neither DRC as a black box nor LVS, and the levels check waits for a whole partition run on its current GDS. Density was not checked. The utilization miss (57% at the floorplan against the specification's 64%) is the project's own target and stays in ``signoff/pending``.
