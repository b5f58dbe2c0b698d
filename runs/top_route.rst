Top clock tree, routing and final stage
=======================================

``make final-top`` on commit 8ac1949, with the partition from ``make
final-part`` (its layout unchanged since 5d63a91). Up to the routed stage the
top is byte-identical to the one of 0674c6f: a rebuild of both levels in a
second build folder gave the same netlists, databases, DEF, SPEF and views.
The top reads the routed partition's views from the clock tree on. Setup is
at SS and hold the worse of SS and FF, from the flow's own reports (placement
parasitics up to the tree, global-route parasitics, then extraction).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow (gcell edges)
     - Router violations
     - Cells
   * - placement (ideal clocks)
     - +33.1
     - -
     - -
     - -
     - 35,392
   * - clock tree and repair
     - +0.7
     - -49.7
     - -
     - -
     - -
   * - global route and repair
     - +3.6
     - +3.9
     - 2
     - -
     - -
   * - detailed route and repair on extracted wires
     - +3.5
     - +9.6
     - -
     - 0
     - -
   * - ECO in shift mode: scan enable nets buffered, hold repair
     - +454.1
     - +10.6 (from -51.4)
     - -
     - 0
     - -
   * - ECO in func: scan enable nets buffered, repair toward 25 ps of setup
     - +17.4
     - +10.7
     - -
     - 0
     - -
   * - final (fill, views, GDS with the partitions merged)
     - -
     - -
     - -
     - 0
     - 40,025

The die is L-shaped, 436.2 x 645.4 um, with the notch from x = 271.2 um and
y = 355.0 um. The GDS holds the four partitions' layout and writes the
fakeram SRAMs as empty cells, as the kit has no layout of them.

Clock tree
----------

``clk_core`` reaches the top's registers at about 710 ps at SS (midway between
early and late), balanced against each partition's clock pin plus the 308 ps
insertion delay of its slow view. The profile SRAMs and the 146 core port
registers on the ungated root leave the tree builder and are hung on the tree
afterwards (``flow/cts_top.tcl``). Each group of up to 24 port registers gets a
buffer fed at the level, and with the delay buffers, that bring it nearest the
mean of all registers::

    24 port registers by clkbuf_port_0 ... 1 delay buffers, -1.3 ps from the mean of all registers
    24 port registers by clkbuf_port_1 ... 0 delay buffers, +4.5 ps
    23 port registers by clkbuf_port_2 ... 2 delay buffers, +7.0 ps
    24 port registers by clkbuf_port_3 ... 0 delay buffers, -15.2 ps
    24 port registers by clkbuf_port_4 ... 0 delay buffers, -6.3 ps
    24 port registers by clkbuf_port_5 ... 0 delay buffers, +5.1 ps
     3 port registers by clkbuf_port_6 ... 1 delay buffers, -4.2 ps

Without that, the tree builder reached the fronthaul corner up to 127 ps after
the mean, and the fronthaul port paths missed hold by 45 ps at global route.

ECO stage
---------

The ECO stage (``make eco-top``, ``flow/eco.tcl``) repairs the routed
database twice, first with the shift constraints and then with the func
ones. Each session gives the cuts the platform's via resistance (the
technology LEF has none, so extraction took every via as a short), buffers the
nets that case analysis holds (``scan_en``, ``test_mode``), repairs on
extracted wires toward 25 ps of setup and the route's 10 ps of hold, reroutes
and checks routing and wiring.

It was written for three misses that sign-off's run on the layout of
0674c6f showed and the flow did not:

- setup -2.3 ps at SS on ``rpt_tready`` paths that the flow read at +3.5 ps.
  On the first ECO layout sign-off still read -2.5 ps where the router's
  timer read +10.9 ps: the register nearest the mean clock arrival, which
  the port delays count from, arrives 28.7 ps earlier in the router's timer,
  and its clock arrivals run a few percent earlier. Hence the 25 ps aim;
- hold -34.3 ps at FF in shift on ``scan_in[33]`` and ``scan_in[34]``, which
  no stage timed, since the flow's constraints are func's;
- slew over 0.32 ns at 410 scan enable pins, which case analysis hid from
  every repair.

Sign-off's slack check on this layout (``signoff run ... --only
slack,electrical,clocks``) passes all 36 items, with setup +13.9 ps at SS on
the ``rpt_tready`` paths. The scan enable slew still fails at 250 pins (worst
0.428 ns at SS): the placement's scan enable tree gives one buffer loads up
to 120 um away, and the buffers that the ECO adds do not hold once routed.
It is listed as ``fpd_top:electrical``.

Global route
------------

Two gcell edges stay one track over at the SE block's west edge after the
router's last iteration; the stage allows up to 8 such edges for the top
(``flow/fpd_top/route_settings.tcl``), none for the partition. Detailed
routing left no violation.

Runs that led here
------------------

- Detailed routing first stopped on 508 SRAM pins that lay on no M4 track
  (the SRAM column's foot at 80.04 um), then counted every notch pin as a
  short with the notch, then found three M4 spacing faults between abutted
  SRAMs. The column now starts on the M4 track grid, the SRAMs stand six
  tracks apart, and the notch pins end 0.1 um inside the notch's edge.
- At a placement density of 0.60 the global route left 3 to 6 crowded edges;
  at 0.55 it leaves 2 to 4.
- Synthesis of the top at high effort gave +8.9 ps at placement against
  -34.9 ps at medium, on the same RTL and floorplan.
- The back end's arithmetic was pipelined (RTL of 9c54ee0) after the first
  clock trees missed setup by up to 60 ps in the power, CFAR and divider
  paths.
