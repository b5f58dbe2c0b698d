Flat timing and partition budget checks
=======================================

``make flat-timing`` and ``make flat-budgets`` time the top netlist with the
partition netlist in its four places and each level's SPEF, in four sessions
(setup at SS and hold at FF, in the func and shift modes). Every run below used
the checks of e38e442, the partition's final stage of 01:06 with its own SPEF,
and a copy of the top's clock tree stage of 00:49, whose netlist and parasitics
were estimated from its database (``FLAT_DEVELOPMENT=1 FLAT_TOP_STAGE=cts``).
The top has no routed SPEF yet, so none of these runs signs anything off.

Runs on bad inputs
------------------

Each of these must fail, and each did.

.. list-table::
   :header-rows: 1

   * - Input
     - Target
     - Result
   * - ``TOP_SPEF`` empty, no development flag
     - flat-timing
     - FAIL, every session stops with "no SPEF is given for the top"
   * - ``TOP_SPEF`` naming a file that does not exist
     - flat-timing
     - FAIL, every session stops with "... is missing"
   * - the estimated top SPEF without the development flag
     - flat-timing
     - FAIL, every session stops with "holds estimated parasitics"
   * - the partition SPEF extracted from the final stage of 22:37, read with
       the netlist of 01:06
     - flat-timing
     - FAIL, "3081 drivers of u_part0 have no parasitics"
   * - a copy of the functional SDC with clk_core at 600 ps, read in all four
       sessions
     - flat-timing
     - FAIL, setup WNS -265.0 ps over 21417 endpoints, and the worst path from a
       partition to the top went from 16.5 ps to -92.5 ps
   * - ``FLAT_TIMEOUT=20s``
     - flat-timing
     - FAIL, all four sessions "timed out"
   * - finished sessions with ``boundary.tsv`` of func_ss and the closing line
       of func_ff deleted, report run again
     - flat-timing
     - FAIL, "func_ss: no boundary.tsv" and "func_ff: no complete"
   * - a copy of ``signoff/fpd_part.toml`` with 200 ps budgets in func and a
       50 ps least input delay in shift
     - flat-budgets
     - FAIL on 17 group and session pairs, among them tone_data at 259 ps
       against 200 ps in u_part0 to u_part2

Development baseline
--------------------

On the same inputs with the committed constraints and budgets, both checks
fail. The worst setup path runs from the top port ``fh_tvalid`` (-156.0 ps)
because the top's port delays refer to an SRAM clock pin inside u_part2, which
arrives 774 ps late at SS against a mean of about 680 ps for the top's own
registers. With no LEF read, the SDC helper cannot tell the SRAMs from
registers. The boundary paths meet setup (16.5 ps from a partition to the top,
182.6 ps into a partition), but hold into u_part2 and u_part3 misses by up to
4.9 ps at FF. The budget check finds sts_busy and sts_error at 382 and 455 ps
against 355 ps in u_part2 and u_part3, and tone_data, tone_tag and occ_param
arriving up to 9 ps before the mean clock of u_part2 and u_part3 at FF, under
the 0 ps least input delay.

A later development run, with the checks of aacac37, the top's clock tree stage
of 02:34 and the partition's final stage of 02:38, fails on the top's ports
alone.

.. list-table:: Worst slack in ps, flat timing
   :header-rows: 1

   * - Session
     - All paths
     - Partition to top
     - Top to partition
     - Top ports
     - Ending in a partition
   * - func, SS, setup
     - -41.1
     - 331.4
     - 200.5
     - -41.1
     - 4.3
   * - func, FF, hold
     - -7.6
     - 28.2
     - 29.0
     - -7.6
     - 13.5
   * - shift, SS, setup
     - 470.8
     - 6030.5
     - 6151.2
     - 636.7
     - 6151.2
   * - shift, FF, hold
     - -7.6
     - 28.2
     - 29.0
     - -7.6
     - 13.5

The port paths (``rpt_tready`` at SS, ``rpt_tdata[52]`` at FF) meet at the top's
own clock tree stage. Here the port delays refer to a partition register 724 ps
late at SS, against a mean of 685 ps for the top's registers. No path runs from
one partition to another. The partition budgets pass in all four sessions: the
largest late figure is tone_data at 227 ps against 355 ps, and the smallest
early one is tone_data at 8 ps in u_part3 against 0 ps.


Routed top
----------

The top's routed stage of 02:51 was timed with a SPEF extracted from its
database with the platform's rules, without the development flag. The
partition budgets pass in all four sessions (largest late figure ret_data at
332 ps in u_part1, smallest early one ret_data at 19 ps in u_part0). Flat
timing fails on two top port paths only: setup from ``rpt_tready`` at -0.2 ps
(one endpoint) and hold to ``rpt_tdata[0]`` at -3.8 ps (seven endpoints in
func, nine in shift). The boundary paths meet with 132.3 ps (setup, into
u_part0) and 28.5 ps (hold, from u_part1), and paths ending in a partition with
4.3 ps and 13.5 ps, as in the partition's own run. The port delays refer to a
u_part0 register 25 ps later than the mean of the top's registers at both
corners, which accounts for the two misses, since the routed stage alone meets
with 27.1 ps setup and 10.2 ps hold.
