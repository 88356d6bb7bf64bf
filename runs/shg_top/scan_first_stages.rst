Synchronizer first stages and the chains' ends
==============================================

The specification (section Modes and scan) lets no scan chain end on the first stage of a synchronizer, because that stage must drive only the second stage. The layout flow moves such a flop off a chain's end when it stitches the chains, and the floorplan check fails a chain that ends on one. This record gives the rule by which both find those flops, and the rebuild that followed when the rule was made one (runs 66 and 67).

Two rules before 08cae7e
------------------------

Up to e905b86 the flow and the check each had a rule of their own. The flow matched glob patterns from its settings: ``*.stage$*`` at the top and ``*sync*.stage*`` in the partition. The check used the regular expression ``(^|\.)stage(\$[^.]*)?$``. A glob takes ``$`` as a plain character, so the top's pattern matched a register only through the suffix that synthesis gives a flop's name (``u_sync.stage$_DFF_PP0_``), and no name without it, such as ``u_reset.u_core_reset.u_sync.stage``. The two rules could therefore disagree on a netlist named otherwise.

On the placed top of e905b86 both found the same 24 scan flops, since each carries the suffix:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Clock
     - First stages
   * - clk_core (12)
     - ``u_queue_write.g_sync[k].u_sync.stage`` for k of 0 to 8, ``u_reset.u_core_reset.u_sync.stage``, ``u_reset.u_core_running_sync.stage``, ``u_reset.u_core_stopped_sync.stage``
   * - clk_rdo (12)
     - ``u_queue_read.g_sync[k].u_sync.stage`` for k of 0 to 8, ``u_reset.u_rdo_reset.u_sync.stage``, ``u_reset.u_rdo_running_sync.stage``, ``u_reset.u_rdo_stopped_sync.stage``

So the flow did keep every one of them off the chains' ends, and no released layout ended a chain on one. The partition holds no synchronizer, and both rules found none there.

One rule from 08cae7e
---------------------

The flow and the check now call one procedure, ``is_synchronizer_first_stage`` in ``flow/lib/synchronizer.tcl``, which takes the check's regular expression, and the pattern settings are gone. It finds the same 24 flops on the placed top and none in the partition.

Rebuild (runs 66 and 67)
------------------------

The scan library is an input of every layout stage of both levels, so both were rebuilt from the floorplan through the ECO stage to GDS and their views. The chains came out unchanged: the chain reports, the placed DEF files and the final DEF and GDS files of both levels are byte for byte those built from e905b86 on the same machine. ``make check-floorplan`` reports for the top "24 synchronizer first stages, 0 at a chain's end" and for the partition "0 synchronizer first stages"; the top's start utilization stays open on its row. The placed top's DEF with chain 27's last flop renamed ``u_queue_read.probe.stage$_DFF_P_`` made the check fail with "chain 27 ends on the first stage", so the check still sees such a chain.

The release run of ``make signoff`` on a clean clone of 08cae7e (run record Release 1.2, section Release run at 08cae7e) rebuilt both levels and ran the whole sign-off at each: runs 66 and 67 of the run table, whose figures equal those of runs 63 and 64 and the record of ``runs/signoff.csv``. No ECO script or metal patch belonged to the earlier layout, so none was set aside.
