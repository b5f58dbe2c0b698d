Layout targets
==============

``make layout-targets`` reads the layout database of each level in the layout
tool and measures the SLVT share, the partition's utilization and aspect ratio,
and the channel widths at the top. It was run on the partition's final
database and the routed top (``build/fpd_top/route/fpd_top.odb``) at commit
d68dae6. ``TOP_DB`` takes the latest stage present, so the top's final
database will be checked by the same command.

We count a cell as SLVT when its master ends in ``_SL``. The share is taken
over logic cells, clock buffers and tie cells included. Fill, decap and tap
cells are counted apart, and the SRAMs and partitions are left out. The
utilization is the area of logic cells, tap cells and SRAMs over the core
area. It is a target of 63% and passes within 4 points.

.. list-table:: Figures
   :header-rows: 1

   * - Level
     - Figure
     - Value
     - Target
     - Result
   * - ``fpd_part``
     - SLVT share (12,225 of 90,637 logic cells, 26,875 of 255,862 physical)
     - 13.5%
     - 32% at most
     - PASS
   * - ``fpd_part``
     - utilization (24,508 of 37,260 um2)
     - 65.8%
     - 63%, 59 to 67
     - PASS
   * - ``fpd_part``
     - aspect ratio (254.448 x 149.85 um)
     - 1.698
     - 1.5 to 2.0
     - PASS
   * - ``fpd_top``
     - SLVT share (2,016 of 42,176 logic cells, none of 15,565 physical)
     - 4.8%
     - 32% at most
     - PASS
   * - all
     - SLVT share, top and four partitions
     - 12.6%
     - 32% at most
     - PASS
   * - ``fpd_top``
     - channels A, C and B between the partitions
     - 11.88 um each
     - 12 um at most
     - PASS
   * - ``fpd_top``
     - strip from the partitions to the notch (x 259.200 to 271.448)
     - 12.248 um
     - 12 um at most
     - FAIL

The placed top of commit dadfb82 gave 4.6% (1,437 of 31,365) and the same
channel and strip widths.

The strip is 0.248 um too wide. The partitions stand at x = 4.752, the 5 um
margin snapped down to the 0.432 um grid, while the notch is placed from the
unsnapped margin (5 + 254.448 + 12 = 271.448). The margins to the die edge are
4.752 um west, 5.130 um south and 5.230 um north.

To see the channel figures fail, the script wrote a copy of the placed top of
commit dadfb82 with
``u_part1`` moved 3 um north (``$(PNR)`` is the layout tool that tools/ names)::

  LAYOUT_LEVEL=fpd_top LAYOUT_MOVE="u_part1 0 3" LAYOUT_MOVE_OUT=MOVED.odb \
    $(PNR) -no_splash -exit scripts/layout_targets.tcl
  make layout-targets TOP_DB=MOVED.odb

It ended with ``LAYOUT TARGETS FAIL`` and exit status 2 from make: channel A
measured 14.880 um (FAIL) and channel C 8.880 um, besides the strip. A run
with a missing partition database failed on both levels, the top for want of
the partition's figures.
