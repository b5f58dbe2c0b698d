Hand-off views
==============

``make handoff HANDOFF_STAGES=`` was last run in a worktree of commit
2eb9d2c, on the layouts of its build (the stages up to the routed top made
from an empty ``build/``, the top's ECO and final stages made again on this
commit's flow; final stamps ``done.0d20b94fb3285851`` of the partition and
``done.60ce8f94725e562b`` of the top). The clean clone of the same commit
that ran ``make signoff SIGNOFF_ARGS=--record`` built byte-identical DEF files
at both levels (compared with ``cmp``). Every check passed and
``build/handoff/manifest.tsv`` listed 95 files; it is kept as
``runs/handoff_manifest.tsv``. The integration notes were then written with
``make handoff-doc`` from these views and both levels' ``report.json`` of the
clean clone's sign-off run.

The views of f5c18d4's flow (top stamp ``done.9f58efd825f5733e``) were the
ones before; they passed every check with 95 files as well.

The release run made the views once before, in a clean clone of commit
161e9dd (final stamps ``done.ef4254b15413803c`` and ``done.38bd61830403d548``),
and passed every check with 95 files. ``make handoff-doc`` failed on those
views, since its scan chain trace did not pass the clock inverter cell that the
partition's repair put on chain 4. The tables below are those of the first
build of the views, on the layouts of b277c15.


What was built
--------------

Each level's folder holds the GDS, the LEF, the Liberty views at SS, TT and
FF, the netlist and the SPEF, copied from the final stage, and six hand-off
SDC files (``func`` and ``shift`` at each corner) written by
``scripts/handoff_sdc.tcl``. The SPEF is the final stage's own (OpenRCX with
the platform's rules), not the one that a whole sign-off run extracts into its
own folder. The kit has one RC model, so one SPEF serves every corner.

.. list-table::
   :header-rows: 1

   * - View
     - ``fpd_part``
     - ``fpd_top``
   * - GDS (bytes)
     - 128,885,032
     - 359,008,044
   * - Netlist (bytes)
     - 21,730,283
     - 97,918,707
   * - SPEF (bytes)
     - 125,059,469
     - 60,773,754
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
     - 298.19
     - 208.49
     - 158.41
     - 13,016
     - 0.00
   * - ``fpd_part``
     - shift
     - 296.54
     - 206.91
     - 156.92
     - 7,168
     - 0.00
   * - ``fpd_top``
     - func
     - 658.96
     - 476.51
     - 370.18
     - 10,734
     - 0.01
   * - ``fpd_top``
     - shift
     - 671.62
     - 481.15
     - 370.63
     - 2,770
     - 0.82

``clk_fabric`` at the top counts 176 registers in both modes, with means of
120.37, 83.64 and 63.14 ps at SS, TT and FF.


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

    HANDOFF READ fpd_part netlist SPEF: every loaded driver annotated, 31 drivers without a load
    HANDOFF READ fpd_part netlist setup WNS at SS, func, hand-off SDC: worst slack max 4.5
    HANDOFF READ fpd_top netlist block fpd_part: 4: u_part0 u_part1 u_part2 u_part3
    HANDOFF READ fpd_top netlist SPEF: every loaded driver annotated, 134 drivers without a load
    HANDOFF READ fpd_top netlist setup WNS at SS, func, hand-off SDC: worst slack max 9.7
    HANDOFF GDS fpd_top 291 cells, without layout: fakeram_256x128, fakeram_256x64

The drivers without a load are unused carry and sum outputs of adder cells.
The slack is the read-back session's own and is no sign-off figure.


Bad inputs
----------

Each check was seen to fail once on a copy of a good view, from this run or
an earlier one on the same layouts:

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

* The top's LEF blocks its whole bounding box, the empty notch included, on
  every layer. The fronthaul block can't be placed in the notch until the
  blockage there is cut back.
* In ``shift``, ``at_mean_arrival`` counts 7,168 of the partition's 13,016 registers
  and 2,770 of the top's 10,734. The lane registers behind their clock gates
  show a rising clock only from the falling edge of ``clk_core`` in that mode
  (for example ``g_lane[0].u_lane.acc_im[0][0]``), so they are left out of the
  mean. The hand-off SDC follows sign-off in this, and the cause is not
  examined here.
* The hand-off SDC is written from the constraints of the checkout, which
  carried uncommitted changes during this run (the partition's input budgets
  at ``-max 330`` and ``-min -15``, against 355 and 0 in the build), while the
  Liberty views were written with those of the build. The final run makes both
  from one commit.
* The top's straps in the integration notes come from the layout settings of
  the checkout, which were being changed (M7 every 5.4 um, M8 and M9 at 1.4 um
  every 5 um), while the supply pins come from this build (M9 at 1.6 um every
  25 um).
* No IR figure of a whole sign-off run was at hand, so the integration notes
  leave the measured drop to the final run.
