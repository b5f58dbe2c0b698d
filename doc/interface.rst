Haderslev-FPD interface
=======================

The detector ``fpd_top`` takes one SRS occasion at a time from the fronthaul
on a 64-bit AXI4-Stream and sends a 12-beat first-path report on a second
AXI4-Stream. Both streams run on ``clk_core``. An AHB-Lite slave on
``clk_fabric`` holds the configuration and shows status and counters. Inside,
four identical hardened partitions ``fpd_part`` (``u_part0`` to ``u_part3``)
each see a tone bus, an occasion bus and a return bus, all on ``clk_core``.

This document gives what is seen at these ports and registers. The arithmetic
behind the report values is in the Haderslev-FPD plan (sections Partition
arithmetic and Top arithmetic). Cycle counts are edges of ``clk_core`` unless a fabric cycle is
named.


Top ports
---------

.. list-table:: Ports of ``fpd_top``
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.41 GHz (709 ps) in the functional mode, 100 MHz in scan shift.
   * - ``clk_fabric``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``clk_core``. 100 MHz in scan shift.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low. Both edges may come at any time. It passes a plain two-flop
       synchronizer on ``clk_core`` for both edges.
   * - ``rst_fabric_n``
     - in
     - 1
     - ``clk_fabric``
     - Fabric (AHB) reset, active low, changing synchronously to ``clk_fabric``. Used
       directly as the fabric domain's synchronous reset.
   * - ``fh_tvalid``
     - in
     - 1
     - ``clk_core``
     - Fronthaul beat valid.
   * - ``fh_tready``
     - out
     - 1
     - ``clk_core``
     - Detector ready for a beat. Driven from a register.
   * - ``fh_tdata``
     - in
     - 64
     - ``clk_core``
     - Two tones of one port (see Fronthaul input).
   * - ``fh_tuser``
     - in
     - 8
     - ``clk_core``
     - [2:0] port, [6:3] symbol number, [7] reserved and ignored.
   * - ``fh_tlast``
     - in
     - 1
     - ``clk_core``
     - Last beat of the occasion (beat 12,287).
   * - ``rpt_tvalid``
     - out
     - 1
     - ``clk_core``
     - Report beat valid. Driven from a register.
   * - ``rpt_tready``
     - in
     - 1
     - ``clk_core``
     - Receiver ready.
   * - ``rpt_tdata``
     - out
     - 64
     - ``clk_core``
     - Report beat (see Report output).
   * - ``rpt_tlast``
     - out
     - 1
     - ``clk_core``
     - Last beat of a report (beat 11).
   * - ``ahb_hsel``
     - in
     - 1
     - ``clk_fabric``
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - ``clk_fabric``
     - Byte address. Bits [1:0] are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fabric``
     - Transfer type. NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``clk_fabric``
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fabric``
     - Ignored. Every access is a 32-bit word access.
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fabric``
     - Write data, sampled in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - ``clk_fabric``
     - Bus ready (the previous transfer on the bus has finished).
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``clk_fabric``
     - Always 1 (zero wait states), also during reset.
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fabric``
     - Read data in the data phase of a read, 0 otherwise.
   * - ``ahb_hresp``
     - out
     - 1
     - ``clk_fabric``
     - Always 0 (OKAY).
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test. Holds the synchronized core reset inactive.
   * - ``scan_en``
     - in
     - 1
     - static in func
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 36
     - shift
     - Chain inputs. Bits 8q to 8q+7 feed partition q, bits 32 to 35 the top's own chains.
   * - ``scan_out``
     - out
     - 36
     - shift
     - Chain outputs, numbered as ``scan_in``. Driven 0 in the RTL, connected when the
       chains are inserted.

The top's port budgets and the mode of each port are in the Haderslev-FPD
plan (section Clocking).


Partition ports
---------------

.. list-table:: Ports of ``fpd_part``
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - Synchronous reset, active low, driven by the top through the occasion stations.
   * - ``tone_valid``
     - in
     - 1
     - ``clk_core``
     - Tone beat valid for this partition.
   * - ``tone_data``
     - in
     - 64
     - ``clk_core``
     - Two tones, laid out as ``fh_tdata``.
   * - ``tone_tag``
     - in
     - 16
     - ``clk_core``
     - [2:0] port, [13:3] beat index within the port, [14] first, [15] last.
   * - ``occ_cmd``
     - in
     - 2
     - ``clk_core``
     - 0 idle, 1 open, 2 start, 3 abort.
   * - ``occ_param``
     - in
     - 16
     - ``clk_core``
     - Parameters of open and start.
   * - ``ret_valid``
     - out
     - 1
     - ``clk_core``
     - Return beat valid. Driven from a register.
   * - ``ret_data``
     - out
     - 96
     - ``clk_core``
     - Two taps of one port, 24-bit complex each. Driven from a register.
   * - ``sts_busy``
     - out
     - 1
     - ``clk_core``
     - Occasion in progress. Driven from a register.
   * - ``sts_error``
     - out
     - 1
     - ``clk_core``
     - Error flag, set by a late covariance or a framing error. Driven from a register.
   * - ``test_mode``
     - in
     - 1
     - static
     - As at the top.
   * - ``scan_en``
     - in
     - 1
     - static in func
     - As at the top.
   * - ``scan_in``
     - in
     - 8
     - shift
     - Chain inputs.
   * - ``scan_out``
     - out
     - 8
     - shift
     - Chain outputs. Driven 0 in the RTL.

Every bus input of the partition is captured in a register at its pins, and
every bus output leaves from a register, so the partition's port budgets hold
in all four placed contexts.


Fronthaul input
---------------

A beat is accepted on a rising edge of ``clk_core`` where ``fh_tvalid`` and
``fh_tready`` are both 1. The fronthaul holds ``fh_tdata``, ``fh_tuser`` and
``fh_tlast`` stable while ``fh_tvalid`` is 1 and the beat is not accepted, as
AXI4-Stream requires.

An occasion is 12,288 beats, 1536 for each of the 8 ports, with the ports in
the order 0 to 7 and each port's beats in tone order. Beat b of a port (0 to 1535) carries the
absolute tones 2b and 2b+1 of that port (tone index k from 0 to 3071).

.. list-table:: Fronthaul beat
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Content
   * - ``fh_tdata[15:0]``
     - I of tone 2b, 16-bit two's complement
   * - ``fh_tdata[31:16]``
     - Q of tone 2b
   * - ``fh_tdata[47:32]``
     - I of tone 2b+1
   * - ``fh_tdata[63:48]``
     - Q of tone 2b+1
   * - ``fh_tuser[2:0]``
     - port, equal to n / 1536 for beat n of the occasion
   * - ``fh_tuser[6:3]``
     - symbol number, constant within an occasion
   * - ``fh_tuser[7]``
     - reserved, ignored
   * - ``fh_tlast``
     - 1 on beat 12,287 only

The fronthaul must deliver the SRS tones with the SRS sequence already
removed, that is multiplied by the conjugate of the sequence. The detector does
not know the sequence. Tone k is an SRS tone when k mod 4 equals the comb
offset in register COMB, and the other tones carry the interference estimate
unchanged. A unit-modulus factor on the SRS tones leaves the interference
covariance unchanged, so the whitening does not depend on it.

Beats may come in any cycle, with idle cycles (``fh_tvalid`` low) anywhere.

Ready
~~~~~

Once the first beat of an occasion is accepted, ``fh_tready`` stays 1 until the
beat with ``fh_tlast`` is accepted. Unless the occasion was aborted, it is 0
in the next cycle, because the tone memories stay busy until the delay
transform has finished. Only a core reset lowers it within an
occasion. Before the first beat of an occasion, ``fh_tready`` is 1 only when
all of the following hold:

* the core is out of reset;
* the core holds the configuration image that the fabric sent after the last
  end of either reset (see Configuration transfer);
* the tone memories are free, because the previous occasion's delay transform
  has finished (the top has received the last of its 256 return beats) or the
  previous occasion was aborted;
* the profile half that the next occasion will write is free, because the
  report of the occasion that last wrote it has been fully accepted.

After an aborted occasion, ``fh_tready`` is 1 again within 8 cycles of the
beat that ends it, if the other conditions hold.

With ``rpt_tready`` held at 1 and no reset, the last two conditions mean that
the next occasion is accepted from about the end of the previous occasion's
delay transform. The Haderslev-FPD plan (section Schedule and throughput)
gives the resulting interval.

Malformed occasions
~~~~~~~~~~~~~~~~~~~

Beat n of an occasion is malformed when any of these holds:

* ``fh_tuser[2:0]`` differs from n / 1536;
* ``fh_tuser[6:3]`` differs from the symbol number of beat 0 of the occasion;
* ``fh_tlast`` is 1 and n is not 12,287;
* ``fh_tlast`` is 0 and n is 12,287.

On the first malformed beat the occasion is aborted (abort on the occasion bus),
the MALFORMED counter increments, and the detector keeps ``fh_tready`` at 1 and
discards every beat up to and including the next beat with ``fh_tlast`` at 1.
When the malformed beat itself carries ``fh_tlast``, the discard ends with it.
An aborted occasion gives no report and uses no sequence number. The beat after
a beat with ``fh_tlast`` at 1 is beat 0 of a new occasion.

An occasion opens on its first beat, so an occasion whose beat 0 is already
malformed is opened and aborted. The partitions can see open followed by abort
at any point before start.


Report output
-------------

One report of 12 beats is sent for every occasion that is not aborted, in the
order of the occasions. A beat is accepted on a rising edge where
``rpt_tvalid`` and ``rpt_tready`` are both 1. Once ``rpt_tvalid`` is 1, the
beat and ``rpt_tvalid`` stay until accepted. ``rpt_tvalid`` may be 0 between
beats. ``rpt_tlast`` is 1 on beat 11 only. ``rpt_tready`` may stay low for any
time. The back end then holds the report, and new occasions wait as described
under Ready.

In the table, u* is the reported tap index within the window (up when found,
else 0), and c(p, u*) is the combined value of port p at that tap.

.. list-table:: Report beats
   :header-rows: 1
   :widths: 10 14 76

   * - Beat
     - Bits
     - Field
   * - 0
     - [7:0]
     - 0xFD
   * -
     - [15:8]
     - sequence number, 0 for the first report after a core reset, +1 per report, wrapping
   * -
     - [19:16]
     - symbol number of the occasion
   * -
     - [20]
     - found (a detection exists)
   * -
     - [21]
     - edge (the peak is at window tap 0 or 63, no interpolation), 0 when found is 0
   * -
     - [22]
     - unresolved (the peak gave no usable parabola, no interpolation), 0 when found is 0
   * -
     - [23]
     - covariance-late (``sts_error`` of any partition in this occasion)
   * -
     - [27:24]
     - LANES of the build
   * -
     - [63:28]
     - 0
   * - 1
     - [19:0]
     - position in 1/256 tap, absolute tap (t0 + up) x 256 + frac, not reduced modulo 1024,
       and 0 when found is 0
   * -
     - [25:20]
     - up, the peak tap within the window (0 when found is 0)
   * -
     - [34:26]
     - frac, 9-bit two's complement, -128 to 128, 0 when found is 0
   * -
     - [63:35]
     - 0
   * - 2
     - [31:0]
     - P(u*), power at the reported tap
   * -
     - [63:32]
     - noise level at u*
   * - 3
     - [35:0]
     - threshold at u*
   * -
     - [45:36]
     - t0 used by this occasion
   * -
     - [63:46]
     - 0
   * - 4 to 11
     - [31:0]
     - I of c(p, u*) for port p = beat - 4, 26 bits sign-extended to 32
   * -
     - [63:32]
     - Q of c(p, u*), 26 bits sign-extended to 32

Every value of a report comes from the configuration that its occasion took
at open, whatever the registers hold when the report is sent.


Tone bus
--------

The top's tone router sends beat n of a port (n from 0 to 1535) to partition
n / 384, with the data of ``fh_tdata`` unchanged. Partition q therefore sees
beats 384q to 384q+383 of every port, 3072 beats per occasion.

.. list-table:: Tone tag
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [2:0]
     - port
   * - [13:3]
     - beat index within the port (0 to 1535, absolute, so partition q sees 384q to 384q+383)
   * - [14]
     - first beat of the occasion at this partition (port 0, beat 384q)
   * - [15]
     - last beat of the occasion at this partition (port 7, beat 384q+383)

* There is no ready. A partition takes every beat with ``tone_valid`` at 1, at
  most one per cycle, with any number of idle cycles between beats.
* A data and tag register per channel (``u_tone_station_a``,
  ``u_tone_station_b``) feeds both partitions of the channel, and each
  partition has its own valid. A beat for one partition is seen by the other
  with its valid at 0.
* The latency is 2 cycles from the router's output register to the
  partition's input register, equal for all four partitions.
* A partition ignores tone beats when no occasion is open.

Framing check
~~~~~~~~~~~~~

The partition takes tone beats from the cycle after an open up to and
including the cycle of the start, as seen at its input registers. It takes its
quarter q (beat index / 384) from the beat with the first flag, and it checks
the last flag against that quarter. A framing error is raised when any of
these holds:

* a beat with the last flag is taken that is not the partition's final beat
  (port 7, beat 384q+383);
* a beat is taken after the beat with the last flag;
* the start comes and no beat with the last flag has been taken since the
  open. A beat with the last flag in the cycle of the start counts as taken.

The quarter is held until the next beat with the first flag, so an occasion
that has none is checked against the quarter of the one before (0 after a
reset). A beat with both flags is checked against its own quarter. An abort
needs no last beat.

A framing error sets ``sts_error`` 2 cycles after the beat or the start has
entered the partition's input register. The flag is held and cleared as for a
late covariance (see Return bus and status). The occasion carries on, but its
return values are then not defined.


Occasion bus
------------

.. list-table:: Occasion commands
   :header-rows: 1
   :widths: 12 10 40 38

   * - Command
     - Code
     - ``occ_param``
     - Sent
   * - idle
     - 0
     - ignored
     - every other cycle
   * - open
     - 1
     - [15:6] t0, [5:2] load_shift, [1:0] comb_offset
     - before the first tone beat of the occasion
   * - start
     - 2
     - [4:0] ret_shift, [15:5] 0
     - after the last tone beat has passed the tone stations
   * - abort
     - 3
     - 0
     - on a malformed occasion, and while the core is in reset

* All four partitions receive every command in the same cycle. Latency:
  2 cycles from the occasion control's output register to the partition's
  input register (limit 3), with one station per channel
  (``u_occ_station_a``, ``u_occ_station_b``).
* The open for an occasion reaches a partition at least one cycle before its
  first tone beat, and the start at least one cycle after its last tone beat,
  because the tone and occasion buses have equal latency.
* open is sent only while every partition is idle (after its last return beat,
  an abort or a reset). The partition captures the parameters, sets
  ``sts_busy``, clears ``sts_error`` and takes the occasion's tone beats.
* On start, the partition waits the fixed covariance wait B
  (B = ceil(4608 / LANES) - 384 + 64 cycles after start, 256 at 8 lanes, 448
  at 6, 832 at 4) and then runs the fixed schedule of the plan. If the
  covariance is not finished when B has passed, it sets ``sts_error`` and
  carries on.
* On abort, the partition drops the occasion, sends no further return beat
  and clears ``sts_busy``. An abort while idle changes nothing.
* The partition reset (``rst_core_n`` of ``fpd_part``) is a register of the
  occasion station, in the same stage as the command, so it reaches all four
  partitions in the same cycle, 2 cycles after the top's internal core reset.
  A partition in reset ignores the tone and occasion buses, and its
  ``ret_valid``, ``sts_busy`` and ``sts_error`` are 0.


Return bus and status
---------------------

.. list-table:: Return beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [23:0]
     - I of tap A, 24-bit two's complement
   * - [47:24]
     - Q of tap A
   * - [71:48]
     - I of tap B
   * - [95:72]
     - Q of tap B

* Beats are sent by tap block blk from 0 to ceil(64 / LANES) - 1 (outer loop),
  then port 0 to 7, then beat j from 0 to LANES / 2 - 1, carrying window taps blk x LANES + 2j
  (A) and blk x LANES + 2j + 1 (B). Beats whose taps are both 64 or more are
  not sent (the last block at 6 lanes). Every occasion gives exactly 256
  beats, 8 ports x 64 taps / 2.
* There is no ready, and at most one beat is sent per cycle.
* The schedule after start is fixed and identical in all partitions, so all
  four send the same beat in the same cycle. The combiner adds the four beats
  of one cycle. The top asserts that the four ``ret_valid`` are equal.
* The latency is 2 cycles from the partition's output register to the
  combiner's input register, equal for all four partitions (limit 4), with one station
  per partition (``u_ret_station0`` to ``u_ret_station3``).
* ``sts_busy`` is 1 from the cycle after open until the cycle after the last
  return beat or an abort. ``sts_error`` is set when the covariance is late
  (see Occasion bus) or on a framing error (see Tone bus). It stays set until
  the next open or a reset, and an abort leaves it unchanged.
* Both status flags pass the partition's return station, 2 cycles, like the
  return beats.

The partition also counts pivot clamps of the Cholesky for debug. No port
carries the count.


Registers
---------

The register file is an AHB-Lite slave on ``clk_fabric``. All registers are
32 bits at word addresses. Reserved bits read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 12 6 22 12 40

   * - Address
     - Name
     - Access
     - Field
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 0x46504401
     - Design identifier.
   * - 0x004
     - COMB
     - RW
     - [1:0] comb_offset
     - 0
     - Tone k is an SRS tone when k mod 4 equals comb_offset.
   * - 0x008
     - LOADING
     - RW
     - [3:0] load_shift
     - 10
     - Diagonal loading R_max / 2^load_shift per subband.
   * - 0x00C
     - WINDOW
     - RW
     - [9:0] t0
     - 0
     - First tap of the 64-tap window (absolute, modulo 1024).
   * - 0x010
     - SCALE
     - RW
     - [4:0] ret_shift, [13:8] pwr_shift
     - 12, 16
     - Return rounding shift in the partitions, and power shift at the top.
   * - 0x014
     - CFAR
     - RW
     - [4:0] N, [10:8] G, [23:16] factor
     - 8, 2, 0x50
     - Reference cells per side (0 acts as 1, 1 to 31 used as written), guard cells per
       side, threshold factor (Q4.4).
   * - 0x018
     - PICK
     - RW
     - [5:0] span
     - 2
     - Taps after the first detection searched for the peak.
   * - 0x100
     - STATUS
     - RO
     - [0] busy, [1] covariance-late, [2] config current
     - 0
     - See below.
   * - 0x104
     - REPORTS
     - RO
     - [31:0]
     - 0
     - Reports fully accepted since the last core reset, wrapping.
   * - 0x108
     - MALFORMED
     - RO
     - [15:0]
     - 0
     - Malformed occasions since the last core reset, saturating at 0xFFFF.

STATUS bits:

* [0] busy is 1 while an occasion is in flight in the core, from the
  acceptance of its first beat until its report is fully accepted or it is
  aborted.
* [1] covariance-late is set when any partition raises ``sts_error`` and
  stays set until the next core reset.
* [2] config current is kept in the fabric domain. It reads 0 from the cycle
  after the data phase of any write (read-only and unmapped addresses
  included), and while the fabric sees either reset or has a resend after a
  reset pending. It reads 1 when the core, out of reset, has acknowledged an
  image that holds every write so far. With no further write it returns to 1
  within 12 fabric cycles of the last write's data phase, or of the end of a
  reset as the fabric sees it.

Bits [0] and [1], REPORTS and MALFORMED come from the core in one status image
and are updated together, so a read never mixes two images. A change in the
core shows in these registers within 12 fabric cycles.

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

* A transfer starts in an address phase where ``ahb_hsel``, ``ahb_hready`` and
  ``ahb_htrans[1]`` are 1. Its data phase is the next cycle, because
  ``ahb_hreadyout`` is always 1. IDLE and BUSY transfers are answered OKAY and
  have no effect.
* ``ahb_haddr[11:2]`` selects the word. ``ahb_hsize`` is ignored, and every
  write stores the whole word from ``ahb_hwdata``.
* A write takes effect in the register at the end of its data phase. A read
  whose address phase is that data phase (the next transfer) returns the new
  value.
* Reads of unmapped addresses return 0. Writes to RO or unmapped addresses
  store nothing. ``ahb_hresp`` is always OKAY.
* A transfer whose address phase is the first cycle after ``rst_fabric_n`` is
  sampled high is taken normally.
* A transfer whose data phase ends on the edge that first samples
  ``rst_fabric_n`` low is lost: a write is not stored, and its read data is
  free.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The six RW registers form the configuration image. The fabric loads them into
a holding register and sends it to the core with a request toggle, which the
core sees through a two-flop synchronizer and answers with an acknowledge
toggle. The holding register changes only while no transfer is in flight, and
a reset does not clear it, so the core never samples it while it changes.

* The image is sent after every write (a write during a transfer marks a
  resend) and after the end of either reset. After a reset the fabric waits
  4 fabric cycles from the end of the reset as it sees it before sending, so
  the core has seen the end of the reset first.
* The fabric sees the core reset through its own two-flop synchronizer of
  ``rst_core_n``, and the core sees the fabric reset through a ``clk_fabric``
  flop and a two-flop synchronizer of ``rst_fabric_n``.
* A side in reset answers every request it sees without taking the image.
* The core keeps the last image as its pending copy. An occasion takes the
  pending copy at open and keeps it to its report. The back-end parameters
  (t0, pwr_shift, N, G, factor, span) are stored with the profile half of the
  occasion, and the back end uses only that stored copy.
* The core marks its pending copy not current when it sees either reset, and
  current again when it takes the first image requested after it has seen the
  end of that reset.

The status image travels the other way with the same handshake. The core
sends it when a status value changes, at most once per transfer, and after the
end of either reset.


Resets
------

Each reset can be asserted alone or with the other, at any time. The table
gives the outcome of each reset alone. Both together give both columns.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset (``rst_core_n`` low)
     - Fabric reset (``rst_fabric_n`` low)
   * - Reaches the logic
     - 3 to 4 cycles after the fall of ``rst_core_n`` (synchronizer and one register), the
       partitions 2 cycles later
     - on the first ``clk_fabric`` edge that samples it low
   * - Occasion in flight
     - aborted, no report, a report partly sent is cut off
     - finishes with the configuration it took at open and is reported
   * - ``fh_tready``
     - 0 from 2 to 3 cycles after the fall, a cycle before the logic behind it is in reset,
       until the core holds the image sent after the reset
     - not lowered within an occasion. Before the next occasion, 0 until the core holds the
       image sent after the reset
   * - ``rpt_tvalid``
     - 0 from 2 to 3 cycles after the fall, a cycle before the logic behind it is in reset
     - unchanged
   * - Partitions
     - reset through the occasion stations
     - unchanged
   * - Tone memories, profile halves
     - free
     - unchanged
   * - Sequence number, REPORTS, MALFORMED, covariance-late
     - 0 (shown in the registers once the status image sent after the reset arrives)
     - unchanged in the core. The fabric's copies read 0 until the core resends them
   * - Register file
     - keeps its values. AHB transfers go on normally
     - all RW registers to their reset values
   * - AHB slave
     - unaffected
     - in reset: ``ahb_hreadyout`` 1, ``ahb_hresp`` OKAY, ``ahb_hrdata`` 0, no transfer taken
   * - STATUS config current
     - 0 from when the fabric sees the reset until the core acknowledges the resent image
     - 0 until the core acknowledges the image sent after the reset
   * - After the reset ends
     - the fabric resends the image, the core resends the status image, then occasions are
       accepted
     - as for the core reset

During a core reset the fabric's status registers keep the last image received.
The status image sent after either reset shows in the registers within 16
fabric cycles of the reset's end.
With no AHB write in between, ``fh_tready`` rises within 16 fabric cycles
(40 ns) of the end of either reset, if the other conditions under Ready hold.
The top sends no open before the partitions are out of reset. The image
transfer that must precede the first occasion takes longer than the 3 cycles by
which the partitions leave reset after the top.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 16 ``clk_fabric`` cycles (40 ns, 56
``clk_core`` cycles). This length covers every clock, pipeline and handshake
that the reset must clear:

.. list-table:: What the minimum reset covers
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Cycles
     - Time
   * - Core synchronizer of ``rst_core_n`` and the logic's reset register, assertion seen
     - 4 core
     - 2.8 ns
   * - Station pipeline to the partitions, and the partition's own reset register
     - 3 core
     - 2.1 ns
   * - Longest control pipeline to clear once the reset is seen (every control flop has a
       synchronous reset, so one cycle of reset clears it)
     - 1 core
     - 0.7 ns
   * - Other domain sees the reset (two-flop synchronizer, fabric side)
     - 3 fabric
     - 7.5 ns
   * - One handshake round trip, with the request seen (3 core), answered (1 core) and the
       acknowledge seen (3 fabric)
     - 4 core + 3 fabric
     - 10.3 ns
   * - Worst sum, in which the other domain sees the reset and a transfer in flight is
       answered while the reset holds
     -
     - 17.8 ns

The synchronizer and the stations delay the reset but do not shorten it, so
the partitions see at least 55 cycles of reset. The handshake sum is the
binding item. A reset of 40 ns covers it more than twice, so every transfer in
flight at the start of a reset has been answered before the reset ends, and
the image sent after the reset starts from an idle handshake.


Requests that meet
------------------

.. list-table:: Outcome where requests meet on one address or resource
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AHB write during an occasion
     - The write is in the register at once and reaches the core's pending copy. The
       occasion in flight keeps the configuration that it took at open, including its back
       end. The next occasion that opens after the core has taken the image uses the write.
   * - AHB write and the first beat of an occasion within one image transfer (up to 12
       fabric cycles)
     - The order is free. The occasion uses either the old or the new image, never a mix. An
       occasion that must use the write is sent after STATUS config current reads 1.
   * - New occasion while a report is held back by ``rpt_tready``
     - The next occasion, which writes the other profile half, is accepted. The occasion
       after it waits with ``fh_tready`` at 0 until the held report's last beat is
       accepted and its profile half is free. No profile is overwritten and no report is
       lost. An aborted occasion writes no profile half.
   * - Reset of either domain during a configuration or status transfer
     - The transfer in flight is answered and dropped. The image is resent after the reset
       ends, and no occasion opens before the core holds it.
   * - Fabric reset and the first beat of an occasion up to 4 core cycles after the first
       ``clk_fabric`` edge that samples ``rst_fabric_n`` low
     - The order is free. The occasion opens with the image taken before the reset, or waits for
       the image sent after it.
   * - Read of a register right after a write to it
     - Returns the new value.
   * - Read of STATUS, REPORTS or MALFORMED while a status image arrives
     - Returns all fields from the old image or all from the new one.
   * - Ingress write and covariance read on one tone memory bank in the same cycle
     - Ingress wins, because the tone bus has no ready. The covariance read retries in the
       next free cycle. Results are unchanged. The covariance wait B includes the margin for
       retries.
   * - Combiner write and back-end read of the profile memories
     - They never meet on one half. The combiner writes the occasion's own half while the back end
       reads the other.
   * - Core reset during a report
     - The report is cut off, ``rpt_tvalid`` falls, and the next report is sequence
       number 0.
   * - Malformed beat that is also the beat with ``fh_tlast``
     - The occasion is aborted and the discard ends with that beat.


Bench figures
-------------

The top testbench prints these lines, and ends every run with ``BENCH PASS``
or ``BENCH FAIL``:

.. list-table:: Figure lines
   :header-rows: 1
   :widths: 45 55

   * - Line
     - Meaning
   * - ``FIGURE occasion_cycles N``
     - ``clk_core`` cycles from the acceptance of an occasion's last input beat to the
       acceptance of its last report beat, with ``rpt_tready`` at 1. The goal is
       occasion_cycles x LANES at most 144,000 (18,000 at 8 lanes).
   * - ``FIGURE occasion_interval_cycles N``
     - ``clk_core`` cycles from the first beat of one occasion to the first beat of the
       next, under sustained input. The goal is at most 50,300 (one symbol).
   * - ``FIGURE lanes N``
     - LANES of the build under test.
