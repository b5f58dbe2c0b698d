Hand-off views
==============

``make handoff`` was last run in the clean clone of commit 7ff2399 that had
run ``make signoff SIGNOFF_ARGS=--record`` with ``build/`` empty (README,
section Release 1.2), after that run. It took the final stages of that build
(stamps ``done.f068908c5e8a5a4d`` of the partition and
``done.af7924b78e43c406`` of the top) and rebuilt none. Every check passed
and ``build/handoff/manifest.tsv`` listed 95 files; it is kept as
``runs/handoff_manifest.tsv``. Its header says "with local changes": the only
change in the clone was ``runs/signoff.csv``, which the ``--record`` run had
written. ``make handoff-doc`` then wrote ``doc/integration.rst`` from these
views and both levels' ``report.json`` of the same clone's sign-off run.

Earlier releases' views (clean clones of b3600eb, 2eb9d2c and 161e9dd) passed
the same checks with 95 files each; on release 1.0's views ``make
handoff-doc`` failed while tracing a scan chain through a clock inverter
cell, which the trace has since followed. The tables below are those of the
clean clone of 7ff2399.


What was built
--------------

Each level's folder holds the GDS, the LEF, the Liberty views at SS, TT and
FF, the netlist and the SPEF, copied from the final stage, and six hand-off
SDC files (``func`` and ``shift`` at each corner) written by
``scripts/handoff_sdc.tcl``. The SPEF is the final stage's own, OpenROAD's
extraction with the platform's rules and cut resistance, as sign-off extracts;
it is not the file that a whole sign-off run writes into its own folder. The
kit has one RC model, so one SPEF serves every corner.

.. list-table::
   :header-rows: 1

   * - View
     - ``fpd_part``
     - ``fpd_top``
   * - GDS (bytes)
     - 136,085,854
     - 377,323,592
   * - Netlist (bytes)
     - 21,925,517
     - 97,896,516
   * - SPEF (bytes)
     - 173,306,115
     - 119,229,295
   * - Abstract
     - 254.448 x 149.850 um, 218 signal pins
     - 436.200 x 645.400 um, 306 signal pins

The constraints that sign-off reads source the sign-off command's ``sdc.tcl``
for their port reference, which an integrator does not have. The hand-off SDC is
made in one OpenROAD session per level, mode and corner: the routed netlist
and its SPEF are read with that corner's Liberty, the sign-off constraints
are read as sign-off reads them after the clock tree, and the result of
``at_mean_arrival`` is written out as ``-clock CLOCK -reference_pin PIN``
wherever it is expanded.
The source line becomes ``set_propagated_clock [all_clocks]``. The mean
arrival and the pin's own arrival are kept in the file's header.

.. list-table:: Reference pins, ``clk_core``
   :header-rows: 1

   * - Level
     - Mode
     - SS mean (ps)
     - TT mean (ps)
     - FF mean (ps)
     - Registers counted
     - Worst pin to mean (ps)
   * - ``fpd_part``
     - func
     - 314.34
     - 220.35
     - 167.97
     - 13,357
     - 0.80
   * - ``fpd_part``
     - shift
     - 314.41
     - 220.20
     - 167.66
     - 7,453
     - 0.73
   * - ``fpd_top``
     - func
     - 638.59
     - 474.38
     - 378.23
     - 10,735
     - 0.00
   * - ``fpd_top``
     - shift
     - 653.18
     - 480.56
     - 379.48
     - 2,771
     - 0.02

``clk_fabric`` at the top counts 176 registers in both modes, with means of
88.67, 63.13 and 49.05 ps at SS, TT and FF. The means are those of the
handed-off SPEF, OpenROAD's extraction; sign-off's own extraction of the
routed top read the same ``clk_core`` mean at SS (638.59 ps, its clock
latency in the 7ff2399 run).


Checks
------

Each hand-off SDC was read alone against the level's delivered netlist, in a
fresh OpenROAD session with the kit's Liberty of its corner (and the
partition's delivered LEF and Liberty at the top). ``scripts/handoff_sdc_check.py``
fails on a ``source`` line or a call of ``at_mean_arrival`` or ``mean_clock_arrival`` in the file, on any
warning or error while the file is read (an unknown object shows only as a
warning), on either procedure defined after it, and on any difference between
the constraints as OpenSTA writes them back and those of the sign-off
session. All 12 passed. The first attempt failed this comparison at TT and FF
on the order of two equal derates, which varies between sessions, so the
comparison now counts the lines regardless of their order.

``scripts/handoff_read.tcl`` then read each level as an integrator would:

* the level's LEF and its three Liberty views beside the kit's tech LEF
  alone, with the same 218 (partition) and 306 (top) signal pins in the LEF
  and in each view;
* the netlist linked to the kit's cell LEFs and slow Liberty, at the top with
  the partition's delivered LEF and Liberty under its four instances
  (``u_part0`` to ``u_part3``), then the SPEF and the ``func`` SDC at SS;
* the GDS in KLayout (``scripts/handoff_gds.py``), with one top cell inside
  the abstract's outline, and no cell without layout but the SRAMs.

::

    HANDOFF READ fpd_part netlist SPEF: every loaded driver annotated, 22 drivers without a load
    HANDOFF READ fpd_part netlist setup WNS at SS, func, hand-off SDC: worst slack max 17.7
    HANDOFF GDS fpd_part 263 cells, without layout: fakeram_256x128, fakeram_256x64
    HANDOFF READ fpd_top netlist block fpd_part: 4: u_part0 u_part1 u_part2 u_part3
    HANDOFF READ fpd_top netlist SPEF: every loaded driver annotated, 129 drivers without a load
    HANDOFF READ fpd_top netlist setup WNS at SS, func, hand-off SDC: worst slack max 18.4
    HANDOFF GDS fpd_top extent 0.000 0.000 436.200 645.400 um, LEF size 436.200 x 645.400 um
    HANDOFF GDS fpd_top 307 cells, without layout: fakeram_256x128, fakeram_256x64
    HANDOFF MANIFEST 95 files in build/handoff/manifest.tsv

The drivers without a load are unused carry and sum outputs of adder cells.
The slack is the read-back session's own, with the handed-off SPEF and the
hand-off SDC; sign-off read the same +17.7 ps and +18.4 ps.


Bad inputs
----------

Each check was seen to fail once on a copy of a good view of an earlier build
(the checks' scripts have not changed since):

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Partition SDC with ``tone_valid`` renamed ``tone_vld``
     - FAIL: ``[WARNING STA-0366] port 'tone_vld' not found``, 2 constraints of sign-off missing
   * - Top SDC with ``ahb_hsel`` renamed ``ahb_sel``
     - FAIL: ``[WARNING STA-0366] port 'ahb_sel' not found``, 2 constraints of sign-off missing
   * - Partition SDC with a reference pin that does not exist
     - FAIL: ``[WARNING STA-0363] pin ... not found``, then ``STA-0130`` and exit code 1
   * - Partition SDC with ``sdc.tcl`` sourced again
     - FAIL: line 1 sources a file, ``at_mean_arrival`` and ``::clock_arrival`` defined
   * - Partition SDC with the tone bus budget at 350 ps
     - FAIL: 81 constraints of sign-off missing and 81 new, with no warning
   * - Partition SS Liberty with ``ret_valid`` renamed
     - FAIL: the Liberty and the LEF differ
   * - Partition GDS with only ``fakeram_256x64`` allowed empty
     - FAIL: cells without layout ``fakeram_256x128``


What is open
------------

* The top's LEF gives the bounding box as its ``SIZE`` (436.2 x 645.4 um). Its
  blockages follow the L-shaped outline on all 20 layers, so the notch is free
  of them, but the kit's technology LEF has no ``OVERLAP`` layer, so the
  outline is not stated as an overlap shape (Haderslev-FPD integration notes,
  section Abstracts and pins). A record of an earlier build said that the
  blockages covered the notch; the LEF of this run does not (read with
  ``grep`` of its ``OBS`` section).
* In ``shift``, the mean counts 7,453 of the partition's 13,357 registers and
  2,771 of the top's 10,735. The lane registers behind their clock gates show
  a rising clock only from the falling edge of ``clk_core`` in that mode (for
  example ``g_lane[0].u_lane.acc_im[0][0]``), so they are left out of the
  mean. The hand-off SDC follows sign-off in this, and the cause is not
  examined here.
* The hand-off SDC takes its reference from the handed-off SPEF, and sign-off
  from its own extraction of the same kind; an integrator who extracts the
  top with other rules should expect the reference register to move with the
  extraction.
* The GDS holds no layout of the SRAMs (fakeram), so the hand-off GDS is no
  mask set.
