Top clock tree, routing and final stage
=======================================

``make final-top`` on commit 0674c6f, with the partition from ``make
final-part`` on the same commit (its layout unchanged since 5d63a91). The top
reads the routed partition's views from the clock tree on. Setup is at SS and
hold the worse of SS and FF, from the flow's own reports (placement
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
   * - final (fill, views, GDS with the partitions merged)
     - -
     - -
     - -
     - 0
     - 39,427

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
