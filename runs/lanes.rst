First synthesis and the lane count
==================================

The first synthesis of the partition was run at the planned 8 lanes with the slow
(SS) libraries, LVT, RVT and SLVT allowed, registers kept by name for the RTL
checks. A trial synthesis at 4 lanes from a copy of the size package followed.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Cells
     - Registers
     - Synthesis estimate at 709 ps
   * - partition, flow 4f60fcd
     - 8
     - 139,390
     - 20,084
     - missed by 41 ps
   * - partition, trial from 4f60fcd with LANES = 4
     - 4
     - 83,740
     - 13,327
     - missed by 29 ps

Excerpt of the 8-lane synthesis log::

    Note: [FLOW-040] 139390 cells, 20084 of them registers, area 30408.8; the clock of
    709 ps is missed by 41 ps, by an estimate of the layout

Each lane costs about 13,900 cells and the rest of the partition about 28,100.
The top's own logic synthesized to about 29,000 cells. The totals are then
about 587,000 cells at 8 lanes, 476,000 at 6 and 365,000 at 4, against the
estimate of 315,000. A partition at 8 lanes is also above the 110,000 cells
that the sign-off command fits on this machine in one level.

We set LANES to 4 (commit 4c8e51e). The partition at 4 lanes is still 18%
over the specification's 71,000-cell estimate, which we report and do not pad
or cut. The throughput limit scales inversely with the lane count, so the
goal occasion_cycles x lanes <= 144,000 is unchanged. The top bench measures
occasion_cycles 31,155 (124,620 x lanes) and occasion_interval_cycles 43,002
against 50,300.

What this leaves open: the partition and the die are larger than the plan's
first outline (see the placement record), and the cell count is over the
estimate at every lane count.
