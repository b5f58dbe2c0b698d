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

The tree stage on the new grid
------------------------------

We built the top again on the partition with the 6.48 um grid, with this
commit's flow in separate checkouts, and read the port groups at each stage
with a probe of the groups' mean offsets from the mean of all registers.
The mean did not jump when the groups were hung, as it had on the earlier
tops; the misses had three other causes.

- The groups were balanced at the slow corner alone, and their short branches
  through delay cells scale more with the corner than the trunk, which runs
  partly on long wires. At the tree stage they sat on the mean at SS and 30 ps
  early at FF, and after routing +27 to +34 ps at SS and -13 to -17 ps at FF.
  The tree stage and the ECO stage now place each group by the midpoint of
  its offsets at the two corners. With that alone, the same placement went
  from -20.4 ps to -6.7 ps of setup at global route.
- A partition built with input budgets of 355 ps (a trial, not kept) gave a
  top whose tree root stood 480 um from the clock port with the wire
  unbuffered: 228 ps of slew at the port, 378 ps through the root buffer and a
  mean arrival of 1,096 ps. The tree stage now buffers long clock nets after
  the tree is built, and the trunk may use BUFx16f and BUFx24 with a BUFx24
  root. On the kept partition the partitions' clock pins then came 305 ps
  after the port instead of 387 to 434 ps.
- Every register behind ``rpt_tready`` has a long path from the input, which
  binds setup at SS, and a short one, which binds hold at FF. The shift pass
  put two delay cells on the output of the cone's first gate and took the
  input to -65 ps; keeping the cone's shared nets from the repairs moved the
  delay cells to the register pins, which still cost -38 ps. The cone's
  registers that miss hold now get a delay cell on the first gate input of
  their short path that the long path does not pass (35 at the tree stage on
  the kept layout), so only the short path is delayed.

The kept layouts (commits 2e9670d to f7215ac: the partition with its scan
enable buffered at the route stage, and the ECO stage with the reference on
extracted wires) give at the tree stage -4.9 ps, at global route -8.4 ps, at
route +2.7 ps and +10.3 ps, and at the ECO stage +1.2 ps and +10.1 ps. On
them, ``signoff run signoff/fpd_top.toml --only slack,electrical,clocks``
gave::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.011858 ns (at least 0), fh_tdata[51] to u_fh_rx.in_data[51]$_DFF_P_/D; 34 of 22068 endpoints miss
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.709 setup_slack_ns=-0.011858 hold_slack_ns=0.009889

The fronthaul inputs hold up to eight hold delay cells, and the port groups
sit 12 to 21 ps early at SS and 8 to 23 ps late at FF on extracted wires,
which costs a capturing register on both counts. The same run on the layout of
the last row of the table, whose ECO stage still took its reference from the
database without wires, had passed slack (+7.1 ps, hold +9.9 ps), electrical
and clocks. ``make flat-budgets`` passes on the kept layouts (``tone_tag``
into ``u_part2`` at 192 ps against 310 ps), and ``make flat-timing`` fails at
-3.0 ps on four fronthaul inputs of the same kind.

With hold on branches but the former trunk, the ECO stage still ended at
-72.6 ps, so the last row's 0.0 ps rests on one layout and may not hold on
another; its worst path is again ``rpt_tready`` into ``rpt_tdata[34]``, with a
delay cell at the register pin from a stage before the ECO.

.. list-table:: Top stages on the partition with the 6.48 um grid (router's timer, ps)
   :header-rows: 1

   * - Flow
     - Tree
     - Global route
     - Route
     - ECO setup
     - ECO hold
   * - balance at SS only (HEAD of 88de438)
     - -20.9
     - -20.4
     - stopped
     -
     -
   * - midpoint balance, clock nets buffered
     - -7.7
     - -0.1
     - +1.2
     - -65.1
     - +10.7
   * - and the cone kept from the repairs
     - -26.3
     - -9.5
     - +2.7
     - -38.1
     - +10.1
   * - and hold on branches
     - -25.0
     - -2.4
     - +7.1
     - -72.6
     - +10.5
   * - and the BUFx24 trunk
     - -2.5
     - -7.3
     - +4.8
     - 0.0
     - +10.1

The ECO stage also failed once on a destroyed instance: its balance loop
walked the block's instance list while it took delay cells out. The group
buffers are now listed first.

ECO stage reference and long clock wires
-----------------------------------------

The ECO stage read the constraints on the routed database before anything
was extracted, so ``at_mean_arrival`` chose its port reference by timing
without wires. The register it chose, ``u_backend.state[0]``, is clocked
63 ps later than the register nearest the mean on extracted wires at the slow
corner (673.1 ps late, against 610.3 ps) and 27 ps later at the fast one
(318.9 ps early, against 291.8 ps). Both passes then timed every port against
that register:

- The shift pass read the scan inputs' hold 29 ps better than sign-off and
  the flat run do. It left ``scan_in[33]`` at +17.7 ps, which the flat run
  read as -11.4 ps.
- The func pass read the ``rpt_tready`` paths 63 ps worse. Its whole repair
  went to them (74 endpoints, -33.3 ps), and it stopped at -3.8 ps because a
  further round gained too little for its area. Timed against the right
  register, the same layout had +59.0 ps on those paths.

The ECO stage now extracts first and reads the constraints after. The shift
pass then found its scan inputs at -61.7 ps and mended them to +10.2 ps, and
the func pass closed in one round.

Sign-off's electrical group failed on this layout at two clock pins, not at
the scan enable, whose worst pin read 0.221 ns (``se_tree_850/A``):

::

    fail slew/func/SS: 2 pins over; worst clkbuf_leaf_1_clk_core/A 0.4344 ns (at most 0.32),
    clkbuf_leaf_0_clk_core/A 0.4333 ns (at most 0.32)

The tree stage hangs the leaves of ``u_part2`` and ``u_part3`` on
``clkbuf_3_0__f_clk_core``, beside the clock pins of ``u_part0`` and
``u_part1``, so their net runs 329 um of wire. The router's extraction gives
that net 48.8 fF and 311 ps of slew at the far end, sign-off's 52.2 fF and
434 ps, and the router's timer reads the same 434 ps from sign-off's SPEF.
The design repair leaves clock nets alone, so the ECO stage now puts a
repeater of the driver's kind halfway along every clock net whose loads read
over 160 ps by the router's timer. On this layout that is this net alone.
The repeater brings the two partitions' clock 21 ps earlier at the slow
corner (436 ps late at ``u_part2/clk_core``, against 457 ps).

All runs below start from the same routed top and partition of 5a9644f's
flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO of 5a9644f
     - Reference on extracted wires
     - And the clock repeater
   * - ECO func setup WNS
     - -3.8 ps
     - +27.2 ps
     - +27.2 ps
   * - ECO hold WNS, shift and func
     - +10.2 ps
     - +10.2 ps
     - +10.2 ps
   * - Sign-off setup WNS
     - +32.1 ps
     - +27.0 ps
     - +27.7 ps
   * - Sign-off hold WNS
     - -11.9 ps (``scan_in[33]``, TT)
     - +2.7 ps (SRAM ``wd_in[43]``, FF)
     - +0.0 ps (SRAM ``wd_in[43]``, FF)
   * - Sign-off electrical
     - 2 clock pins over
     - 2 clock pins over
     - clean
   * - Flat shift hold at FF
     - -11.4 ps
     - +10.2 ps
     - +10.2 ps
   * - Flat func setup and hold
     - +12.5 ps, +6.1 ps
     - +12.5 ps, +10.2 ps
     - +12.5 ps, +10.2 ps
   * - ``tone_tag`` into ``u_part2`` (flat budgets, at most 310 ps)
     - 331 ps
     - not run
     - 349 ps

The func pass also spends less. The top has 39,172 cells and 1,910 SLVT
cells after it, against 39,277 and 2,033.

With the reference on extracted wires, sign-off's worst port paths are
``scan_in[35]`` at +14.7 ps and ``ahb_hwdata[21]`` at +11.4 ps (hold at FF),
and ``rpt_tready`` at +27.0 ps (setup at SS). The worst hold of sign-off is
now a data pin of the third profile SRAM, which the router reads at +10.7 ps
and sign-off at +0.016 ps. Sign-off's extraction has the SRAM's clock buffer
net 5 ps slower and its clock 15 ps later there, and the repeater took 2.7 ps
of it, since ``clkbuf_3_0__f_clk_core`` also clocks the launching register.
It is now the thinnest margin of the top.

The earlier clock makes the budget miss of ``tone_tag`` into ``u_part2``
18 ps worse, and the boundary setup into ``u_part2`` falls from +73.0 ps to
+56.8 ps in the flat run. The branch belongs in the tree stage, which was
not changed. The 64 scan enable pins over the limit were on an older layout,
whose tree had been resized down to BUFx2 buffers with up to 37 loads.
On this flow the tree stays as placed through the ECO stage (854 buffers of
BUFx4 and BUFx8, 22 loads at most), so that case was not run again. The
sign-off runs were ``--only electrical,slack``.

Surplus hold cells and the scan outputs' second drivers
--------------------------------------------------------

On the release layout the fronthaul inputs that missed setup at SS by up to
11.9 ps held 35 to 41 ps of hold at FF, and sign-off's FF report showed each
path with seven or eight hold delay cells (``hold7076`` to ``hold7080`` and
two more on ``fh_tdata[51]``). Hold had been repaired before the port groups
took their final place, so one cell was more than hold needs. The ECO stage's
functional pass now takes one hold cell off each path that the router's timer
reads under the 25 ps setup aim at SS, where the worst hold path through that
cell keeps 20 ps (the hold margin plus 10 ps) at FF without the cell's own
delay (``flow/hold_trim.tcl``). It took 29 cells, each 11 to 21 ps at FF.

The same stage now takes out buffers and ties that drive nothing. The scan
stitch had left the buffer behind each top scan output's tie driving a net of
the port's name, so the written netlist gave ``scan_out[32]`` to
``scan_out[35]`` a second driver; the shift pass removed 5 cells. The layout
up to the routed stage is byte-identical to the release run's.

``make signoff-top SIGNOFF_ARGS=--record`` on these layouts (commit f5c18d4):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - f5c18d4
   * - Setup at SS, func
     - -11.9 ps, 34 endpoints (``fh_tdata[51]``)
     - -9.1 ps, 15 endpoints (``rpt_tready`` to ``rpt_tdata[0]``)
   * - ``structure``
     - fail, 4 nets with fighting drivers
     - pass
   * - ``gatesim``
     - 0 of 20
     - 20 of 20
   * - Flat timing, top ports at SS
     - -3.0 ps, 4 endpoints
     - -4.0 ps, 2 endpoints

The 15 endpoints left are eight ``rpt_tready`` paths into the report
registers and seven fronthaul inputs that the router's timer read at or over
the aim, so they kept their cells. On ``rpt_tdata[0]`` the router read 25 ps
or more where sign-off reads -9.1 ps, and on ``fh_tdata[51]`` +2.1 ps where
sign-off read -11.9 ps. A likely cause, not yet measured on this layout, is
the port reference: with both corners loaded, the flow's SDC takes one
register for both, the one whose arrival is nearest the mean at either, while
sign-off's sessions take the register nearest each corner's own mean. The
next step is to time the ECO stage's setup figures against the slow corner's
own reference, not to widen the aim.

Port reference at each corner, faster hold cells and a second trim
-------------------------------------------------------------------

Probes on the layouts of f5c18d4 (the router's timer in a session with both
corners, first with its own extraction and then with sign-off's SPEF files)
measured what the last section had only guessed:

- The port reference differs. With both corners loaded the SDC's
  ``at_mean_arrival`` took ``rpt_tdata[2]`` (late arrival 728.8 ps at SS),
  sign-off's single-corner session took ``rpt_tdata[33]`` (737.9 ps on the
  router's wires). With ``rpt_tdata[33]`` as reference the router's timer read
  ``rpt_tready`` to ``rpt_tdata[0]`` at -8.9 ps, sign-off -9.1 ps: the
  reference was the whole gap on that path.
- Sign-off's extraction reads the clock later. Over the 10,738 ``clk_core``
  registers the mean arrival at SS was 687.8 ps on the router's extraction and
  701.7 ps on sign-off's SPEF, so the register nearest the mean is another one
  (``u_fh_rx.in_progress`` against ``rpt_tdata[33]``, whose late arrivals
  differ by 8 to 10 ps). Writing the router's extraction as SPEF and reading
  it back gave the same 687.8 ps, so that is no fix; the 25 ps aim covers it.
- The trim had not been held back by its setup reading: ``rpt_tdata[0]`` read
  +0.2 ps, well under the aim, but its hold cell was 12.0 ps at FF on 30.6 ps
  of hold, and the floor (hold margin + 10 ps) kept it. Read against each
  corner's own reference, the trim's FF hold figures were within 2.5 ps of
  sign-off's on these paths (``rpt_tdata[0]`` 30.6 against 28.2 ps,
  ``rpt_tdata[34]`` 20.8 against 23.0 ps, ``in_progress`` 25.9 against
  27.8 ps).

Changes to the ECO stage (``flow/eco.tcl``, ``flow/hold_trim.tcl``):

- Paths from input ports are read against the register nearest each corner's
  own mean (setup at SS, hold at FF), found on the current wires as the trim
  runs; the session's own reference is read from its written constraints.
- The hold floor is the hold margin + 3 ps, after the 2.5 ps measured above.
- Where no hold cell on a path may go, one may take a faster buffer
  (BUFx2/x3/x4 at R, L or SL threshold) that keeps the floor; each is tried on
  the timing graph and the best setup kept.
- Up to three changes a path, each on the path as timed after the one before.
- The trim runs once more after the repair, on the extracted wires: the
  repair pads hold on endpoints that meet it narrowly, and on one layout put a
  hold cell back on ``rpt_tready`` to ``beat[0]`` (-2.5 ps at sign-off).

``signoff run --only slack,electrical,clocks`` (own ``--out``) on each
layout, in a worktree on an unchanged partition and routed top:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Router's WNS at SS
     - Sign-off setup at SS
   * - f5c18d4 (whole run)
     - +0.2 ps
     - -9.1 ps, 15 endpoints
   * - corner references, floor +3 ps, faster cells (79 out, 12 swapped)
     - +6.5 ps
     - -1.9 ps, 3 endpoints (``in_progress``, ``beat[0]``, ``rpt_tdata[5]``)
   * - and up to three changes a path (84 out, 12 swapped)
     - +7.4 ps
     - -2.5 ps, 1 endpoint (``beat[0]``, a hold cell the repair put back)
   * - and the second trim (3 out, 3 swapped)
     - +16.1 ps
     - +6.1 ps (hold +9.9 ps at FF; electrical and clocks pass)

These layouts are commit 5f02f3d's. Flat timing of the top's ports on them
(``make flat-timing``) read +11.9 ps at SS (was -4.0 ps; the worst flat
setup, +9.9 ps, lies inside the partitions), and both netlists
are proved equivalent (``make equiv``). The rows ``fpd_top:slack`` and
``flat_timing`` left ``signoff/pending`` with that commit; the whole runs are
in ``runs/top_signoff.rst``.

Not run
-------

No setting was swept. The layouts of this page were not signed off whole; the
whole runs are in ``runs/part_signoff.rst`` and ``runs/top_signoff.rst``.
