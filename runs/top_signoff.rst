Top sign-off run
================

Sign-off run of 7ff2399 (release 1.2)
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 7ff2399,
with ``build/`` empty, on 2026-12-26. The clone's top is byte-identical to the
working tree's at the ECO and final stages (DEF compared by ``sha256sum``).
The top's run took 90 minutes (5,399 s to its last check) and passed all 28
checks that apply; an excerpt of its log::

    PASS  structure    7 of 7 items passed, 67 s
    PASS  gatesim      24 of 24 items passed, 489 s
    PASS  mutants      2 of 2 items passed, 1328 s
    PASS  electrical   13 of 13 items passed, 2226 s
    PASS  slack        36 of 36 items passed, 2228 s
    PASS  clocks       16 of 16 items passed, 3006 s
    PASS  drc          3 of 3 items passed, 3148 s
    PASS  lvs          7 of 7 items passed, 4056 s
    PASS  ir           2 of 2 items passed, 4573 s
    PASS  routing      6 of 6 items passed, 5399 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=31372 ... power_mw=352.78 period_ns=0.709 setup_slack_ns=0.018367 hold_slack_ns=0.009202 ... occasion_cycles_x_lanes=1.2532e+05
    SIGNOFF PASS fpd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Other figures of its ``report.json``: setup +18.4 ps at SS (``rpt_tready``
to ``u_backend.u_report.beat[2]``), hold +9.2 ps at FF (``rpt_tready`` to
``u_backend.u_report.rpt_tvalid``), port register skew 16.4 ps (limit
35.45 ps), clock slew 34.1 ps, clock latency 639 ps, IR drop 0.89%
(6.25 mV), 39,074 placed cells, utilization 58.3%, 0 router and DRC
violations, lines 99.4%, branches 98.5%, mutants 100% (control 75%), 354,080
cells over all levels. ``lock`` was not applicable in the clone, which has no
locked sign-off folder beside it. ``runs/fpd_top_final_7ff2399.png`` is the final stage's
picture of this layout.

The own checks of the same run all passed: scan-shift (36 chains at the top,
8 in the partition), reset-sim, bus-stages, layout-targets, flat-timing
(``runs/flat_timing.rst``) and flat-budgets, with ``signoff/pending`` empty.

Release run of 7ff2399
----------------------

``signoff run signoff/fpd_top.toml --release`` with its own ``--out``, in the
same clean clone after its ``make signoff`` run, on the same layouts, with an
empty ``HOME``. It took 108 minutes (6,484 s to its last check; ``make
handoff`` ran beside it for its first 15 minutes) and passed all 29 checks
that apply, the release bars among them; an excerpt of its log::

    PASS  gatesim      24 of 24 items passed, 632 s
    PASS  mutants      2 of 2 items passed, 1439 s
    PASS  lvs          7 of 7 items passed, 3228 s
    PASS  slack        36 of 36 items passed, 3454 s
    PASS  drc          3 of 3 items passed, 3510 s
    PASS  clocks       16 of 16 items passed, 4246 s
    PASS  ir           2 of 2 items passed, 5652 s
    PASS  routing      6 of 6 items passed, 6484 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fpd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its ``report.json`` says ``"release": true`` and lists no check as not run.
``record`` compared the run's 19 figures with ``runs/signoff.csv`` as the
``--record`` run had written it, each within its tolerance; ``levels`` read
the partition's PASS from the same clone's ``build/signoff/fpd_part``. The
figures equal those of the ``--record`` run.

Run of 5911d63, stopped
-----------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 5911d63
(bus stations' leaves at the mean, final SPEF from OpenROAD's extraction),
with ``build/`` empty, on 2026-12-26. The partition passed (27 passed, as in
``runs/part_signoff.rst``). The top's run failed one check and was stopped at
76 minutes, before ``drc`` and ``routing``, once the ECO stage had been
mended::

    PASS  gatesim      24 of 24 items passed, 511 s
    PASS  mutants      2 of 2 items passed, 1093 s
    PASS  ir           2 of 2 items passed, 2896 s
    FAIL  electrical   11 of 13 items passed, 3281 s
          fail slew/func/SS: 4 pins over; worst _34991_/B 0.3315 ns (at most 0.32), _34811_/A 0.329 ns (at most 0.32)
          fail slew/shift/SS: 4 pins over; worst _34991_/B 0.3315 ns (at most 0.32), _34811_/A 0.329 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 3285 s
    PASS  lvs          7 of 7 items passed, 4217 s
    PASS  clocks       16 of 16 items passed, 4540 s
    PASS  sdc          23 of 23 items passed, 4540 s

The four pins are the loads and the output of ``_34810_``, an INVx1 that
drives 19 fF over about 230 um in the SE block. The router's timer read 41 ps
at ``_34991_/B`` on OpenROAD's SPEF of that layout, and OpenROAD's timer
331.5 ps, as sign-off did, so no repair had seen it. Since 7ff2399 the ECO
stage checks slew on OpenROAD's timer (``flow/rcx_slew.tcl``) and sizes such
drivers up (``runs/top_route_repairs.rst``).

Sign-off run of b3600eb (release 1.2)
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit b3600eb,
with ``build/`` empty, on 2026-12-25. The top's run took 86 minutes (5,152 s
to its last check) and passed all 28 checks that apply; an excerpt of its
log::

    PASS  structure    7 of 7 items passed, 58 s
    PASS  gatesim      24 of 24 items passed, 485 s
    PASS  drc          3 of 3 items passed, 2771 s
    PASS  electrical   13 of 13 items passed, 3368 s
    PASS  slack        36 of 36 items passed, 3370 s
    PASS  clocks       16 of 16 items passed, 3842 s
    PASS  ir           2 of 2 items passed, 4332 s
    PASS  routing      6 of 6 items passed, 5152 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=31372 ... power_mw=352.85 period_ns=0.709 setup_slack_ns=0.003173 hold_slack_ns=0.008086 ... occasion_cycles_x_lanes=1.2532e+05
    SIGNOFF PASS fpd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Other figures of its ``report.json``: setup +3.2 ps at SS
(``u_ret_station3.out_error`` to ``u_occ_ctrl.covariance_late``; the next
are +6.1 ps into ``u_combiner.in_data[3][47]`` and +9.6 ps from
``rpt_tready`` to ``u_backend.u_report.rpt_tdata[61]``), hold +8.1 ps at FF,
port register skew 33.8 ps (limit 35.45 ps), clock slew 34.2 ps, clock
latency 689 ps, IR drop 1.00% (7.01 mV), 44,603 placed cells, utilization
58.4%, 0 router and DRC violations, lines 99.4%, branches 98.5%, mutants
100% (control 75%), 354,080 cells over all levels. ``lock`` was not
applicable in the clone, which has no
locked sign-off folder beside it. The ECO stage of this
build is byte-identical to the working tree's, on which
``signoff run signoff/fpd_top.toml --only slack,clocks`` had read the same
setup, hold and port skew (``runs/top_route_repairs.rst``).
``runs/fpd_top_final_b3600eb.png`` is the final stage's picture of this
layout.

The own checks of the same run: scan-shift, reset-sim, bus-stages and
layout-targets passed; flat-budgets failed as listed (``tone_valid`` 367 ps
and ``occ_cmd`` 368 ps into ``u_part2`` and ``u_part3`` against 310 ps);
flat-timing failed with setup -0.2 ps at SS on ``rpt_tready`` to
``u_backend.u_report.rpt_tdata[61]``, the one violating endpoint, and had no
pending row then. Flat timing reads the top by the final stage's SPEF, the
router's extraction, and counts the top's port delays from
``u_backend.u_cfar.profile[48][29]`` at 733.5 ps; its other sessions passed
(hold +9.6 ps at FF, boundary paths at +21.8 ps or more). Both misses are
listed in ``signoff/pending``.

Sign-off run of 2eb9d2c
-----------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 2eb9d2c,
with ``build/`` empty. The top's run took 88 minutes (5,292 s to its last
check) and passed all 29 checks that apply; an excerpt of its log::

    PASS  structure    7 of 7 items passed, 72 s
    PASS  gatesim      20 of 20 items passed, 404 s
    PASS  drc          3 of 3 items passed, 2971 s
    PASS  ir           2 of 2 items passed, 4035 s
    PASS  electrical   13 of 13 items passed, 4207 s
    PASS  slack        36 of 36 items passed, 4209 s
    PASS  clocks       16 of 16 items passed, 4825 s
    PASS  routing      6 of 6 items passed, 5292 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=31237 ... power_mw=352.5 period_ns=0.709 setup_slack_ns=0.006126 hold_slack_ns=0.009877 ... occasion_cycles_x_lanes=1.2532e+05
    SIGNOFF PASS fpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Other figures of its ``report.json``: setup +6.1 ps at SS (``rpt_tready`` to
``u_backend.u_report.beat[0]``), hold +9.9 ps at FF (a scan path between two
report registers), IR drop 0.89% (6.24 mV), port register skew 30.1 ps, clock
slew 35.8 ps, clock latency 702 ps, 39,449 placed cells, utilization 58.3%, 0
router and DRC violations, lines 95.8%, branches 95.3%, mutants 100%
(control 70%). The layout differs from release 1.0's only in the ECO stage,
whose trim now reads input paths against each corner's own port reference,
may make a hold cell faster where none may go, and runs again after the
repair (``runs/closure_trials.rst``). The sign-off slack run on the
worktree's byte-identical layout read the same +6.1 ps and +9.9 ps.
``runs/fpd_top_final.png`` is this run's routed top, drawn by the final stage
(``flow/picture.tcl``).

Release run of 2eb9d2c
----------------------

``signoff run signoff/fpd_top.toml --release`` with its own ``--out``, in the
same clean clone after its ``make signoff`` run, on the same layouts. It took
98 minutes (5,864 s to its last check) and passed all 30 checks that apply,
the release bars among them; an excerpt of its log::

    PASS  gatesim      20 of 20 items passed, 398 s
    PASS  mutants      2 of 2 items passed, 901 s
    PASS  slack        36 of 36 items passed, 2498 s
    PASS  clocks       16 of 16 items passed, 3823 s
    PASS  lvs          7 of 7 items passed, 4242 s
    PASS  drc          3 of 3 items passed, 4278 s
    PASS  ir           2 of 2 items passed, 5217 s
    PASS  routing      6 of 6 items passed, 5864 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=31237 ... power_mw=352.5 period_ns=0.709 setup_slack_ns=0.006126 hold_slack_ns=0.009877 ... occasion_cycles_x_lanes=1.2532e+05
    SIGNOFF PASS fpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``report.json`` says ``"release": true`` and lists no check as not run.
``record`` compared the run's 19 figures with ``runs/signoff.csv`` as the
``--record`` run had written it, each within its tolerance; ``levels`` read the
partition's PASS from the same clone's ``build/signoff/fpd_part``. The figures
equal those of the ``--record`` run.

Run on the flow of f5c18d4
--------------------------

``make signoff-part SIGNOFF_ARGS=--record`` and then ``make signoff-top
SIGNOFF_ARGS=--record`` in a worktree of commit 1ea1aee carrying the flow of
f5c18d4, on the layouts that its own build made from an empty ``build/``. The
partition is byte-identical to release 1.0's (SIGNOFF PASS, 28 passed). The top
differs from release 1.0 only in its ECO stage, which took out the five
unloaded cells behind ``scan_out[32]`` to ``scan_out[35]`` and one surplus
hold cell on each of 29 input paths. The top's run took 83 minutes::

    PASS  structure    7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.009115 ns (at least 0), rpt_tready to u_backend.u_report.rpt_tdata[0]$_DFFE_PP_/D; 15 of 22068 endpoints miss, by 0.04488 ns in all
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    figures: synth_cells=31237 power_mw=352.5 setup_slack_ns=-0.009115 hold_slack_ns=0.009885 occasion_cycles_x_lanes=1.2532e+05
    SIGNOFF FAIL fpd_top (not signed off): 28 passed; failed: slack

A first start of this run was stopped after seven minutes, when ``structure``
failed only on its pending row, which nothing failed under any more. Both top
rows were then taken out of ``signoff/pending``, so ``slack`` fails here rather
than stays open. Its row is back with the new figure. Other figures of its ``report.json``:
IR drop 0.89% (6.24 mV), port register skew 30.0 ps, clock slew 35.7 ps, clock
latency 702 ps, 39,199 placed cells, utilization 58.3%, 0 router and DRC
violations.

The 15 endpoints are eight ``rpt_tready`` paths into the report registers and
seven fronthaul inputs, each with hold delay cells and +23 to +39 ps of hold at
FF, that the router's timer read at or over the ECO stage's 25 ps setup aim
(``runs/closure_trials.rst``).

Release 1.0
-----------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 161e9dd
(release 1.0). The top's first run in that clone was cut at 43 minutes, when
the machine's disk filled beside it (its parasitics, slack, clocks, electrical
and sdc checks ended in ERROR); ``make signoff-top SIGNOFF_ARGS=--record`` and
``make own-checks`` then ran again in the clone on the same layouts. The second
run took 90 minutes::

    FAIL  structure    6 of 7 items passed
          fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[32], scan_out[33], scan_out[34], scan_out[35]
    FAIL  gatesim      0 of 20 items passed
          fail synth/test=workload: fails from seed3: %Error: fpd_part.sv:515: Assertion failed in fpd_tb.dut.u_u_part3.framing_fault_flagged
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.011858 ns (at least 0), fh_tdata[51] to u_fh_rx.in_data[51]$_DFF_P_/D; 34 of 22068 endpoints miss
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    figures: synth_cells=31237 power_mw=352.51 setup_slack_ns=-0.011858 hold_slack_ns=0.009889 occasion_cycles_x_lanes=1.2532e+05
    SIGNOFF FAIL fpd_top (not signed off): 26 passed; failed: gatesim, structure; open: slack

Other figures of its ``report.json``: IR drop 0.89% (6.24 mV), port register
skew 30.1 ps, clock slew 35.7 ps, clock latency 702 ps, 39,236 placed cells,
utilization 58.3%, 0 router and DRC violations, lines 95.8%, branches 95.3%,
mutants 100% (control 70%).

- ``structure``: the scan stitch disconnects each top scan output from the
  tie that held it low and destroys the tie only where it drives the port's
  net directly. Synthesis had put a buffer between the tie and each of
  ``scan_out[32]`` to ``scan_out[35]``, so four buffers stay, driving
  unloaded nets that keep the ports' names. The netlist writer renames them
  (``net_scan_out_32_``), but sign-off reads them as second drivers of the
  ports. A stitch that removes the buffers with the tie was built: the
  partition came out byte-identical, and the top, rebuilt on it, stopped at
  global route with 18 crowded gcell boxes (limit 16). It is not in the flow,
  and the item is listed as ``fpd_top:structure``.
- ``gatesim``: the partition's framing assertion looked two cycles back
  without regard to a reset in that window, and seed 3's random start state
  gave a framing fault during the reset, which the reset clears from the
  flag. The assertion now skips a fault seen during a reset or an open; with
  it, ``signoff run signoff/fpd_top.toml --only gatesim,structure`` on the
  release netlists passed gatesim 20 of 20 (structure failed as above), and
  the partition's bench and design groups passed. The synthesized netlists
  are unchanged by it.
- ``slack``: as on the closure layouts (``runs/closure_trials.rst``), the
  fronthaul inputs carry hold delay cells and their port groups sit early at
  SS and late at FF.

Run on 28b20a1
--------------

``signoff run signoff/fpd_top.toml -j 12 --record`` on commit 28b20a1, with the
top as ``make final-top`` builds it from that commit (the layout of 0f8e71e:
the ECO stage of 8ac1949, 40,025 cells, GDS with the four partitions merged)
and the partition's whole run on 25baefa under ``build/signoff/fpd_part``.
Wall time 142 minutes. The verdict was SIGNOFF OPEN: 24 checks passed, and
``ir``, ``drc``, ``clocks``, ``electrical`` and ``levels`` failed only on
their listed items, with the same figures as the first whole run on 0f8e71e
(153 minutes, SIGNOFF FAIL, because ``clocks`` and ``drc`` were not listed
then). The causes of the two DRC rules and the trials against the other
misses are in the Layout trials record.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, grid, placement, macros, corners, parasitics, sdc, constrained, exceptions, goals
     - pass
   * - equiv, rtl (33,221 compare points, 345 of them on 20,000 random cycles)
     - pass
   * - crossings (the scan inputs into the partition chains listed as static in func)
     - pass
   * - bench (14/14), coverage (lines 95.8%, branches 95.3%)
     - pass
   * - mutants: 30 of 30 (100%), control 14 of 20 (70%, the bar); the six control survivors are examined in ``runs/function.rst``
     - pass
   * - gatesim (20 of 20 runs on the synthesized and the final netlist)
     - pass
   * - slack (36 of 36 items): setup +13.9 ps at SS on ``rpt_tready`` paths, hold +8.5 ps at FF
     - pass
   * - power: 462.7 mW at TT, each partition at the 107.7 mW of its own run
     - pass
   * - routing (0 router violations), lvs (the four partitions at their places in the GDS)
     - pass
   * - ir: 6.54% on VDD, 12.65% on VSS against 2%
     - fail, listed (``fpd_top:ir``)
   * - electrical: slew at 250 scan enable pins at SS (worst 0.428 ns against 0.32 ns)
     - fail, listed (``fpd_top:electrical``)
   * - clocks: port register skew 50.4 ps at SS and 36.6 ps at FF against 35.45 ps; clock slew 63.9 ps at TT against 60 ps on 3 pins
     - fail, now listed (``fpd_top:clocks``)
   * - drc: V6.S.1-2-3 at 63,692 places, M4.S.2 at 18, on 572 of 2,860 windows
     - fail, now listed (``fpd_top:drc``)
   * - levels: the partition's run says OPEN
     - fail, listed (``fpd_top:levels``)
   * - frozen, rebuilt, antenna, faults
     - not applicable

Excerpts
--------

::

    pass setup/func/SS 0.013918 ns, rpt_tready to u_backend.u_report.rpt_tdata[13]$_DFFE_PP_/D
    pass hold/func/FF 0.008548 ns, ahb_haddr[8] to u_ahb_regs.word[6]$_DFFE_PP_/D
    pass setup/shift/SS 0.468 ns
    fail port_skew/func/SS/clk_core: 0.05037 ns (at most 0.03545),
         u_backend.u_report.report_accepted$_DFF_P_/CLK at 0.7293, mean 0.679; 48 of 146 port registers over
    fail port_skew/func/FF/clk_core: 0.03664 ns (at most 0.03545), 21 of 146 port registers over
    fail slew/func/TT: 63.874 ps (at most 60), u_backend.u_report.report_accepted$_DFF_P_/CLK; 3 of 10910 pins over
    fail slew/func/SS: 250 pins over; worst u_backend.u_report.rpt_tdata[12]$_DFFE_PP_/SE 0.4283 ns (at most 0.32)
    fail drop/VDD: 6.5373 % (at most 2), 45.8 mV at u_part3 (131.976, 565.65)
    fail drop/VSS: 12.647 % (at most 2), 88.5 mV at u_part0 (131.976, 79.65)
    fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (13.85, 58.88) in fpd_top and 17 more
    fail rule/V6.S.1-2-3: 63692 of 'Min. spacing between V6 : 45nm' at (314.08, 203.58) in fpd_top and 63691 more

What the new misses point to
----------------------------

- Port skew: the flow hung the port register groups within 15.2 ps of the mean
  at the clock tree stage, by its own timer. After routing, sign-off's arrivals
  spread them to 50 ps; a ``--only`` run on the first ECO layout gave 49.5 ps.
  The routed layout before any ECO was not measured for them. The groups need
  to be balanced on routed, extracted arrivals, which is not done yet.
- V6 spacing: the grid's M6 to M7 via arrays use ``-cut_pitch 0.078``, which
  leaves V6 cuts closer than the deck's 45 nm. The grid's via pitch is not
  changed yet; any change needs a new top layout.
- M4 spacing: 18 markers near (13.9, 58.9), over ``u_part0``; not examined
  yet.

Earlier run
-----------

The whole run on 6fce9ad (layout of 0674c6f) was stopped while its DRC had
done 160 of 572 windows. Its timing reports showed the three misses that the
ECO stage was written for: setup -2.3 ps on ``rpt_tready`` paths, hold -34.3
ps in shift at FF on ``scan_in[33]`` and ``scan_in[34]``, and slew at 410 scan
enable pins (``runs/top_route.rst``). Its gate-level runs stopped on partition
assertions before reset, which the RTL changes of 124cfb7 and 109623e cured.
