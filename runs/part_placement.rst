Partition placement at 709 ps
=============================

Every run below is a timing-driven global placement, repair of slew and
capacitance, legalization and one setup repair, at SS with ideal clocks, 5%
derates and 21 ps of setup uncertainty, scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - Flow / RTL commit
     - LANES
     - Cells placed
     - Utilization
     - WNS (ps)
     - TNS (ns)
   * - 4f60fcd
     - 8
     - 152,709
     - 64%
     - -326.3
     - -264.7
   * - 838be48
     - 4
     - 91,542
     - 64%
     - -64.5
     - -19.0
   * - 117d90e
     - 4
     - 83,825
     - 64%
     - -45.8
     - -5.87
   * - 0f5a8c0 (RTL)
     - 4
     - 84,795
     - 64%
     - +13.1
     - 0

The 8-lane run failed on the tone memory's macro inputs (about -330 ps before
repair) and on the partial products of the complex multipliers::

    u_tone_mem.g_bank[2].u_sram.u_macro/addr_in[7] (fakeram_256x128)  638.00  964.30 -326.30 (VIOLATED)
    g_lane[1].u_lane.u_cmul.ri_low[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  639.95  845.13 -205.18 (VIOLATED)

Diagnosis: the covariance's read request went through the bank select and the
address mux before each macro, 14 to 16 cells deep, on wires to six macros in
the north row. Because that end was far out of reach, the placement repair
stopped early and never worked on the multiplier paths.

Fixes, in order:

- The setup repair at placement was added to the flow (838be48).
- The multiplier's second operand is recoded into radix-4 digits and the
  partial products are registered in carry-save form (c7617d0). The lane keeps
  its 4-cycle latency. This also removed about 5,500 cells.
- The covariance's read requests are registered before the bank muxes, and each
  read is checked against the ingress write that the macro sees in the same
  cycle (0f5a8c0). No port-visible cycle changed: the return schedule of the
  bench is identical (first return beat 6,316, last 30,701).

Worst ends after the last run: u_whiten sh[4] at +13.1 ps and a lane product
at +14.4 ps. Not run yet: clock tree, global and detailed routing, so no
overflow or router DRC figure exists for the partition.
