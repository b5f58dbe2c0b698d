Top sign-off run
================

``signoff run signoff/fpd_top.toml -j 8 --record`` on commit 6fce9ad with the
top built by ``make final-top`` (layout of 0674c6f, GDS streamed again with the
partition's abstract by its full path). The run did not finish: its DRC ran
window by window (160 of 572 windows after 37 minutes) and the run was
stopped, so it has no verdict and wrote no report. The timing, routing and electrical checks were run on the same
layout by ``signoff run ... --only
slack,clocks,electrical,sdc,exceptions,constrained,corners,parasitics,routing``
beside it (below).

Checks the whole run finished
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, grid, placement, macros
     - pass
   * - equiv; rtl (101 of 101 outputs and 10,968 of 11,268 registers' next states proved equal to the RTL, clocks and resets of 10,554 of 10,554, 744 SRAM inputs, no difference in 64 random runs of 20,000 cycles)
     - pass
   * - crossings (the scan inputs into the partition chains listed as static in func)
     - pass
   * - bench (14/14), coverage (lines 95.8%, branches 95.3%)
     - pass
   * - mutants: 29 of 30 (96.7%), control 14 of 20 (70%, the bar)
     - pass
   * - lvs (the four partitions at their places in the GDS)
     - pass
   * - gatesim: 0 of 20; every run stops at time 0 on a partition assertion from random register states
     - fail, listed as ``fpd_top:gatesim``
   * - drc, power, ir, and the checks after them
     - not finished

An earlier run on the same layout, stopped when its GDS was found wrong,
failed ``structure`` (unread AHB and tuser inputs, constant AHB outputs, now
listed with reasons), ``lvs`` (u_part0 and u_part2, mirrored, out of place in
the GDS, since fixed in the stream) and ``crossings`` (scan inputs into the
partitions, now listed).

Timing beside the run
---------------------

The timing-only run had written its reports for func at SS, TT and FF and for
shift at SS when it was stopped; it had not printed its verdicts. From
those reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``)::

    Startpoint: rpt_tready (input port clocked by clk_core)
    Endpoint: u_backend.u_report.rpt_tdata[9]$_DFFE_PP_
                                           -0.0023   slack (VIOLATED)
    Endpoint: u_backend.u_report.rpt_tdata[36]$_DFFE_PP_
                                           -0.0020   slack (VIOLATED)
    Endpoint: u_backend.u_report.rpt_tdata[24]$_DFFE_PP_
                                           -0.0003   slack (VIOLATED)
    func FF hold: worst                     0.0104   slack (MET)

These three setup misses are listed as ``fpd_top:slack``.
