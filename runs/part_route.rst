Partition clock tree and routing
================================

The placed partition (setup +13.1 ps) was taken through the clock tree, global
route and detailed route with ``make cts-part grt-part route-part`` at commit
f99ac11, eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Other
     - Run time
   * - clock tree
     - -0.6
     - -0.6
     - +10.0
     - 2,016 hold buffers
     - 97 s
   * - global route
     - -5.7
     - -5.7
     - +10.3
     - overflow 0, none in the SRAM channels
     - 37 s
   * - detailed route
     - +6.3
     - 0
     - +10.5
     - 19 router violations, 1,495 more hold buffers
     - 86 s

Clock tree: clock wires on M5, BUFx12 at the root, 13,016 sinks, 574 buffers.
The SRAM clock pins are taken off before the tree is built and fed afterwards
from a branch that lands about 30 ps ahead of the registers. After routing the
registers' clocks arrive at 289 to 341 ps at SS and 150 to 199 ps at FF. The
SRAM clocks lead the registers by 15 to 80 ps at SS, more than the 30 ps aimed
for on covariance bank 1.

Congestion: a first set of layer adjustments (M2 0.5 and up) left 4,628 tracks
of overflow, half of it at the SRAMs. The final set (M2 0.25, M3 0.2, M4 and
M5 0.1, M6 0.05) routes globally without overflow. The tightest place is under
the mouth of the covariance column.

The 19 router violations have two causes:

- 15 at the south-edge ports, which are on M5, where the M5 supply straps run
  to the die edge and touch them (``ret_data[38]`` against VSS).
- 4 where the two stacked covariance SRAMs meet (y = 104.64 um): a pin at the
  corner of the upper macro touches the lower macro's obstruction.

Both are floorplan faults: the M5 straps must stop short of the pin edge, and
the stacked macros need a gap. Not run yet: filler, routed timing views, GDS
and a sign-off run.

Second run, after the floorplan fixes
-------------------------------------

The M5 straps now stop at the core edge and the ports keep at least 0.3 um
from every strap position. The upper macro of each covariance stack sits six
M4 tracks higher (y = 104.928 um). The first rerun left three overflowing
boxes at global route, so the M2 and M3 adjustments were lowered to 0.2 and
0.15 (ad4434b). A final stage (4cfff5e) adds filler, writes the database, DEF,
netlist, abstract, merged GDS and one timing view per corner, each corner in a
session of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Run time
   * - placement
     - +12.6
     - 0
     - -
     - 85,051
     - 47 s
   * - clock tree
     - +4.9
     - 0
     - +10.0
     - 87,233
     - 69 s
   * - global route (overflow 0)
     - -7.5
     - -9.1
     - +10.2
     - 88,924
     - 33 s
   * - detailed route (0 violations)
     - +2.6
     - 0
     - +13.7
     - 90,178
     - 50 s
   * - final views (SS setup, FF hold)
     - +2.59
     - -
     - +13.49
     - 90,178
     - 78 s

A sign-off run of the placement, macros, grid and routing checks on the final
database passed all four (placement 4/4, macros 11/11, grid 7/7, routing 6/6,
utilisation 65.7%, wire length 720,712 um). The fakeram macros have no layout
in the kit, so the GDS holds them as empty cells. The setup margin after
routing is 2.6 ps, in the lane arithmetic. Not run: the timing, power, IR,
DRC and LVS checks of a whole sign-off run.
