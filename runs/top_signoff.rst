Top sign-off run
================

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
