Haderslev-FPD bus plan
======================

Every top-level bus runs between the SE block and a partition through a
12 um channel, and for ``u_part2`` and ``u_part3`` also through the strip. The
top places no cell over a partition, so each bus has its register station in
the channel next to the partition pins, and its repeaters in the channel, the
strip or the SE block. No partition carries a feedthrough.

The machine-readable plan is the table ``bus_plan.csv`` beside this
document, one row per bus and partition. The stage count script reads it and
matches it against the routed netlists. The figures here are as planned. The as-routed figures are added
beside them once the top has routed.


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


Partition budgets
-----------------

The partition keeps the bus plan's even split: 355 ps of the 709 ps period
outside it for every input and output group at the slow corner, and 0 ps as
the least outside delay for hold. We check the budgets in two ways.

``make budgets`` times the four placed contexts at the top with the partitions
by their slow view, ideal clocks and placement parasitics. For an input the
figure is the latest arrival at the partition pin after the clock edge, for an
output the period less the earliest required time at the pin. On the placed
top of commit 0674c6f every context fits with at least 89 ps to spare, once
the gates between the channel B stations and their partitions were kept in
channel B (before that, the ``u_part2`` and ``u_part3`` contexts were 135 to
235 ps longer than the others).

.. list-table:: Placed contexts against the 355 ps budgets at SS (ps)
   :header-rows: 1
   :widths: 18 12 11 11 11 11

   * - Port group
     - Direction
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - ``tone_valid``
     - in
     - 235.0
     - 147.7
     - 149.4
     - 247.8
   * - ``tone_data``
     - in
     - 256.6
     - 255.8
     - 258.6
     - 259.3
   * - ``tone_tag``
     - in
     - 223.0
     - 222.5
     - 224.9
     - 225.6
   * - ``occ_cmd``
     - in
     - 243.0
     - 242.2
     - 244.0
     - 245.1
   * - ``occ_param``
     - in
     - 266.1
     - 266.0
     - 249.7
     - 250.5
   * - ``rst_core_n``
     - in
     - 230.9
     - 230.4
     - 167.6
     - 168.3
   * - ``ret_valid``
     - out
     - 107.5
     - -
     - -
     - -
   * - ``ret_data``
     - out
     - 71.0
     - 67.8
     - 66.9
     - 74.1
   * - ``sts_busy``
     - out
     - 127.6
     - 97.6
     - 87.8
     - 109.3
   * - ``sts_error``
     - out
     - 127.5
     - 139.4
     - 88.7
     - 89.5

``make flat-budgets`` measures the same groups in the flat run of the final
levels, against the mean clock arrival at each partition's own registers, at
SS for setup and FF for hold (``runs/flat_timing.rst``). Every late figure fits
its 355 ps. Two early figures do not: ``tone_data`` and ``tone_tag`` reach
``u_part2`` and ``u_part3`` 6 to 7 ps before the partition's mean clock at FF,
against the least budget of 0 ps. Hold into those port registers still meets
by 14.4 ps in the flat run, so the partition has the margin, but its
budget does not state it. The item is open.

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
