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
about 587,000 cells at 8 lanes, 476,000 at 6 and 365,000 at 4. A partition at
8 lanes is also above the 110,000 cells that the sign-off command fits on this
machine in one level.

We set LANES to 4 (commit 4c8e51e). The throughput limit scales inversely with
the lane count, so the goal occasion_cycles x lanes <= 144,000 is unchanged.
The top bench measures occasion_cycles 31,155 (124,620 x lanes) and
occasion_interval_cycles 43,002 against 50,300.


Against the estimate
--------------------

The specification estimates 71,000 cells per partition and 30,000 at the top
at the planned 8 lanes, about 315,000 in all, and about 210,000 in all at 4
lanes. With the top at 30,000 in both, that is about 45,000 cells per
partition at 4 lanes, or about 6,500 cells a lane and 19,000 for the rest of
the partition. The first synthesis above gives 13,900 a lane and 28,100 for
the rest, so the design is over the estimate at every lane count, about 1.9
times at 8 lanes (587,000 against 315,000) and 1.7 times at 4 (365,000 against
210,000).

The design as signed off at 4 lanes (2eb9d2c run) has 396,217 cells in its
final netlists (4 x 89,190 + 39,457, as ``make bus-stages`` counts them), about
1.9 times the 4-lane estimate; the layouts of 0f8e71e had 402,573 after routing
and fill (4 x 90,637 + 40,025). Synthesis gives 75,704 cells per partition and
31,237 at the top, 334,053 in all (1.59 times); the sign-off command counts
333,117 of them once buffers and ties are set aside (4 x 75,472 + 31,229). The
rest is repair buffers and the clock trees.

The units below are counted by ``scripts/cell_units.py`` on the synthesized
netlists of the 2eb9d2c run (a clean clone of that commit; synthesis stamps
``done.f1c4805c9189981f`` and ``done.429ac6707784d7a0``). The earlier tables,
on the netlists of b277c15, gave 78,931 cells per partition and 31,493 at the
top. A register or SRAM counts for the unit of its
instance name, and a combinational cell for the unit of the nearest register
or SRAM that it feeds.

.. list-table:: Synthesized partition at 4 lanes (2eb9d2c run)
   :header-rows: 1

   * - Unit
     - Cells
     - Share
     - Registers
   * - Lanes (``g_lane[*].u_lane``)
     - 17,082
     - 22.6%
     - 2,144
   * - Twiddle generators (``g_lane[*].u_twiddle``)
     - 14,934
     - 19.7%
     - 1,600
   * - Whitening (``u_whiten``)
     - 29,305
     - 38.7%
     - 5,923
   * - Covariance (``u_cov``, ``u_cov_mem``)
     - 6,405
     - 8.5%
     - 1,711
   * - Ingress (``u_ingress``, ``u_tone_mem``, tone port registers)
     - 2,122
     - 2.8%
     - 379
   * - Transform (``u_xform``)
     - 1,034
     - 1.4%
     - 160
   * - Return (``u_collect``, return and status registers)
     - 4,643
     - 6.1%
     - 1,038
   * - Control (``u_seq``, occasion port registers)
     - 179
     - 0.2%
     - 54
   * - Partition
     - 75,704
     - 100%
     - 13,009

A lane with its twiddle generator takes about 8,000 cells, above the
estimate's 6,500 a lane before the whitening, covariance and return logic
that each lane also feeds are counted.

.. list-table:: Synthesized top (2eb9d2c run)
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - Back end (power, CFAR, pick, report)
     - 25,045
     - 80.2%
   * - Combiner and profile memory
     - 3,315
     - 10.6%
   * - Registers and clock crossings
     - 1,011
     - 3.2%
   * - Return stations
     - 604
     - 1.9%
   * - Fronthaul and tone router
     - 529
     - 1.7%
   * - Occasion control and stations
     - 484
     - 1.5%
   * - Tone stations
     - 249
     - 0.8%
   * - Top
     - 31,237
     - 100%

What this leaves open: the partition and the die are larger than the plan's
first outline (see the placement record), and the cell count is over the
estimate at every lane count, at 4 lanes by 1.59 times after synthesis and
1.9 times after routing (2eb9d2c run).
