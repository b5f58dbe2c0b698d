Top placement at 709 ps
=======================

The top is placed with the four partitions as blocks, timed by the placed
partition's slow view, at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst end
   * - flow 838be48
     - -451.9
     - -15,768
     - ``u_fabric_reset_sync.meta``
   * - flow 117d90e
     - -193.8
     - -7,347
     - ``scan_out[25]``
   * - CI run on f99ac11
     - -27.1
     - -72
     - ``u_backend.u_cfar.product3[29]``
   * - CI run on f1a4933 (partition floorplan of ad4434b)
     - -11.9
     - -22.6
     - ``u_fh_rx.ready``

First run. The crossing bound of 709 ps from ``rst_fabric_n`` to the core's
synchronizer included the port's 1.1 ns fabric input delay, so it could never
be met::

    u_fabric_reset_sync.meta$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  665.92 1117.82 -451.89 (VIOLATED)

Fix: a fabric flop samples the AHB reset and launches the crossing (a1100a2),
so the bound covers a flop-to-flop path.

Second run. The partitions' scan outputs were timed to the top's scan_out ports
against the 40% functional port budget, and the CFAR sums, the threshold
product and the combiner's four-way add missed by 51 to 125 ps::

    scan_out[25] (output)                 404.00  628.51 -224.51 (VIOLATED)

Fixes: scan ports leave functional timing with a written reason, because scan
data carries nothing while scan_en is held at 0 and the shift mode times them
at 10 ns (89cc400). The combiner adds in carry-save form, the threshold is
built one factor bit a cycle, the CFAR product gets two stages and the divider
takes two cycles a bit (6818c21 to 7828087). occasion_cycles grew from 31,155
to 31,236.

The run on f99ac11 had its worst ends in the CFAR product stage (-27.1 ps)
and at the fronthaul ready flop (-2.7 ps). The run on f1a4933 differs only in
the partition's abstract (new pin positions after the partition's floorplan
fixes) and gave -11.9 ps at the fronthaul ready flop and -8.1 ps in the CFAR
product stage; the miss is listed in signoff/pending. The
early sign-off of this layout passes its constraint checks (sdc 23/23,
constrained 12/12, exceptions 3/3), with no partition views, so paths into the
partitions were not judged there. No clock tree or routing was run at the top.
