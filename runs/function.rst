Benches, coverage and mutants
=============================

The sign-off command's function checks (lock, design, bench, coverage,
mutants) run at both levels in every integration run. The top's design holds
the partition's RTL, so the top's mutants are drawn over both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - Lines, branches
     - Mutants (all, control)
   * - first run, before the fixes
     - fpd_part
     - 10 of 10
     - pass
     - pass, 3 survivors
   * - first run, before the fixes
     - fpd_top
     - 14 of 14
     - pass
     - 29 of 30, 13 of 20 (fail, 70% needed)
   * - after the bench fixes (1b1a24f to f3194cb)
     - fpd_part
     - 11 of 11
     - pass
     - 26 of 30, 20 of 20
   * - after the bench fixes (1b1a24f to f3194cb)
     - fpd_top
     - 14 of 14
     - pass
     - 28 of 30, 14 of 20
   * - framing check and the new cases (b277c15 and the framing check)
     - fpd_part
     - 12 of 12
     - pass
     - not run

The first top run failed its control mutants::

    FAIL  mutants      1 of 2 items passed, 1090 s
            fail control: 65 % (at least 70), 13 of 20 caught

Diagnosis, by reading each survivor's RTL and its last run: the settle count of
the configuration sender (``fpd_image_send``) could shorten without any run
noticing, because no check held ``fh_tready`` low for the whole wait after a
reset, and a constant in the whitening's normalization clamp was never reached
by any case. The other survivors sit in the partitions' whitening and
sequencer, where the top has no stimulus that changes an output.

Fixes in the benches, none in the RTL: the top bench holds ``fh_tready`` low
until the image resent after a reset can have arrived (1b1a24f), and the new
case ``quadrature_ports`` (port 1 turned from port 0, 04e833e) drives Rn(1,0)
to its clamp in every subband. The partition bench gained the ``dense`` run
(tones at the full bus rate, f3194cb), which checks a schedule that the top
never produces but caught no survivor.

What stays weak: both levels are exactly at the bar of one draw (26 of 30 and
14 of 20), and the top bench's runs take about 63 s of CPU on a loaded machine
against the 40 s guide, which the command notes as slowing gatesim and
mutants.

Top run on 0674c6f
------------------

The top's whole sign-off run on commit 0674c6f drew new mutants, over the
pipelined back end: all 29 of 30 caught (96.7%), control 14 of 20 (70%, exactly
the bar). The partition run on 5d63a91 caught 26 of 30 and 20 of 20. These
survived in the top run and still need a better test; why each one survives
was not examined in this session::

    2,all,"rtl/top/fpd_power.sv:274: u_backend.u_power.total_sum[5] stuck at 0 in '29'(total_sum[27:0]) + 29'(total_carry[27:0])', in the logic of u_backend.u_power.low_total (Yosys's $add, pin A, bit 5 of 28)"
    95,control,"rtl/part/fpd_whiten_chol.sv:344: bit 3 of a constant inverted in 'if (phase == 7'd19) begin', in the logic of u_part1.u_whiten.g_chol[0].u_chol.phase (Yosys's $mux, pin B, bit 3 of 7)"
    97,control,"rtl/part/fpd_whiten.sv:120: the arm 'FWD_START: begin' is never taken, in the logic of u_part2.u_whiten.fwd_mode (Yosys's $pmux, pin S, bit 1 of 2)"
    98,control,"rtl/part/fpd_whiten.sv:543: 'chol_op_load[GROUP] && lane_used[l]' stuck at 1 in 'fwd_mode ? fwd_load_q : chol_op_load[GROUP] && lane_used[l]', in the logic of u_part1.u_whiten.g_lane[0].u_lane.op_load"
    100,control,"rtl/part/fpd_whiten.sv:99: u_part2.u_whiten.start inverted as the condition of 'if (start) begin', in the logic of u_part2.u_whiten.comb"
    101,control,"rtl/part/fpd_seq.sv:52: '!abort_command' stuck at 1 in 'state == WAIT && wait_count == '0 && !open_command && !abort_command', in the logic of u_part3.u_seq.whiten_start"
    103,control,"rtl/part/fpd_whiten_lane.sv:236: u_part3.u_whiten.g_lane[0].u_lane.gain_shift stuck at 1 as the condition of 'if (gain_left) begin', in the logic of u_part3.u_whiten.g_lane[0].u_lane.gain_shifted"

Survivors of the top run on 0674c6f, examined
---------------------------------------------

We read the RTL behind each of the seven survivors, applied each one by hand to
a copy of the RTL (only in the instance named in its reason, through renamed
copies of the modules) and ran the top bench's runs on the copy. One survivor
is now caught. The other six change no value that reaches a port of the top.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - Why it survives
     - Now
   * - 2 (power adder)
     - Every case ran the power with pwr_shift 16 or 6, so an error of 32 in a
       tap's sum of squares reaches P only when the low bits of the sum are
       below 32, which no reported value met.
     - Caught. The new case ``fine_power`` (pwr_shift 0, ret_shift 16 to keep
       the peak below the 32-bit saturation) in the ``pick`` run. On the
       mutated copy its noise and threshold (report beats 2 and 3) differ.
   * - 95 (Cholesky phase)
     - The mutated constant is the phase loaded when the loading pass ends,
       8 instead of 0. In the column states the phase is used only for its
       parity, and 8 is even.
     - Equivalent. All ten runs pass on the copy.
   * - 97 (FWD_START arm)
     - In FWD_START the mode flag takes the default arm's value, which clears
       it only on the forward unit's done. That done is a pulse ten cycles
       after the unit's last row, so it is never 1 in FWD_START.
     - Equivalent. All ten runs pass on the copy.
   * - 98 (lane 0 load)
     - Lane 0 loads an operation in every Cholesky cycle. The extra loads
       carry no op code, so they only clear and load the second accumulator
       with a product that no result tag takes. Only the lane activity
       changes.
     - Equivalent at the ports. All ten runs pass on the copy.
   * - 100 (whitening start)
     - The comb register follows comb_offset while idle instead of taking it
       at start. comb_offset changes only at open, and the whitening never
       starts in the cycle after an open, so the register holds the same
       value.
     - Equivalent. All ten runs pass on the copy.
   * - 101 (abort at whitening start)
     - The whitening would also start in a cycle with an abort. The top can
       give that abort (see the next section), but the whitening is held in
       reset by the same abort, the covariance is never late at the top, and
       the partition reset of the next cycle clears the error flag before it
       reaches ``sts_error``.
     - Equivalent at the top's ports. Caught by the partition bench.
   * - 103 (gain shift)
     - The shifted gain is loaded in every cycle instead of in the gain-shift
       cycle. It is read only in the rounding cycle, which always follows the
       gain-shift cycle, and then holds the value computed from the same
       estimate.
     - Equivalent. All ten runs pass on the copy.

Note that mutant 95 has a second reading, the loading pass ending at phase 27.
That one delays one partition's return stream, and the combiner's assertion
that the four ``ret_valid`` are equal fails in the first run on the copy, so
the survivor is the constant of the phase.

On the copy with mutant 2, the ``pick`` run as it was before the new case
passes, and the run with ``fine_power`` fails. The case adds one occasion to
the ``pick`` run, which took 7.3 s of CPU against 4.3 s before, both measured
with the bench already compiled. The six other survivors cannot be caught by
any top bench, so a later draw that holds one of them counts it as a survivor
again.

Survivors of the partition run on 109623e, examined
---------------------------------------------------

The partition's whole run on commit 109623e caught 26 of 30 mutants and 20 of
20 control mutants. These four survived::

    3 (all): rtl/part/fpd_whiten_bank.sv:82: bit 13 of 'peak[g]' stuck at 0, in the logic of u_whiten.g_cov[2].u_bank.g_group[0].exponent (Yosys's $memrd_v2, pin DATA, bit 13 of 33)
    7 (all): rtl/part/fpd_cmul.sv:118: g_lane[3].u_twiddle.u_cmul.carry_im[2] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 33)
    8 (all): rtl/lib/fpd_sram_256x128.sv:12: u_tone_mem.g_bank[0].u_sram.ce stuck at 1 at pin ce_in of u_tone_mem.g_bank[0].u_sram.u_macro
    14 (all): rtl/lib/fpd_clock_gate.sv:10: u_collect.g_entry[0].u_gate.clk inverted at pin CLK of u_collect.g_entry[2].u_gate.u_cell

We applied each one by hand to a copy of the RTL, only in the instance named
in its reason, and ran the eight runs of the partition bench on the copy. All
eight pass on each of the four copies. None of the four changes a value at the
partition's ports, so no new run or case was added and the bench is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - Why it survives
     - Now
   * - 3 (bank exponent)
     - The exponent of Rmax + load is used only through the excess over 14.
       Bit 13 changes the exponent only when it is the highest bit set, and
       then the exponent is 13 or less either way, so the excess and sh stay
       0.
     - Equivalent. All eight runs pass on the copy.
   * - 7 (twiddle carry)
     - The twiddle's multiplier has no input but the coarse and fine table
       entries of the 12-bit phase, and conjugate and negate are tied to 0.
       Over all 4096 phases, bit 2 of the imaginary carry register is never
       1 (bit 3 is 1 for 412 of them).
     - Equivalent, shown for every phase on a copy of the multiplier. All
       eight runs pass on the copy.
   * - 8 (tone bank enable)
     - In every arm of the bank arbitration the write enable is 1 only with
       the enable, so the extra cycles only read. Each reader (covariance,
       whitening, transform) takes the bank's data in exactly the cycle after
       its own read, which the mutant leaves unchanged.
     - Equivalent at the ports. Only the macro's read activity changes. All
       eight runs pass on the copy.
   * - 14 (entry 2 clock gate)
     - Entry 2 loads on the falling edge inside its capture cycle instead of
       on the next rising edge. Its source, lane 2's result, is stable for
       the whole cycle, so the entry takes the same value. Only a read in the
       capture cycle itself would see the value early.
     - Not observable in the RTL simulation with an ideal clock. It makes a
       half-cycle path that only timing analysis can show. All eight runs
       pass on the copy.

Note that mutant 3 has a second reading, bit 13 stuck at 0 in every read of
Rmax in that group. That one changes the loading, and six of the eight runs
fail on a copy with it, so the survivor is the exponent-only reading.

For mutant 14 we also counted, on the mutated copy, the cycles between each
capture of entry 2 and each read of it by the covariance write-out or the
return sequence. In every run, a read follows a capture by at least 3 cycles
and the next capture follows a read by at least 65 cycles, and no read falls
in a capture cycle. In each ``part`` run entry 2 loaded on 513 falling edges.
A later draw that holds one of these four counts it as a survivor again.

Framing check and the abort at the end of the wait
--------------------------------------------------

The partition bench has two new cases, both run on the partition's RTL with
the framing check on the tone tag's last flag (b277c15 with that check in the
working tree, before its commit). The run ``framing`` (partition 2) covers the
check as the Haderslev-FPD interface gives it (section Framing check under
Tone bus). The ``late`` run has a new case for survivor 101.

The ``framing`` run first sends beats to an idle partition, the final beat
among them. Then come seven short occasions, each aborted after one beat.
Four of them hold a fault: the last flag two beats before the final beat, the
last flag on the final index of the next quarter, the final beat sent twice,
and the final beat of quarter 2 while quarter 3 is held. Three are legal: an
abort with no final beat, the final beat of quarter 3 with both flags, and
then the same beat with no first flag, which is checked against the held
quarter 3. Last come three whole occasions, one for each fault:

* the last flag on the last beat of port 3;
* a plain beat right after the final beat;
* the start with the final beat left out.

Each of these carries on to its 256 return beats, which are counted but not
compared, and is followed by a clean occasion whose return beats are compared
as in every other run. In the third clean occasion the final beat comes in
the cycle of the start, which counts as taken. For each fault ``sts_error``
must be 0 until 2 cycles after the faulty beat or start has entered the input
register and 1 from then until the next open, through the abort where there
is one. It must be 0 after every open, and in every legal occasion of every
run.

The new case of the ``late`` run sends back-to-back tones, starts, and sends
an abort that reaches the partition in the last cycle of the covariance wait
(832 cycles after the start at 4 lanes), with the covariance still late. No
return beat may follow in the next 8000 cycles, ``sts_busy`` must fall, and
``sts_error`` must stay 0, because the occasion is dropped before its
whitening. A clean occasion follows.

Each case was seen to fail on a copy of the RTL with one change, and all nine
runs pass on the RTL itself:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Change in the copy
     - First failing check
   * - no fault for a last flag off the final beat
     - ``framing``, short occasion, two beats before the final
   * - no fault for a beat after the final beat
     - ``framing``, short occasion, final beat sent twice
   * - fault for a beat after the final beat only when it has the last flag
     - ``framing``, whole occasion, plain beat after the final
   * - no fault for a start without the final beat
     - ``framing``, whole occasion, start without the final beat
   * - final beat found without the port
     - ``framing``, whole occasion, last flag on port 3
   * - final beat found without the held quarter
     - ``framing``, short occasion, next quarter's final index
   * - held quarter also for a beat with both flags
     - ``framing``, short occasion, both flags (false error)
   * - final beat in the start cycle not counted
     - ``framing``, third clean occasion (false error)
   * - flag cleared by an abort
     - ``framing``, first short occasion, after its abort
   * - flag not cleared by an open
     - ``framing``, second short occasion, after its open
   * - flag not held
     - ``framing``, first short occasion
   * - flag not passed to ``sts_error``
     - ``framing``, first short occasion
   * - mutant 101 (``!abort_command`` dropped from the whitening start)
     - ``late``, the new case (``sts_error`` 1 after the abort)

On the copy with mutant 101, ``abort`` and ``framing`` pass, and so does the
``late`` run as it was before this case.

The sign-off command's bench and coverage checks on the same RTL::

    PASS  bench        12 of 12 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 56 s

The nine runs took 7.1 s of simulation together. Lines are at 90.93% (1574 of
1731) and branches at 90.99% (606 of 666), both close to the bar of 90%. No
line or branch of the framing check is left uncovered. The mutants were not
run.

Survivor 101 at the top
~~~~~~~~~~~~~~~~~~~~~~~

The input is reachable from the top after all. When a core reset is asserted,
the occasion station takes the abort from the synchronized reset at once,
while the partition reset line passes the occasion control's register first.
A partition therefore takes the abort one cycle before its own reset. We
checked this on a scratch copy of the top bench (not a bench case), whose core
reset was moved to land the abort in the last cycle of the wait. The probe
showed the sequencer at a wait count of 0 and out of reset in that cycle, with
the whitening start at 1 on the copy with mutant 101. Every output of the top
matched between the RTL and the mutated copy in all 187,955 cycles of that
run. The scratch run itself hangs on both RTLs, because the moved reset
leaves the bench's third occasion waiting for a beat count that never comes.

So none of the six control survivors of the top run can be caught at the
top's ports. Survivors 95, 97, 100 and 103 are equivalent, 98 changes only
the lane activity, and 101 changes no port for the reasons in the table. The
top bench is unchanged, and its control figure stays at 14 of 20 on that draw.

Note that no input of the top gives a framing fault. The tone router sets the
first and last flags from its own beat count and never passes a malformed
beat on, and the start follows the final beat. A mutant that only weakens the
framing check will therefore survive in the top's draw, which is drawn over
the partition's RTL too.

Runs of the whitening and reset repairs
---------------------------------------

``signoff run signoff/fpd_top.toml --only lock,design,bench,coverage,mutants``
on the RTL of 23648a3 with the top bench of b0f7b9d (twelve runs) passed all
five checks. The runs took 68 s together in Verilator, which the command
notes as over its advised 40 s. The control survivors are 95, 97, 98, 100 and
101, five of the six examined above; 103 is caught or not drawn.

The partition's whole sign-off run in a clean clone of df5e5cf passed
mutants with four survivors of 30: 5, 6 and 12 as before, and 30, which is
new. Survivor 30 holds bit 6 of ``26'(x) <<< amount`` at 1 in the negative
limit of ``raise16`` (``wide < -26'sd32768``). It can only raise the value by
64, so it can turn the comparison false only for a value in -32832 to -32769
with bit 6 at 0. Every value in that range has bit 6 at 1 (-32832 is
...F7FC0), so the mutant changes no output and no bench can catch it. The
proof step of the command left it undecided. The cases of subband_levels
reach the limit itself at both signs, and a copy of the RTL with the whole
comparison stuck fails the partition bench.
