Partition sign-off run
======================

Sign-off run of 7ff2399 (release 1.2)
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 7ff2399,
with ``build/`` empty, on 2026-12-26. The partition's layout is that of
b3600eb (its DEF unchanged); its final stage now writes the SPEF from
OpenROAD's extraction and the timing views on it. The run took 21 minutes
(1,239 s to its last check) and ended ``SIGNOFF PASS fpd_part: 27 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``::

    PASS  electrical   13 of 13 items passed, 335 s
    PASS  slack        36 of 36 items passed, 347 s
    PASS  lvs          7 of 7 items passed, 482 s
    PASS  clocks       10 of 10 items passed, 877 s
    PASS  routing      6 of 6 items passed, 920 s
    PASS  gatesim      18 of 18 items passed, 930 s
    PASS  drc          3 of 3 items passed, 972 s
    PASS  mutants      2 of 2 items passed, 1006 s
    PASS  ir           2 of 2 items passed, 1239 s

Figures of its ``report.json``: setup +17.7 ps at SS, hold +10.7 ps at FF,
80,982 synthesized cells, 93,535 placed cells, cell area 13,537 um2,
utilization 66.7%, 82.1 mW at TT (39.4 mW in the SRAMs), IR drop 0.996%
(6.97 mV, limit 1%), port register skew 22.2 ps, clock slew 31.8 ps, 0 router
and DRC violations, lines 99.7%, branches 99.3%, mutants 86.7% (control
100%). The run of 5911d63 (``runs/top_signoff.rst``) gave the same verdict
and figures.

In the same clone afterwards, ``signoff run signoff/fpd_part.toml --release``
with its own ``--out`` and an empty ``HOME`` gave SIGNOFF PASS fpd_part,
28 passed (1,533 s to its last check), ``goals`` and ``record`` among them,
``record`` comparing its 14 figures with ``runs/signoff.csv`` as the
``--record`` run had written it; its ``report.json`` says ``"release": true``
and lists no check as not run.

Sign-off run of b3600eb (release 1.2)
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit b3600eb,
with ``build/`` empty: SIGNOFF PASS fpd_part, 27 passed, with the same
figures as the run of df5e5cf below (setup +17.7 ps, hold +10.7 ps, 80,982
synthesized cells, cell area 13,537 um2, 82.1 mW); the partition's flow files
did not change between the two commits. In the same clone afterwards,
``signoff run signoff/fpd_part.toml --release`` with its own ``--out`` gave
SIGNOFF PASS fpd_part, 28 passed, ``record`` comparing its 14 figures with
``runs/signoff.csv`` as the ``--record`` run had written it.

Sign-off run of df5e5cf
-----------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit df5e5cf
(whitening repairs), with ``build/`` empty. The partition was rebuilt from its
RTL; its run ended ``SIGNOFF PASS fpd_part: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record`` (1,125 s to its last check)::

    PASS  bench        12 of 12 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  slack        36 of 36 items passed, 361 s
    PASS  gatesim      18 of 18 items passed, 951 s
    PASS  drc          3 of 3 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1039 s
    PASS  ir           2 of 2 items passed, 1125 s
    figures: synth_cells=80982 die_area_um2=38129 core_area_um2=37260
      cell_area_um2=13537 wire_length_um=7.2709e+05 power_mw=82.098
      period_ns=0.709 setup_slack_ns=0.017721 hold_slack_ns=0.010667

The routed partition of this run is drawn in ``runs/fpd_part_final_df5e5cf.png``
(the final stage's picture). The make target was stopped after this step, because the top's slack check
had already failed on the same layout (``runs/top_route_repairs.rst``), so the
top's whole run and the own checks were not made on this commit. The partition
grows from 75,704 to 80,982 synthesized cells with the two-way normalization
and the wider bank registers.

Sign-off run of 2eb9d2c
-----------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 2eb9d2c,
with ``build/`` empty. The partition's DEF is byte-identical to release 1.0's
(compared with ``cmp``); its run took 18 minutes (1,084 s to its last check)
and ended ``SIGNOFF PASS fpd_part: 28 passed``, with setup +16.1 ps at SS,
hold +10.6 ps at FF, IR drop 0.65%, port register skew 24.3 ps, clock slew
26.6 ps and 89,180 placed cells.

``signoff run signoff/fpd_part.toml --release`` with its own ``--out``, in the
same clone after that run, took 42 minutes (2,525 s to its last check) and
ended ``SIGNOFF PASS fpd_part: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with the release bars ``goals`` (2 of 2) and
``record`` (14 of 14 figures within their tolerance of ``runs/signoff.csv``)
passed; its ``report.json`` says ``"release": true`` and lists no check as
not run::

    PASS  slack        36 of 36 items passed, 846 s
    PASS  ir           2 of 2 items passed, 1709 s
    PASS  gatesim      18 of 18 items passed, 2102 s
    PASS  drc          3 of 3 items passed, 2425 s
    PASS  mutants      2 of 2 items passed, 2525 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s

Release 1.0
-----------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 161e9dd,
with ``build/`` empty: both levels were built from the RTL, and the partition's
DEF came out byte-identical to that of the layouts on which the closure runs
were judged. The partition's run took 21 minutes beside the top's layout and
ended SIGNOFF PASS::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=75704 die_area_um2=38129 power_mw=82.132 setup_slack_ns=0.016126 hold_slack_ns=0.010583
    SIGNOFF PASS fpd_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other figures of its ``report.json``: IR drop 0.649% (4.54 mV), port
register skew 24.3 ps, clock slew 26.6 ps, utilization 65.3%, 89,180 placed
cells, 722,873 um of wire, 0 router violations, lines 90.9% and branches
91.0%, mutants 86.7% (control 100%). The scan enable, which the run on the
grid's first layout failed at 37 pins, now passes with the route stage's
repair of the held nets. The lock check was N/A, since the clone had no copy
of the locked files beside it; the run writes the record rather than compare it.

Run on the grid's first layout
------------------------------

``signoff run signoff/fpd_part.toml -j 4 --record`` on the partition of
commit 6fa54f0 (M5 straps every 6.48 um with the SRAM pin clearance, the supply pins as
rows of 5.4 um shapes, inputs budgeted from -15 ps to 310 ps), built by ``make
final-part``. Every figure of the run came out as in the run on fb80300
below, though the slew item now counts 37 pins where that run counted 17. Wall time 49 minutes beside two layout
runs. The verdict was SIGNOFF FAIL on the scan enable slew alone:

::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 37 pins over; worst u_whiten.tone_store[118]$_DFFE_PP_/SE 0.4596 ns (at most 0.32)
          fail slew/shift/SS: 37 pins over; worst u_whiten.tone_store[118]$_DFFE_PP_/SE 0.4596 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=75704 die_area_um2=38129 power_mw=82.132 setup_slack_ns=0.016126 hold_slack_ns=0.010583
    SIGNOFF FAIL fpd_part (not signed off): 26 passed; failed: electrical

All 26 other checks passed. The scan enable slew was listed on fb80300 with
17 pins and is listed again as ``fpd_part:electrical``; the run failed rather
than ended open because the list did not hold that row.

Run on fb80300
--------------

``signoff run signoff/fpd_part.toml -j 8`` on commit fb80300, with the
partition built by ``make final-part``: M5 straps every 6.48 um, the outline
as frozen, inputs budgeted from -15 ps to 310 ps, synthesis at high effort
(75,704 cells). Wall time 21 minutes. The verdict was SIGNOFF FAIL:

::

    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 17 pins over; worst g_lane[0].u_twiddle_gate.u_cell/SE 0.42 ns (at most 0.32)
    FAIL  record       12 of 14 items passed
          fail synth_cells: 75704, recorded as 78931 (within 1.58e+03)
    figures: synth_cells=75704 die_area_um2=38129 power_mw=82.132 setup_slack_ns=0.016126 hold_slack_ns=0.010583
    SIGNOFF FAIL fpd_part (not signed off): 27 passed; failed: record; open: electrical

Every other check passed, ir among them (0.65% at worst, fed at the top's
1,269 VDD and 1,316 VSS landings), drc, lvs, gatesim, bench, coverage (90.9%
of lines, 91.0% of branches) and mutants (86.7%, control 100%). The record
failed because ``runs/signoff.csv`` still held the figures of 25baefa; it was
then written from this run's report. The scan enable slew is listed as
``fpd_part:electrical``. An earlier whole run on 99aec0a had failed the
``die_area_um2`` goal at 37,597 um2, since the floorplan still sized the
outline from the netlist.

Commit 5a9644f went back to the former grid (M5 every 10.8 um), because no
top built on the new one then held its port register balance
(``runs/closure_trials.rst``). The grid is back with the tree stage's balance
of the corners' midpoint.

Earlier run on 25baefa
======================

``signoff run signoff/fpd_part.toml -j 12 --record`` on commit 25baefa, with
the partition built again by ``make final-part`` (90,637 cells, routed, filled,
GDS and per-corner views). DEF, LEF and the three timing views came out
byte-identical to those of 109623e and 5d63a91, and so did every figure of the
run. Wall time 32 minutes. The verdict was SIGNOFF OPEN: every check passes but
the static IR drop, which is listed as ``fpd_part:ir``. The run was made again
because a trial layout's run had taken its report folder (see Layout trials).
The four mutants that survived are examined in ``runs/function.rst``: all four
leave the partition's ports unchanged.

The deck's M4.S.2 rule finds 66 marked edges in this layout, at the first
SRAM's west pins. The run's DRC passes because its sampled windows do not
reach them; the top's run does reach them inside ``u_part0`` and ``u_part1``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design, grid, macros
     - pass
   * - equiv, rtl (13,016 registers, 1,134 SRAM inputs proved equal to the RTL)
     - pass
   * - crossings, exceptions, constrained, clocks, sdc, corners, parasitics
     - pass
   * - bench (11/11), coverage (lines 90.9%, branches 90.9%), mutants (86.7%, control 100%)
     - pass
   * - gatesim (16 of 16 runs on the synthesized and the final netlist)
     - pass
   * - slack (36 of 36 items), electrical (13 of 13)
     - pass
   * - lvs, routing (0 router violations), drc (258 rules, 0 judged markers)
     - pass
   * - power: 107.7 mW at TT on ``test=part,part=0`` (65.4 mW in the SRAMs)
     - pass
   * - ir: 17.2% on VDD, 19.0% on VSS against 1%
     - fail, listed
   * - levels, goals, faults, frozen, rebuilt, antenna
     - not applicable

Timing excerpt
--------------

::

    pass setup/func/SS: 0.01016 ns, g_lane[2].u_twiddle.u_cmul.rr_two[4] to ...u_cmul.sum_re[18]
    pass hold/func/SS: 0.034041 ns, g_lane[1].u_lane.select_product[2] to ...acc_im[1][18] (scan input)
    pass hold/func/FF: 0.013312 ns, u_whiten.g_cov[2].u_bank.peak[0][5] to u_whiten.u_fwd.tag_pipe[3][18] (scan input)
    pass setup/shift/SS: 6.7215 ns
    pass port_skew/func/SS/clk_core: 0.019206 ns (at most 0.03545), 0 of 206 port registers over
    pass slew/func/SS: worst 0.3002 ns (at most 0.32)

IR drop
-------

The partition is fed only at the 15 bump sites of each rail that lie over
``u_part0``, each moved onto the nearest M6 strap of its net
(``scripts/partition_sources.py``). The grid ends on M6 (0.288 um straps every
5.4 um, M5 straps every 10.8 um), so the current of a 50 um bump cell runs
sideways in M6 and M5::

    fail drop/VDD: 17.188 % (at most 1), 120 mV at clkbuf_leaf_52_clk_core (141.534, 2.97)
    fail drop/VSS: 19.47 % (at most 1), 136 mV at clkbuf_leaf_187_clk_core (213.948, 145.8)

With the bump lattice moved onto the top's M9 straps (commit e8128f7), the feed
points over ``u_part0`` moved by up to 7.3 um, and ``signoff run
signoff/fpd_part.toml --only power,ir`` on that commit gave::

    fail drop/VDD: 17.156 % (at most 1), 120 mV at clkbuf_leaf_52_clk_core (141.534, 2.97)
    fail drop/VSS: 19.017 % (at most 1), 133 mV at clkbuf_leaf_187_clk_core (213.948, 145.8)

Earlier run
-----------

The first whole run of this session (commit 49d3752's layout) failed
``structure`` on two unread inputs, ``electrical`` on three ports without a
buffer and ``gatesim`` on the final netlist, where the partition bench set its
inputs in the time step of the clock edge. The first two were fixed in the flow
and the sign-off configuration, the third in the bench (inputs 100 ps after the
edge).
