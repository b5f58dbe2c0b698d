Haderslev-FPD design review
===========================

The plan was checked before design work by working concrete cases through it,
from the requirements and the plan alone, and only faults that could be shown
were kept. The table keeps each finding with its failing
case, severity, fix and the test or run that covers it. The fixes are in the
Haderslev-FPD plan and interface.

Bench runs named below are runs of the top bench (workload, backpressure,
core_reset, fabric_reset, resets_min, config_during_transform, malformed,
edges, degenerate, pick, lanes4) and the partition bench. Layout runs are the
partition and top global routes.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - At 4 lanes ``u_part3`` gets port 7's quarter last. Its 4,608 covariance MACs take
       1,152 cycles against a 384-beat burst, so the covariance ends 768 cycles after start
       while a fixed wait starts the Cholesky at 256. Two partitions read unfinished R and
       flag an error on every occasion. 5 and 7 lanes give half a return beat.
     - high
     - Wait B = ceil(4608 / LANES) - 384 + 64 in ``fpd_pkg`` (832 at 4 lanes). LANES is 4, 6
       or 8, with ceil(64 / LANES) tap blocks.
     - lanes4 and workload, with the assertion that the covariance is done when the Cholesky
       starts. Model at 4, 6 and 8 lanes.
   * - DR2
     - The kit's SRAM models write ``wd_in | mem`` and drive X while ``ce_in`` is low. The
       first write into an unknown array leaves X wherever a data bit is 0, and L written over
       R stores R OR L.
     - high
     - Write-replace models of both macros, used in every simulation and named as the
       macros' models in sign-off.
     - SRAM unit test (write, overwrite, read back every bank). Every bench run.
   * - DR3
     - ``rpt_tready`` low from the start of occasion n's report with sustained input.
       Occasion n+1 fills the other profile half, and occasion n+2's return stream overwrites
       n's unreported profile, because the return bus has no ready.
     - high
     - ``fh_tready`` stays low until the profile half that the next occasion writes is free.
     - backpressure (``rpt_tready`` low for 100,000 cycles, every report checked).
   * - DR4
     - In forward substitution row i waits about 10 cycles for z(i-1), so a pass of 8 tones
       takes about 75 cycles and the phase about 2,400 cycles at 8 lanes, not 1,150.
     - medium
     - Two accumulators per lane, two tones interleaved. Budget 1,280 cycles at 8 lanes.
     - workload (occasion_cycles), lanes4.
   * - DR5
     - A path 2 taps early aliases to tap 1022 and falls outside taps 0 to 63. A path at
       -0.3 taps peaks at tap 0, where P(-1) does not exist.
     - medium
     - Window start register t0 (modulo 1024). No interpolation at the window's first and
       last tap, with an edge flag in the report.
     - edges (cases early_path, edge_first, edge_last).
   * - DR6
     - Comb offset 2, an occasion, a pulse on ``rst_core_n``, no AHB write, another
       occasion. The core's copy resets to offset 0 while the register reads 2, and nothing
       resends it. A fabric reset alone gives the mirror case.
     - medium
     - The whole image is sent after every write and after either reset ends. The status
       image likewise.
     - core_reset, fabric_reset (each reset in mid-occasion, then an occasion with no write).
   * - DR7
     - ``rst_fabric_n`` rises and the master writes in the next cycle. A release
       synchronizer keeps the slave in reset for that cycle with ``hreadyout`` high, so the
       write is lost and answered OKAY.
     - medium
     - ``rst_fabric_n`` changes synchronously to ``clk_fabric`` and is used directly as the
       fabric domain's synchronous reset.
     - fabric_reset (a write and a read in the first cycle after the reset).
   * - DR8
     - Port 5 all zero with no loading gives a pivot of exactly 0. An interferer 50 dB over
       an 8 LSB noise floor drives the pivot to zero or below, and one absolute loading
       cannot serve strong and quiet subbands.
     - medium
     - Loading R_max x 2^-load_shift per subband with a nonzero default. Pivot clamped to a
       floor of max(8, load) and counted.
     - degenerate (zero_input, dead_port, duplicate_ports, interferer_60db) against the
       model.
   * - DR9
     - Every SRAM pin is on M4 on one 84 um edge. An 8 um channel between two pairs faces
       about 540 pins with about 358 vertical tracks after straps.
     - medium
     - Inner access channels 14 um, outer 8 um, row about 192 x 84 um.
     - Partition global route, no overflow at the SRAM channels.
   * - DR10
     - The east end of channel A carries about 334 wires on M4 and M6 only, about 405
       tracks after the top's M6 straps, 82% before pin access.
     - medium
     - Bundles on M2, M4 and M6 with no top M4 to M6 straps in the channels. The
       ``u_part2`` and ``u_part3`` bundles run down the strip on M3, M5 and M7. Tone and
       occasion stations shared per channel.
     - Top global route, no overflow in the channels. Bus stage count.
   * - DR11
     - The report output budget (355 ps) would leave no room for about 300 ps of clock
       latency if it counted from the clock source.
     - not a fault
     - Budgets count from the mean clock arrival at the port registers. The port registers of
       each clock sit on one branch within 30 ps of their mean.
     - Sign-off clock and port budget checks at the top.


Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR12
     - Occasion n's back end overlaps occasion n+1's input. A CFAR write between them is
       taken by n+1 at its open, and a back end reading the core's live copy would run n
       with n+1's configuration.
     - high
     - Fixed. The back-end parameters are captured at open and stored with the profile
       half, and the back end uses only that copy.
     - config_during_transform.
   * - DR13
     - After a reset the core's copy is at its reset state until the resent image arrives.
       A fronthaul that starts at once opens an occasion with the wrong comb offset.
     - medium
     - Fixed. No new occasion opens until the core holds the image sent after the reset
       (``fh_tready`` low).
     - core_reset, resets_min.
   * - DR14
     - An asynchronous assertion of ``rst_core_n`` reaches synchronous-reset flops and live
       port flops (``fh_tready``, ``rpt_tvalid``) inside their setup window, so a port can go
       metastable while the neighbour samples it.
     - medium
     - Fixed. ``rst_core_n`` passes a plain two-flop synchronizer for both edges.
     - resets_min (random phase). Sign-off clock-crossing check.
   * - DR15
     - Nothing removes the SRS sequence before the delay transform, so the transform of
       scrambled SRS tones shows no path.
     - high
     - Settled in the interface. The fronthaul delivers the SRS tones with the sequence
       removed. Open with the fronthaul's owner until confirmed.
     - Interface, section Fronthaul input. The model's cases are descrambled.
   * - DR16
     - The top's IR analysis feeds only its bumps and sees no load at the partitions, so it
       passes while four partitions' current flows through the top's M7 straps.
     - medium
     - Each partition's own sign-off power is added at the top at its M6 pins (the default
       for a hardened block). The top run must show it.
     - Top sign-off IR run, with each ``u_partq`` in the instance power list.
   * - DR17
     - The first threshold crossing on the rising edge of a strong path, span 1, is not a
       peak. Interpolating there gives a fraction beyond half a tap, and a flat top divides by
       zero.
     - medium
     - Fixed. The pick climbs to a local maximum and interpolates only at a peak with a
       nonzero denominator, else it flags unresolved.
     - pick (peak_climb, flat_top).


Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR18
     - Beat 12,287 arrives without ``fh_tlast``. The malformed rules named only a last flag
       on the wrong beat, so the occasion neither ended nor was aborted.
     - medium
     - A missing last flag on beat 12,287 is malformed. The occasion is aborted and beats are
       discarded through the next beat with the flag.
     - malformed (missing last).
   * - DR19
     - The reference count N has 5 bits but a documented range of 1 to 16, so 17 to 31 had
       no defined result.
     - low
     - Values 1 to 31 are used as written (cnt up to 62), and 0 acts as 1.
     - config_during_transform (a write with N above 16), against the model.
   * - DR20
     - After a core reset alone, the fabric domain had no signal that the reset had ended,
       so nothing triggered the resend that DR6 requires.
     - medium
     - ``rst_core_n`` also passes a two-flop synchronizer into ``clk_fabric``. The fabric
       sends the image 4 fabric cycles after it sees the end of either reset.
     - core_reset, resets_min.
   * - DR21
     - A fabric reset in mid-transfer clears the holding register while the core samples it,
       and the reset's own toggle can reach the core before the reset does. The core then
       takes a mixed image and may open an occasion with it.
     - medium
     - The holding register changes only while no transfer is in flight and is not cleared
       by reset. A side in reset answers requests without taking the image. The core marks
       its copy current only with the first image requested after it saw the reset end. The
       minimum reset (16 fabric cycles) covers one full handshake round trip.
     - resets_min (reset in each cycle of a transfer).
   * - DR22
     - If the "config current" bit came back in the status image, a read right after a write
       would still show 1, and an occasion sent then would use the old image.
     - medium
     - The bit is kept in the fabric domain and reads 0 from the cycle after any write until
       the core acknowledges an image that holds it.
     - config_during_transform.
   * - DR23
     - At 4 lanes a subband's 12 SRS tones need two forward-substitution rounds (2,560
       cycles, not 1,300), and the first Cholesky column is lane bound.
     - low
     - None needed. The budget is 29,878 cycles against 36,000 and the interval 41,736
       against 50,300.
     - lanes4 (occasion_cycles).
   * - DR24
     - The partitions leave a core reset 2 to 3 cycles after the top, so an open sent at
       once would be ignored.
     - not a fault
     - The image transfer after the reset takes longer than that, and no open is sent before
       the core holds the image.
     - core_reset (beat offered in the first cycle after the reset).
   * - DR25
     - A malformed beat that itself carries ``fh_tlast`` (an early last) could start a
       discard that swallows the next, good occasion.
     - low
     - The discard ends with that beat, and the next beat starts a new occasion.
     - malformed (early last followed by a good occasion).
   * - DR26
     - The worked example of the seed table gave SEED[16] = 16116, while the formula
       round(8192 / sqrt(16.5 / 64)) gives 16134. An RTL table typed from the example would
       differ from the model.
     - low
     - The formula governs (SEED[16] = 16134), and the model and the RTL compute the table
       from it.
     - Partition bench against the model's return beats. Every top bench run.
   * - DR27
     - The diagonal of L holds g in 16 bits, and with every subband normalized the first
       pivot lies near full scale, where g is 1 to 1.4. In Q7.8 that kept about 9 significant
       bits, and the first column's update then erred by more than the load under a rank-one
       interferer 34 to 40 dB over the noise, which let later pivots collapse.
     - low
     - g in Q6.9, saturated at 32767 where d is 8 (64.0). Against a floating-point reference
       with an interferer 20 dB over the noise the whitened output is off by 2.1% RMS of the z
       scale, and by 4.7% in the worst subband (3.2% and 11.4% in Q7.8). Applying the 2^(t/2)
       factor of the reciprocal square root as a shift after the column scale would keep more
       bits still.
     - Model tests (tolerances against the floating-point reference), the quiet_floor case,
       and the quiet-floor sweep over 100 draws at each floor.
   * - DR28
     - The partition synthesized to 139,390 cells at 8 lanes against an estimate of 71,000, which
       gives about 587,000 cells in all and exceeds what one sign-off level fits on the build
       machine.
     - high
     - LANES is 4: 84,795 cells placed per partition, about 372,000 in all. The partition
       outline and the die are re-derived in the plan (254.448 x 149.850 um, die 436.2 x 645.4 um).
       The count is still over the estimate and is reported as measured.
     - Partition and top placement runs.
   * - DR29
     - At the top the control mutants drawn inside the partitions' whitening and sequencer
       (start, abort and forward-substitution arms) survive the top bench, 13 of 20 caught
       against the required 14.
     - medium
     - The top bench now holds ``fh_tready`` low until the image resent after a reset can
       have arrived, and a case with port 1 turned from port 0 drives Rn(1,0) to its clamp:
       14 of 20 control mutants caught, exactly the bar. By reading the RTL, four survivors
       appear to change no output, which the tool did not prove (start state of a phase counter, an arm that cannot be reached, a
       constant comb select, a rounding flag that follows its shift), and two need
       stimulus that the top cannot give (a partition abort while it waits, idle lane
       operations).
     - Top sign-off mutants check.

