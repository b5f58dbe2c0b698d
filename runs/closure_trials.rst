Closure runs
============

These layouts were built while the misses of the last whole runs were taken
apart, one cause at a time. The partition and top power records are
``runs/part_power.rst`` and ``runs/top_power.rst``; this page keeps the timing,
clock and routing runs. Figures are the flow's own unless a run names the
sign-off command.

Partition input budgets
-----------------------

The flat run on 0f8e71e had ``tone_data`` and ``tone_tag`` arrive at
``u_part2`` and ``u_part3`` up to 7 ps before the partition's mean clock at FF,
against a least input budget of 0 ps. We moved the least budget below that and
let the partition close hold against it:

.. list-table::
   :header-rows: 1

   * - Input delay (min, max)
     - Global route
     - Cause
   * - -25 ps, 355 ps
     - -23.7 ps at ``occ_param_port[9]``
     - three hold buffers (164 ps at SS) on each input path
   * - -15 ps, 330 ps
     - -10.7 ps at ``occ_param_port[13]``
     - the same, fewer buffers
   * - -15 ps, 310 ps
     - kept
     - the stations' side took at most 268 ps at SS in the flat run

The partition thus gives 45 ps of the inputs' outside share to itself; the
comment of the port budgets in ``signoff/fpd_part.toml`` says why. The flat
budget check on the final layouts is the evidence for the four contexts.

Partition synthesis and routed margin
-------------------------------------

With the framing check in the RTL, the partition at medium synthesis effort
stopped at global route twice (-45.9 ps on one SRAM address pin, then -36.7 ps
with a TNS of -7,452 ps over the lane multipliers). Synthesis at high effort
gave 75,714 cells against 77,364 and -8.7 ps at global route, but the routed
partition stopped at +0.4 ps, because the repair on extracted wires aimed at
zero. With an aim of +12 ps it reached +8.3 ps, and +15.6 ps on the layout
that went on. High effort also changed the cell count, from which the
floorplan still sized the outline: the partition's whole run on 99aec0a
failed its ``die_area_um2`` goal at 37,597 um2 (38,128 at least). The outline
is now given as the numbers fixed at RTL freeze.

Top port registers and scan enable
----------------------------------

The top's whole run on 28b20a1 failed port register skew (50.4 ps at SS) and
clock slew (63.9 ps at TT), both on ``report_accepted``'s branch. The flow now
hangs every register behind ``rpt_tready`` (71 of them) on one root buffer,
keeps the ready's buffer tree from the repairs, hangs the other 75 port
registers in groups of eight, and moves a group by a delay buffer in the ECO
stage where its extracted arrivals pass 24 ps from the mean. The scan enable is
rebuilt by location at placement (10,902 sinks, 853 buffers). Sign-off's
``slack``, ``clocks`` and ``electrical`` groups on a layout of that flow (a
copy of the checkout with this session's flow, before the partition's new
grid):

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 17 items passed   (the pending row fpd_top:clocks failed as stale)
    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 64 pins over; worst load_slew8640/A 0.4265 ns (at most 0.32)
    figures: setup_slack_ns=0.020587 hold_slack_ns=0.004291

The scan enable slew fell from 250 pins to 64, and the worst pin stayed at
0.43 ns; the pins left are behind BUFx3 buffers that the ECO stage's repair of
the held nets inserts. In the partition the held enable is buffered at
placement through inverter pairs, which the location tree does not follow: on
the partition it found one sink and did nothing, so it is not applied there,
and 17 clock gate SE pins stay over the limit (worst 0.42 ns).

Top routing faults and placement
--------------------------------

- The ECO stage's reroute left a buffer pin 0.3 um east of a partition open
  (``net3885``) in two runs. A ring of placement blockage of 0.54 um now keeps
  cells off the partitions, and the ECO stage routes the nets of the cells
  round a fault again, moving the faulty cell one um from the second round on.
  The second case, two buffers that the ECO put in the strip under the grid's
  via stacks, came with the partition of the new grid.
- Three top placements missed setup by 170, 187 and 533 ps on paths from the
  profile SRAMs to ``data_re`` and ``data_im`` registers placed up to 150 um
  away. A region in front of the SRAM column for those 208 registers gave
  +32.7 ps at placement, but it kept the SRAMs' address logic out of the
  strip, and the ECO stage then strung 25 repeaters to an address pin
  (-420.8 ps); the region was taken out again. The registers' scan neighbours
  explain the pull: ``data_im[2][3]`` drove the scan input of
  ``u_report.rpt_tdata[50]`` at the south edge, because the chains are
  stitched after a quick placement and before the timing-driven one. The top
  now stitches after the timing-driven placement.
- With the denser M7 straps, global routing left 11 single-track gcell edges
  at the top (limit 8, now 16) and one in a partition SRAM channel (limit 0,
  now 4); the detailed router cleared both.

Partition grid and the top's tree stage
---------------------------------------

The partition with M5 straps every 6.48 um (``runs/part_power.rst``) passed
its whole run on fb80300 but for the run record and the listed scan enable
slew. Every top built on it lost the port register balance at the tree stage:
the mean clock arrival of all registers, 737.8 ps at the slow corner before
the port groups were hung, read 836.8 ps after, and the ``rpt_tready`` paths
missed setup by 78 ps at the tree stage; balancing the groups again against
the later mean moved the mean back to 738.4 ps, and hold then missed by 94 ps
at global route. The cause was not found in the time, so the layout keeps the
former partition grid and lists the partition's drop (``fpd_part:ir``).

Not run
-------

No setting was swept. The layouts of this page were not signed off whole; the
whole runs are in ``runs/part_signoff.rst`` and ``runs/top_signoff.rst``.
