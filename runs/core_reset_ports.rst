Port handshakes at a core reset
===============================

In release 1.1 the ready register of the fronthaul receiver and
``rpt_tvalid`` took the synchronized core reset on the same edge as the logic
behind them. They therefore fell one edge after that logic was already in
reset. With ``rst_core_n`` falling a quarter period after core edge 0, the
synchronizer takes exactly two edges, and on edge 3 a fronthaul beat and a
report beat were handed over into logic that was being cleared.

Since ae2b28a the core logic takes the synchronized reset through one more
register, so the reset reaches it 3 to 4 cycles after the fall. The two port
registers take the synchronized reset itself and release with the logic, so
they are 0 on every edge at which the logic behind them is in reset. The
other ports do not follow a later reset in this way: the AHB slave and its
logic share ``rst_fabric_n`` on one edge, and the partition buses have no
handshake. An assertion in the top checks that ``fh_tready`` and
``rpt_tvalid`` are 0 whenever the core logic is in reset, once a first reset
has ended. The bench cannot look inside the design, so the check is there.

.. list-table:: Top bench runs, team simulator
   :header-rows: 1

   * - RTL
     - core_reset
     - resets_min
     - reset_ports
   * - Release 1.1 with the assertion added
     - assertion fires (``fh_tready is 1 while the fronthaul logic is in reset``)
     - assertion fires
     - stops on edge 3 at the assertion
   * - ae2b28a
     - pass
     - pass
     - pass

reset_ports prints, on ae2b28a and later: ``edges 1 to 3 after the fall of
rst_core_n: fh_tready 111, rpt_tvalid 111`` and ``beats taken on them: 3
fronthaul, 2 report; both ports 0 on edges 4 to 56``. The ports behave at the
pins as in release 1.1, and the logic now enters reset one edge later, so the
beats of edges 1 to 3 reach logic that is not in reset. The interface's
Resets section and its minimum-length table give the new figures (4 core
cycles for the synchronizer and the register).

Not covered: the gate-level runs carry no assertion, so there the run checks
only the pins.
