Scan shift at gate level
========================

``make scan-shift`` shifts two pseudo-random patterns through every chain of
the routed partition netlist and of the placed top netlist with its four
partition netlists, in shift mode (``test_mode``, ``scan_en`` and
``rst_fabric_n`` high, both clocks at 10 ns) and from unknown registers. Each
chain's length and polarity are learned from the first pattern, the second
must come out exactly, and the lengths must equal the chain reports of the
placement stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Chains
     - Lengths
     - Result
     - Time
   * - checks of ac567cc, partition final of 22:37, top placement of 00:42
     - fpd_part
     - 8
     - 1627 each
     - pass
     - 3 s
   * - same
     - fpd_top
     - 36
     - 1627 (0 to 31), 2530, 2531, 2531, 176
     - pass
     - 10 s

Every chain held unknown values at ``scan_out`` until the first pattern
arrived, and inverts exactly where its flop count is odd (one inversion a
flop, since the scan flops have only QN).

``make gate-mutants`` runs the same check on netlist copies where the first
flop of one chain takes the scan input of the next chain. Both copies fail as
they must::

    u_status_send.hold[23]$_DFFE_PP_/SI: net444 -> scan_in[34]
       33   2531      -         -              -      -  FAIL: no length fits the first pattern
    36 chains, shift period 10.000 ns, 5190 cycles, 1 failing
    SCAN SHIFT FAIL

The partition copy (chain 5 crossed to chain 6) failed on chain 5 alone in
the same way. A further partition copy, in which ``ret_data[42]`` takes the
scan input of ``ret_data[36]`` and so bypasses it, failed on chain 5 with a
length of 1626 against 1627 in the report.
