Haderslev-FPD bus plan
======================

Every top-level bus runs between the SE block and a partition through a
12 um channel, and for ``u_part2`` and ``u_part3`` also through the strip. The
top places no cell over a partition, so each bus has its register station in
the channel next to the partition pins, and its repeaters in the channel, the
strip or the SE block. No partition carries a feedthrough.

The machine-readable plan is the table ``bus_plan.csv`` beside this
document, one row per bus and partition. The stage count script reads it and
matches it against the routed netlists. The figures of the next three sections
are as planned, and the section As routed sets the routed top's figures beside
them.


Stages and cycles
-----------------

Cycles count clock edges from the launching register to the capturing
register, so a bus with one station takes 2 cycles. The tone and occasion
buses launch from the output registers of the tone router and the occasion
control and are captured by the partition's input registers. The return and
status buses launch from the partition's output registers and are captured by
the combiner's input registers and the top's status registers.

.. list-table:: Buses
   :header-rows: 1
   :widths: 22 22 26 14 16

   * - Bus
     - Partitions
     - Stations
     - Cycles
     - Limit
   * - Tone
     - ``u_part0``, ``u_part1``
     - ``u_tone_station_a``
     - 2
     - none, equal
   * - Tone
     - ``u_part2``, ``u_part3``
     - ``u_tone_station_b``
     - 2
     - none, equal
   * - Occasion and partition reset
     - ``u_part0``, ``u_part1``
     - ``u_occ_station_a``
     - 2
     - 3, equal
   * - Occasion and partition reset
     - ``u_part2``, ``u_part3``
     - ``u_occ_station_b``
     - 2
     - 3, equal
   * - Return and status
     - ``u_partq``
     - ``u_ret_stationq``
     - 2
     - 4, equal
   * - Scan, ``scan_en``, ``test_mode``
     - all
     - none
     - 0
     - shift mode only

* One data and tag register per channel feeds both partitions of the channel,
  and each partition has its own valid register in that station.
* The occasion station holds the partition reset in the same stage as the
  command, launched from the core's synchronized reset. All four partitions
  therefore enter and leave reset in the same cycle.
* The status flags ``sts_busy`` and ``sts_error`` of a partition ride in its
  return station.
* The scan buses carry no register stage. The chains start and end inside the
  partitions, and in ``shift`` (10 ns) the longest route is far inside the
  period.


Routes and layers
-----------------

The stations sit at the east end of channels A and B, within about 90 um of
every bus pin of both partitions. The layers per segment follow the
direction of the segment:

.. list-table:: Route segments
   :header-rows: 1
   :widths: 26 20 28 26

   * - Segment
     - Direction
     - Layers
     - Length (um, planned)
   * - Station to partition pins, channel A or B
     - east-west
     - M2, M4, M6
     - up to 90
   * - Router or occasion control to station A, SE block and channel A
     - north-south, then west
     - M1 to M7 in the SE block, M2, M4, M6 in the channel
     - about 210
   * - Router or occasion control to station B, strip and channel B
     - north, then west
     - M3, M5, M7 in the strip, M2, M4, M6 in the channel
     - about 185
   * - Station A to the combiner
     - east, then north
     - M2, M4, M6, then M1 to M7
     - about 130
   * - Station B to the combiner, strip and SE block
     - east, then south
     - M2, M4, M6, then M3, M5, M7, then M1 to M7
     - about 275
   * - Scan and test ports to channel A
     - north, then west
     - as the tone bus
     - about 280
   * - Scan and test ports to channel B
     - north through the SE block and the strip, then west
     - as the tone bus
     - about 575

The channel A bundle crosses the strip on the horizontal layers straight into
the SE block. The ``u_part2`` and ``u_part3`` bundles leave channel B at its
east end and run south in the strip into the SE block at y = 322. If the
strip overflows, M7 over ``u_part2`` down to channel C is the overflow route.
Channel C carries no planned bus.

The routed top of commit 2eb9d2c keeps to this paragraph but for the share of
the strip: the channel A buses run partly in it. No top wire crosses a
partition, so the overflow route over ``u_part2`` is not used (section As
routed).

.. list-table:: Wires per channel (channel A and channel B alike)
   :header-rows: 1
   :widths: 60 20

   * - Group
     - Wires
   * - Tone data and tag, two valids
     - 82
   * - Occasion command and parameter, partition reset
     - 19
   * - Two return buses with valid
     - 194
   * - Status, two flags per partition
     - 4
   * - Scan in and out, two partitions
     - 32
   * - ``scan_en``, ``test_mode``
     - 2
   * - Clock
     - 1
   * - Total
     - 334

The Haderslev-FPD plan (section Channel capacity) derives the track supply,
about 590 tracks in a channel and 740 in the strip.


Repeaters
---------

We plan a repeater about every 100 um of route, counted per wire in the
``repeaters`` column (ceil(length / 100) - 1 per segment). With the platform's
layer RC (M5 19.3 ohm/um and 0.172 fF/um, M7 12.5 ohm/um and 0.147 fF/um), a
100 um M5 segment has a wire delay of about 0.38 RC = 13 ps, so the longest
registered segment, station B to the combiner at about 275 um, is a few tens
of picoseconds of wire plus three repeater delays. This estimate leaves most
of the 709 ps cycle for clock-to-output, setup, the 21 ps uncertainty and the
skew between the station and the combiner. The repeaters serve mainly to hold
the slew.

.. list-table:: Repeaters per wire (planned)
   :header-rows: 1
   :widths: 50 25 25

   * - Bus
     - ``u_part0``, ``u_part1``
     - ``u_part2``, ``u_part3``
   * - Tone, occasion
     - 2
     - 1
   * - Return, status
     - 1
     - 2
   * - Scan in, scan out, ``scan_en``, ``test_mode``
     - 2
     - 5

All repeaters are in channels A and B, the strip or the SE block. The bus plan
needs no feedthrough pair, so none is reserved in the partition.


As routed
---------

``make bus-routes`` traces every partition pin of the plan's port groups in
the top's final layout. An input is followed back from the pin through
buffers, inverters and its station to the first other cell or port. An output
is followed forward through buffers, inverters, the status gating and its
station to the capturing registers or port. A bit's length is the routed wire
from each driver to the next cell of the trace, so a net that feeds both
partitions of a channel counts in both buses. Every buffer or inverter on the
trace is a repeater, the hold buffers and the inverters behind the registers'
QN outputs included. The regions come from the top's floorplan settings: the
channels are the gaps between the partitions, the strip runs beside the whole
leg, and the SE block is the die east of the strip below the notch. A region
with less than 5% of a bus's wire is given in parentheses. The tables are
those of the signed-off layouts of commit 7ff2399 (release 1.2), from
``make bus-routes`` in a clean clone of that commit after its ``make signoff``
run.

.. include:: bus_routes.rst

* Every bus of the plan is routed with its planned station, and no partition
  carries a feedthrough. The wires stay on M2 to M7, inside every bus's
  planned layers.
* Every channel A bus runs partly in the strip, where the plan takes it
  across the strip straight into the SE block. The tone buses of channel A
  carry 25 to 26% of their wire there, the return buses 30 to 31% and the
  occasion buses 13%. ``tone0`` runs 304 um on average against about 210 + 90
  um, and ``ret0`` 92 um against about 130 + 90 um.
* The occasion buses of ``u_part2`` and ``u_part3`` are longer than planned.
  The output registers of the occasion control stand low in the SE block, so
  ``occ2`` and ``occ3`` run 481 and 490 um on average, 61 to 62% of it in the
  strip. Station B reaches the partition pins with at most 84 um of wire
  (``occ3``) against the planned 90 um; the tone buses of channel B reach them
  within 75 um.
* A wire passes more repeaters than planned (5.2 to 5.6 on average for each
  tone bus, 9.8 and 8.1 for ``ret2`` and ``ret3``, 9 for ``test2`` and
  ``test3``, against 1 or 2). The plan counts one per 100 um for the slew,
  while the layout also holds the timing repair's buffers, the hold buffers
  (most of those on ``ret2`` and ``ret3``) and the inverters behind the
  registers' QN outputs.

Wire over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~

In the layout of 7ff2399 24 top nets cross a partition on M7, each over the
partition's whole height (149.85 um): 14 of the tone buses of channel A over
``u_part1`` and 10 of those of channel B over ``u_part2``, from branch buffers
(``load_slew*``, ``rebuffer*``) that the placement repair put in channel C. The
routed layouts of 2eb9d2c and 161e9dd had none; those of 5a9644f and b3600eb
had 4 and 23 for the same reason. Nothing
in the floorplan keeps the repair out of channel C. Sign-off's DRC, LVS and
routing checks of the merged top pass with these wires; ``make bus-routes``
lists every such net with its length.


Partition budgets
-----------------

The port budgets bound the part of the 709 ps cycle that a bus may take
outside the partition, counted from the partition's mean clock arrival. The
partition's sign-off file gives them for the functional mode, and the
partition's functional constraints set the same port delays.

.. list-table:: Partition port budgets, func
   :header-rows: 1
   :widths: 50 25 25

   * - Port groups
     - Least (ps)
     - Most (ps)
   * - Inputs (tone, occasion, ``rst_core_n``, scan and test)
     - -15
     - 310
   * - Outputs (return, status, ``scan_out``)
     - 0
     - 355

The bus plan first split the cycle evenly, 355 ps on each side with 0 ps
least. The flat run on the final layouts of 0f8e71e moved both input bounds:

* The stations' side of the inputs took at most 268 ps at SS (``tone_data``
  into ``u_part0``). The partition's hold repair for early inputs lengthens
  its own side, so the inputs give it 45 ps of their 355 ps and keep 42 ps
  over the 268 ps, which makes 310 ps.
* The tone bus reached ``u_part2`` and ``u_part3`` up to 7 ps before the
  partition's mean clock at FF. With 8 ps kept for later top layouts the
  least is -15 ps. At -25 ps the partition's hold repair put three hold
  buffers on each input path and its global route missed setup by 23.7 ps,
  and -15 ps with 330 ps still missed by 10.7 ps (Closure runs, section
  Partition input budgets).

The outputs keep the even split. In ``shift`` every port has 3 ns of the
10 ns period.

We check the budgets in two ways. ``make budgets`` times the four placed
contexts at the top with the partitions by their slow view, ideal clocks and
placement parasitics. An input's figure is its latest arrival at the
partition pin, an output's the period less the earliest required time at the
pin. ``make flat-budgets`` times the flat netlist of the final levels with
both levels' parasitics, late at SS and early at FF, against the mean clock
arrival at each partition's own registers (Flat timing and partition
budgets). Both were run on the signed-off layouts of commit 7ff2399 (release
1.2), in the clean clone of its ``make signoff`` run (the flat run is that
run's own).

.. include:: budget_tables.rst

* The placed contexts pass. The longest is ``occ_cmd`` at 277.7 ps, 32 ps
  inside its budget, which is more than the 10% of the period that the check
  adds for the clock tree and routing still to come.
* The flat run passes. The latest input at SS is ``occ_cmd`` of ``u_part3``
  at 291 ps against 310 ps, then ``tone_data`` of ``u_part2`` at 285 ps; the
  top's tree hangs the bus stations within 60 ps of the mean of all registers
  at the placement estimate, and the routed stations of channel B sit up to
  84 ps after it at SS (``runs/top_route_repairs.rst``). The latest output is
  ``ret_data`` of ``u_part2`` at 273 ps against 355 ps.
* At FF every input arrives at least 31 ps after the partition's mean clock
  (``tone_data`` into ``u_part1``), within the least of -15 ps, and every
  output at least 19 ps. The shift sessions fit their 3 ns.
* ``ret_valid`` of ``u_part1`` to ``u_part3`` drives nothing at the top, since
  the combiner reads ``ret_valid`` of ``u_part0`` alone, so its figure comes
  from ``u_part0``.
* ``tone_tag[15]`` (last) is checked against the partition's own beat count
  by the framing check of the partition, and is traced like every other bit.


Fallback
--------

If the segment from station B to the combiner misses timing after routing,
every return bus gets a second station, in the strip at y = 322 for
``u_part2`` and ``u_part3`` and at the mouth of channel A for the other two.
The four return buses then stay equal at 3 cycles, within the limit of 4. The
status flags move with them. The occasion buses have no fallback stage, since
a third cycle is their limit and their longest segment is shorter.
