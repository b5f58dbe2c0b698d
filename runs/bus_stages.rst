Bus register stages
===================

``make bus-stages`` traces every bus of the bus plan's table through the gate
netlists of both levels, from the source register through the top's station
registers to the destination register, and compares the count with the plan.
It was first run on the placed top (``build/fpd_top/place/fpd_top.v``,
sha256 4e9a0ea7) and the partition's final netlist at commit 9525c0f, and
again on the routed top (``build/fpd_top/route/fpd_top.v``, sha256 4b1527c1)
and the partition's final netlist (sha256 cbe4408e) at commit d68dae6.
``TOP_NETLIST`` takes the latest stage present, so the top's final netlist will
be checked by the same command. Both runs gave the same table.

.. list-table:: Cycles found (all four partitions)
   :header-rows: 1

   * - Buses
     - Stations
     - Cycles
     - Plan
     - Limit
     - Result
   * - ``tone0`` to ``tone3``
     - ``u_tone_station_a``, ``u_tone_station_b``
     - 2
     - 2
     - equal
     - PASS
   * - ``occ0`` to ``occ3``
     - ``u_occ_station_a``, ``u_occ_station_b``
     - 2
     - 2
     - 3, equal
     - PASS
   * - ``ret0`` to ``ret3``, ``sts0`` to ``sts3``
     - ``u_ret_station0`` to ``u_ret_station3``
     - 2
     - 2
     - 4, equal
     - PASS
   * - scan in, scan out, test
     - none
     - 0
     - 0
     - none
     - PASS

On the final netlists of 5a9644f the check passed again with the same table
(every bus 2 cycles, equal across the partitions), and so it did on the
signed-off final netlists of 2eb9d2c in the clean clone's ``make signoff``
run (``build/fpd_top/final/fpd_top.v``, 39,457 cells, sha256 8830dbf6;
``build/fpd_part/final/fpd_part.v``, 89,190 cells, sha256 c04ee36d). One planned bit ends at no
register, and the check accepts only this one:

- ``ret_valid`` of ``u_part1`` to ``u_part3`` has no station register,
  because the combiner reads the valid of ``u_part0`` only. The plan still
  lists it on ``ret1`` to ``ret3``.

``tone_tag[15]`` ended at no register in the earlier runs, because the
partition had no port register for it; the partition's framing check now
reads it, and it is traced like every other bit.

To see the check fail, the script wrote a copy of the top netlist in which the
98 registers of ``u_ret_station2`` are replaced by inverters from D to QN::

  python3 scripts/bus_stages.py --top build/fpd_top/place/fpd_top.v \
    --part build/fpd_part/final/fpd_part.v --bypass u_ret_station2 --bypass-out BYPASSED.v
  make bus-stages TOP_NETLIST=BYPASSED.v

On the placed and on the routed top it ended with ``BUS STAGES FAIL`` and a
non-zero exit: ``ret2`` and ``sts2`` took 1 cycle without a station against 2
planned, and the return and status groups were no longer equal (2, 2, 1, 2).
A copy with one station input cut (``ret_data[3]`` of ``u_part1``), one with
an unknown cell and one with an unparsable line failed as well.
The same bypass of ``u_ret_station2`` on the final top netlist of 2eb9d2c
(``--top build/fpd_top/final/fpd_top.v``) failed the same way, with make's
exit code 2::

  FAIL ret2: 1 cycles against 2 planned, stations none against u_ret_station2 planned
  FAIL sts2: 1 cycles against 2 planned, stations none against u_ret_station2 planned
  FAIL ret group: cycles [2, 2, 1, 2], limit 4, equal False
  FAIL sts group: cycles [2, 2, 1, 2], limit 4, equal False
  BUS STAGES FAIL
