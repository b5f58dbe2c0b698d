Partition power feed, grid and supply pins
==========================================

The partition's own drop analysis had been fed at the 15 bump sites of each
rail over ``u_part0``, which gave 17.2% on VDD and 19.0% on VSS. In the chip
its current enters where the top's M7 straps of a rail cross its M6 supply
pins of that rail, so we now feed it there. With that feed and the SRAM power
taken from Liberty alone, VSS still missed the 1% limit at one rail end, and
the grid was made denser. The same change moves the M5 straps clear of the
SRAMs' signal pins, which removes the M4.S.2 markers at bank 0.

Two layouts are compared. The first is commit b277c15 as built in
``build/fpd_part`` at the start of this work; a rebuild of b277c15 in a
scratch folder gave a byte-identical DEF. The second is b277c15 with the grid,
settings and final-stage changes of this record, built by ``make final-part``
from a copy of that commit into ``/var/cache/fpd/pp/p648/fpd_part``; its
grid script and settings differ from the ones in the tree only in comments.
Later RTL, constraint, synthesis and route-setting changes, committed after
b277c15 or still open in the checkout, are in neither layout.

Feed points
-----------

``scripts/partition_feed.py`` reads the top's M7 strap width, pitch, offset
and first rail from the top's settings and grid script, the four placements
from the top's floorplan DEF, and the M6 straps of the partition's final DEF.
It keeps a point wherever a whole M7 strap of a rail lies on an M6 strap of
the same rail, in the partition's own coordinates, and writes them into the
``[power]`` section of the partition's sign-off file::

    # settings: M7 0.544 um every 5.400 um, first VDD at x = 6.480, VSS 2.700 um east
    # u_part0 at (4.752, 5.130) FS: 1269 VDD, 1316 VSS
    # u_part1 at (4.752, 166.860) N: 1269 VDD, 1316 VSS
    # u_part2 at (4.752, 328.590) FS: 1269 VDD, 1316 VSS
    # u_part3 at (4.752, 490.320) N: 1269 VDD, 1316 VSS
    # all 4 contexts give the same landings
    # VDD: 1269 points, 47 columns x 27 straps, x 1.728 to 250.128 every 5.4, y 5.13 to 145.53 every 5.4
    # VSS: 1316 points, 47 columns x 28 straps, x 4.428 to 252.828 every 5.4, y 2.43 to 148.23 every 5.4

All four instances share x, and MX only mirrors the partition's own straps, so
the four lattices are equal. The floorplan DEF in ``build/fpd_top`` still has
M7 straps every 10.8 um, and the script says so; the points follow the
settings. As a cross-check, pdngen was run on a small design holding one
partition at (4.752, 5.13) MX under M7 straps of 0.544 um every 5.4 um: it
placed its M6 to M7 vias at exactly these 1,269 and 1,316 points.

The script stops on a missing file, a settings value that is not a plain
number, an unknown option of the M7 stripe command and an unreadable stripe
line of either DEF. Each was tried once on a spoiled copy.

Drop on b277c15
---------------

``signoff run signoff/fpd_part.toml --only power,ir`` (output in
``/var/cache/fpd/pp/so_ir``)::

    PASS  power        3 of 3 items passed
    figures: power_mw=81.675
    pass drop/VDD: 0.84971 % (at most 1), 5.95 mV at clkbuf_leaf_5__014046_ (156.06, 18.63)
    fail drop/VSS: 1.7121 % (at most 1), 12 mV at clkbuf_sram_1 (193.266, 102.06)

Of the 81.7 mW, 39.4 mW are in the SRAMs. Only 28 VSS pins exceeded 1%, all on
one rail. The rows end 8 um east of the covariance SRAMs at x = 192.832, and
the SRAM clock buffers ``clkbuf_sram_1`` and ``clkbuf_sram_3`` stand at that
end on either side of the shared VSS rail at y = 102.06. The nearest VSS strap
was at x = 198.18, so their current ran 4.9 um along the 18 nm rails: 3.3 mV at
the strap's via stack (94 uA through it) and another 8.7 mV along the rail.
The VDD strap stood at x = 192.78, at the rail's end.

Grid change
-----------

The M5 straps now stand every 6.48 um for each rail (was 10.8 um), with an
offset of 3.924 um (was 2.7 um). The offset puts a VSS strap 0.09 um inside the
rail ends at x = 192.832, and keeps every strap at least 0.24 um from the
signal pins of every SRAM. The floorplan now stops if any strap comes within
0.2 um of an SRAM's signal pins; on the old grid that test stops at bank 0
(x = 9.18), and at a 5.4 um pitch with offset 2.7 at covariance bank 2. We
tried three pitches, each with the offset that clears the SRAM pins:

.. list-table::
   :header-rows: 1

   * - M5 pitch, offset (um)
     - Global route
     - Outcome
   * - 10.8, 2.7 (b277c15)
     - WNS -2.0 ps, no overflow
     - routed, WNS +4.3 ps at route
   * - 5.4, 3.3
     - overflow of 2 tracks on M5 over the covariance SRAMs
     - the route stage stops (built on the checkout of 22:41)
   * - 7.2, 4.716
     - WNS -38.7 ps (SRAM address paths to tone banks 0 and 1)
     - the route stage stops at its -20 ps floor
   * - 6.48, 3.924
     - WNS -4.0 ps, no overflow
     - routed, WNS +3.4 ps at route, no router DRC
   * - 6.48, 3.9
     - WNS -0.7 ps, one crowded box
     - the route stage stops at its overflow limit of 0

Every offset change moves the ports, because they keep 0.3 um clear of the
straps on the south edge. At 6.48 um, 194 of the 218 ports moved, by 1.3 um in
the median and 12.1 um at most. The 7.2 um result is probably that
perturbation rather than the straps, but we did not build a trial to separate
the two.

Supply pins of the abstract
---------------------------

``scripts/lef_pin_rows.py``, called by the final stage after
``write_abstract_lef``, cuts each M6 supply strap of the abstract into abutting
pin shapes of about 5.4 um (47 of 5.414 um on the 254.448 um straps). In the
final LEF of the new layout, 55 straps became 2,585 shapes.
``scripts/lef_pin_check.py`` reads the abstract before and after the cut in
OpenROAD with the technology LEF, stops on any warning or error, and compares
the union of each pin's shapes layer by layer::

    VDD on M6: 81 shapes before, 1323 after, same union
    VSS on M6: 84 shapes before, 1372 after, same union
    220 pins and layers read from both, every union unchanged

The check fails on a copy with one shape removed, on a copy with a broken
RECT line, and between the abstracts of the two layouts, whose ports differ.
pdngen on the small test design put as many M6 to M7 vias on the cut abstract
as on the uncut one (1,269 and 1,316), and again with the partition moved so
that cut edges fall under M7 straps.

M4 spacing at the SRAM pins
---------------------------

A run-time copy of the deck's M4.S.2, V4 and V5 rules (from the platform's
``asap7.lydrc``, kept outside the project), run by KLayout over the whole GDS:

.. list-table::
   :header-rows: 1

   * - Rule
     - b277c15
     - New grid
   * - M4.S.2
     - 66
     - 0
   * - V4.S.1-2-3, V4.M4.EN.1, V4.AUX.1
     - 0
     - 0
   * - V5.S.1-2-3, V5.M5.EN.1, V5.AUX.1
     - 0
     - 0
   * - V4.M5.AUX.2 and V5.M6.AUX.2
     - 2 and 3
     - 2 and 3

The 66 M4.S.2 edges lie between x = 9.096 (east end of bank 0's west pins) and
x = 9.128 (west edge of the VIA45 landing under the strap at x = 9.18). The
five AUX.2 markers are reported inside the via cells' own coordinates, and
are the same in both layouts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - b277c15
     - New grid
   * - Power at TT
     - 81.675 mW
     - 81.665 mW
   * - Drop on VDD
     - 0.850%, 5.95 mV at (156.06, 18.63)
     - 0.615%, 4.30 mV at ``clkbuf_0_clk_core`` (180.792, 33.21)
   * - Drop on VSS
     - 1.712%, 12.0 mV at (193.266, 102.06)
     - 0.454%, 3.18 mV at ``clkbuf_4_12__f_clk_core`` (223.83, 123.66)
   * - M4.S.2 edges
     - 66
     - 0
   * - Setup, func, SS
     - +10.2 ps (Partition sign-off run)
     - +10.8 ps
   * - Hold, func, SS and FF
     - +34.0 and +13.3 ps
     - +31.6 and +13.2 ps
   * - Slew at SS (limit 0.32 ns)
     - 0.300 ns worst
     - 0.355 ns, 11 pins over
   * - Port register skew at SS (limit 35.45 ps)
     - 19.2 ps
     - 22.4 ps

The new grid's runs are ``signoff run`` on a scratch copy of the sign-off file
whose files point to the new layout, started in the copy of b277c15: ``--only
power,ir`` into ``/var/cache/fpd/pp/so_ir_p648`` and ``--only
slack,electrical,clocks`` into ``/var/cache/fpd/pp/so_t``.

Timing on the new grid
----------------------

Setup, hold and the clock checks pass, and ``electrical`` fails on slew at SS
in both modes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    fail slew/func/SS: 11 pins over; worst rebuffer254/A 0.3549 ns (at most 0.32)
    figures: period_ns=0.709 setup_slack_ns=0.010829 hold_slack_ns=0.013151

Nine of the eleven pins are on one net of a repair buffer tree, where an
INVx1 (``rebuffer206``) drives eight INVx4 inputs. The other two are the SE
pins of two clock gates (``u_cov.u_current_gate``, ``g_lane[3].u_lane_gate``).
The flow's reports after routing do not show slew, and the miss depends on
where placement puts that tree. On b277c15 the worst slew was 0.300 ns, also
close to the limit. It stays open.

Not checked
-----------

* The top was not rebuilt on the new partition. Its channels and port budgets
  see ports moved by up to 12.1 um, so ``make budgets`` and the top's timing
  must be run again.
* The rest of the deck was not run on the new GDS, and neither was a whole
  sign-off run.
* With the checkout's other changes as they stood during this work, the
  partition stopped at the route stage on both grids (WNS -24.2 ps at global
  route on the old grid), so this record rests on b277c15. The layouts to be
  committed must be built and signed off again.
