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

The partition's port budgets are derived from its four placed contexts at
the top. The run is the placed top of commit df09386, timed at SS with the
partitions by their slow view, ideal clocks and placement parasitics
(``make budgets``). For an input the figure is the latest arrival at the
partition pin after the clock edge. For an output it is the period less the
earliest required time at the pin, so it holds the wire, the capturing
register's setup and the 21 ps setup uncertainty. The partition's own
constraints apply that uncertainty again, so the output budgets keep it in
reserve.

Each budget is the worst of the four contexts plus 71 ps (10% of the period)
for the clock tree and the routing still to come, rounded up to 5 ps. The
last column is the share of the period that the partition's own placed paths
need beside it: pin to register with setup and uncertainty for an input,
clock to pin for an output. A budget holds when every context fits it and
the budget and the partition's share together fit in 709 ps.

.. list-table:: Partition port budgets at SS (ps)
   :header-rows: 1
   :widths: 18 12 11 11 11 11 10 16

   * - Port group
     - Direction
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
     - Budget
     - Partition
   * - ``tone_valid``
     - in
     - 208.2
     - 200.1
     - 379.3
     - 435.4
     - 510
     - 93.2
   * - ``tone_data``
     - in
     - 325.8
     - 324.0
     - 521.1
     - 523.1
     - 595
     - 128.6
   * - ``tone_tag``
     - in
     - 328.8
     - 327.7
     - 501.9
     - 499.7
     - 575
     - 148.4
   * - ``occ_cmd``
     - in
     - 304.3
     - 307.5
     - 443.8
     - 446.7
     - 520
     - 151.3
   * - ``occ_param``
     - in
     - 322.6
     - 331.6
     - 471.2
     - 469.3
     - 545
     - 237.7
   * - ``rst_core_n``
     - in
     - 332.8
     - 328.9
     - 491.0
     - 487.0
     - 565
     - 97.4
   * - ``ret_valid``
     - out
     - 123.1
     - -
     - -
     - -
     - 195
     - 131.0
   * - ``ret_data``
     - out
     - 93.1
     - 86.2
     - 88.9
     - 92.2
     - 165
     - 153.9
   * - ``sts_busy``
     - out
     - 207.7
     - 207.9
     - 395.4
     - 392.7
     - 470
     - 146.2
   * - ``sts_error``
     - out
     - 203.6
     - 210.5
     - 388.3
     - 382.4
     - 460
     - 155.7

The budgets of ``tone_data``, ``tone_tag`` and ``occ_param`` leave the
partition 15, 14 and 74 ps too little, so the check fails on these three
groups. Without the margin all ten fit, ``occ_param`` by 0.1 ps. The
contexts of ``u_part2`` and ``u_part3`` are about 135 to 235 ps longer than
those of ``u_part0`` and ``u_part1`` on every input bus and on the status
flags, and they set the budgets of these groups.

Because of that, the derived budgets are not applied yet. The partition is
still constrained with the even 355 ps split of the bus plan, which eight of
the ten groups exceed in the ``u_part2`` and ``u_part3`` contexts. The channel
B side of the top must be shortened first (station placement and the path
from the strip to the partition pins), and the budgets then derived again.

* ``ret_valid`` of ``u_part1`` to ``u_part3`` drives nothing at the top, so
  its figure comes from ``u_part0`` alone.
* ``tone_tag[15]`` has no check in the partition's view and is left out.


Fallback
--------

If the segment from station B to the combiner misses timing after routing,
every return bus gets a second station, in the strip at y = 322 for
``u_part2`` and ``u_part3`` and at the mouth of channel A for the other two.
The four return buses then stay equal at 3 cycles, within the limit of 4. The
status flags move with them. The occasion buses have no fallback stage, since
a third cycle is their limit and their longest segment is shorter.
