Reset from unknown registers at gate level
==========================================

``make reset-sim`` starts every register and memory of a netlist unknown,
runs the clocks (``clk_core`` at 709 ps, ``clk_fabric`` at 2.5 ns), applies
the resets as the Haderslev-FPD interface gives them (section Resets) and
checks the control outputs from the reset on and for 2,000 core cycles of idle
inputs after it. At the partition, ``rst_core_n`` is held low for 55 cycles,
the least that the top passes on. At the top, both resets are held for 16
fabric cycles, ``rst_fabric_n`` released after a fabric edge and ``rst_core_n``
at a time of its own.

We count these outputs as control. Data buses (``rpt_tdata``, ``ret_data``)
may stay unknown while their valid is low.

.. list-table::
   :header-rows: 1

   * - Level
     - Output
     - Checked
   * - fpd_part
     - ``ret_valid``, ``sts_busy``, ``sts_error``
     - 0 from the end of the reset on
   * - fpd_top
     - ``rpt_tvalid``
     - 0 from the 8th core cycle in reset on
   * - fpd_top
     - ``rpt_tlast``
     - known from the 8th core cycle in reset on
   * - fpd_top
     - ``fh_tready``
     - 0 in reset, known after it, 1 within 16 fabric cycles of the end of the resets
   * - fpd_top
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - 1, 0 and 0 from the first fabric edge in reset on
   * - fpd_top
     - ``ret_valid``, ``sts_busy``, ``sts_error`` of each partition
     - 0 from the 12th core cycle in reset on

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
     - Time
   * - checks of ac567cc, partition final of 22:37
     - fpd_part
     - pass, controls known from the 2nd cycle
     - 1 s
   * - checks of ac567cc, top placement of 00:42
     - fpd_top
     - pass, ``fh_tready`` rose 8.5 fabric cycles after the resets
     - 5 s

``make gate-mutants`` runs the same checks on netlist copies where the D input
of the partition's ``reset_port_n`` or of the top's ``u_core_reset_sync.q``
is tied to 1, so that the core reset never reaches the logic. Both fail as they
must. At the partition, the abort command still clears ``ret_valid`` and
``sts_busy``, and ``sts_error`` stays unknown::

    RESET ERROR cycle 55: sts_error is x at the end of the reset
    RESET KNOWN sts_error never
    RESET FAIL (401 errors)

At the top, ``fh_tready``, ``rpt_tvalid``, ``rpt_tlast`` and every
partition's controls stay unknown (12,283 errors), and the run takes 116 s
because of the unknown activity.
