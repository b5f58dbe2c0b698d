Top layout with the whitening repairs
=====================================

``make final-top`` in clean clones, with the partition of commit 23648a3
(g in Q6.9) built by the same make. The top's RTL is that of ae2b28a. Figures
are the flow's own (SS setup, hold the worse of SS and FF, placement
parasitics up to the tree, global-route parasitics, then extraction).

The top stopped at its routed stage: global routing left 19 gcell boxes one
track over (20 tracks on 20 edges, none short of tracks), against an entry
limit of 16. Eleven boxes lie at the east end of channel B, x 254.8 to 260.5 um
and y 477.7 to 490.2 um, among the stations of ``u_part2`` and ``u_part3``.
Hold repair had put about 800 buffers in that corner (300 after the tree),
against 14 in a run with the partition of ed3ae5e, on the return paths from
the partitions into their stations. The tree builder reaches the partition pins
at 375 ps (SS) and the stations at up to 891 ps, so at FF a station register
is clocked about 120 ps after the partition's own registers (partition pin 277
ps plus 133 to 171 ps inside, against 569 ps), and each return bit needs about
six buffers.

.. list-table:: Top stages, commit 23648a3 with two changes tried
   :header-rows: 1

   * - Run
     - Tree latency (ps, SS)
     - Cells after tree, global route
     - Overflow boxes
     - Routed setup, hold (ps)
     - ECO setup, hold (ps)
   * - Release 1.1 layout rebuilt (391b312)
     - 331 to 727
     - 37,010, 39,141
     - 6
     - not run
     - not run
   * - As built, limit 16
     - 406 to 812
     - 39,002, 44,482
     - 19, stopped
     - not run
     - not run
   * - Sink clusters of at most 32
     - 396 to 790
     - 38,378, 42,948
     - 11
     - +2.3, not read
     - -15.5, +10.2
   * - As built, limit 20 (df5e5cf)
     - 406 to 812
     - 39,002, 44,482
     - 19
     - +4.2, +10.0, router violations 0
     - +16.4, +10.0

Smaller sink clusters spread the tree and kept fewer hold buffers, but the ECO
stage ended 15.5 ps short of setup, so the tree stays as the builder makes it.
With the entry limit at 20 the detailed router absorbed all 19 boxes and left
no violation, so df5e5cf sets the limit to 20. The limit still stops a global
route with more.

Sign-off's slack check on that layout
-------------------------------------

``signoff run signoff/fpd_top.toml --only slack,electrical`` with its own
``--out`` on the layout of df5e5cf (20 minutes)::

    PASS  electrical   13 of 13 items passed, 1213 s
    FAIL  slack        33 of 36 items passed, 1213 s
      fail setup/func/SS: -0.023174 ns (at least 0), u_ret_station2.out_busy$_DFF_P_/QN
        to u_occ_ctrl.busy$_DFF_P_/D; 4 of 22070 endpoints miss, by 0.05582 ns in all
      fail hold/func/FF: -0.008078 ns (at least 0), fh_tlast to
        u_fh_rx.in_progress$_DFFE_PP_/D; 19 of 22063 endpoints miss, by 0.04005 ns in all
      fail hold/shift/FF: -0.007535 ns (at least 0), fh_tlast to
        u_fh_rx.in_progress$_DFFE_PP_/D; 19 of 22098 endpoints miss

The router's timer read the same setup path at +28.1 ps. The difference sits
in the clock: sign-off reaches the station's register at 910 ps and the router
at 869 ps, and both go through ``wire4246``, a buffer in channel B whose net
runs about 160 um down the strip to ``clkbuf_7_2_0_clk_core`` at the notch
corner (113 ps through that buffer at sign-off). The ports' registers of the
fronthaul hang on the same branch, so at FF sign-off clocks them 84 ps after
the port reference, where the router's port groups had placed them near it;
hence the hold misses on ``fh_tdata``, ``fh_tlast`` and their kin. The other
four setup misses are the return stations' outputs into the combiner and the
occasion control.

Two tree changes were tried on the same inputs, each with its ECO stage:
buffers at most 60 um apart (latency 491 to 783 ps, 39,222 cells, ECO stage
-14.9 ps on ``rpt_tready`` to the report registers) and at most 100 um apart
(latency 445 to 761 ps, 39,070 cells, overflow 6, ECO stage -7.3 ps on
``rpt_tready`` to ``beat[2]``). Neither closes at the router's own figures, so
neither went to sign-off.

ECO on the routed database
--------------------------

Since 80492fc the ECO stage splits listed clock nets and pads listed
registers before its first extraction, and the top's settings list the net
from ``wire4246`` to ``clkbuf_7_2_0_clk_core``, with a ``BUFx6f`` at
(265.0, 416.0) in the strip, and one ``BUFx2`` in front of each of three
fronthaul registers. Both tries ran on the layout of df5e5cf:

.. list-table:: Sign-off's slack check on the top
   :header-rows: 1

   * - Layout
     - ECO stage, router's timer
     - Sign-off setup, SS
     - Sign-off hold, FF
   * - df5e5cf
     - +16.4, +10.0 ps
     - -23.2 ps, 4 endpoints
     - -8.1 ps, 19 endpoints
   * - Clock net split
     - +18.0, +10.1 ps
     - met
     - -2.4 ps, 3 endpoints (``fh_tvalid``, ``fh_tdata[13]``, ``fh_tdata[34]``)
   * - Split and three hold pads (80492fc)
     - +18.5, +10.1 ps
     - +2.0 ps (36 of 36 items met)
     - +1.8 ps

The three padded paths keep 84 to 149 ps of setup at SS. On the padded
layout sign-off's clock check still fails (``signoff run ... --only
slack,clocks``, 33 minutes)::

    FAIL  clocks       13 of 16 items passed, 1949 s
      fail port_skew/func/SS/clk_core: 0.041294 ns (at most 0.03545),
        u_fh_rx.in_data[51]$_DFF_P_/CLK at 0.7302, mean 0.6889;
        59 of 146 port registers over
      fail port_skew/func/TT/clk_core: 0.03958 ns, 51 of 146 over
      fail port_skew/func/FF/clk_core: 0.03626 ns, 21 of 146 over

The fronthaul's port registers hang on the split branch, and sign-off still
reads them up to 41 ps after the mean clock arrival, where the ECO stage's
port groups, balanced on the router's extraction, read them within 24 ps.

Two changes on top of the padded layout were tried for the skew, neither
landed:

* A BUFx12f at the split (9e69b46, reverted in the next commit): ECO stage
  +18.4 and +10.1 ps, then sign-off's slack check failed hold at FF on 20
  fronthaul inputs (-3.2 ps, ``fh_tuser[6]`` to ``u_fh_rx.in_user[6]``); its
  clock check was not reached.
* The ECO stage's port window at 12 ps instead of 24: the stage itself ended
  with hold at -5.7 ps by the router's timer, so it went no further.

``runs/fpd_top_final_80492fc.png`` is the final stage's picture of the padded
layout, built from the clock tree stage on with the flow files of 80492fc in a
copy of the df5e5cf build. The names in the settings hold for the tree of this layout alone, and a change upstream of the
ECO stage needs the list read again. On the padded layout the own checks pass
but flat-budgets (listed in ``signoff/pending``), and both final netlists are
equivalent to the RTL.

Not done: the tree's late stations were not moved toward the partitions'
latency, which is what the flat-budgets miss comes from. The top has 44,525 cells after the ECO stage, 5,076 more than release
1.1 (39,449), nearly all of them hold buffers.
