Whitening at any input level
============================

Release 1.1 whitened a quiet input worse than a loud one. The subband
normalization only shifted down, from Rs = rs(Racc, 7), so a subband whose
largest loaded diagonal lay below 2^15 was never brought to Q1.15. Below about
6 LSB rms every pivot fell under the floor of 8, and the forward substitution
worked on values of a few significant bits. A rank-one interferer confined to
partition 0 was then not removed over a quiet floor, while the same integers
times 16 were whitened correctly.

We changed the partition arithmetic in three steps, each with the model, the
plan and the RTL together:

* ed3ae5e: the covariance memory keeps each sum exact while both parts fit
  31 bits (bit 63 marks rs(Racc, 7) above), every subband is normalized up or
  down by an odd sh so that its largest loaded diagonal lies in
  [2^13, 2^15), the load is taken at that scale, and the forward substitution
  raises y by max(0, -h) and lowers zw by 3 + max(0, h), with
  h = (sh - 7) / 2.
* 8a40a77: the pivot floor is max(8, load), because no pivot of the loaded
  matrix lies below the load but for rounding.
* 23648a3: g is Q6.9 instead of Q7.8, because after normalization the first
  pivot sits near full scale, where Q7.8 left about 9 significant bits and
  the first column's update erred by more than the load.

A forward substitution at one fixed scale for every level was also tried in
the model. It made the original and the copy give the same integers, but both
missed 9 of 100 draws and interferer_60db lost its path, because the fixed
scale drops the low bits that a 60 dB interferer leaves for the noise. It was
not taken.

White interference
------------------

Every port and tone carries complex Gaussian noise, registers at reset values,
one partition (``python3 tests/level_table.py``, seed 15; ``--root`` of a
release 1.1 checkout for the first columns):

.. list-table:: Whitened level over (256/6)^2 LSB^2, and clamped pivots of 128
   :header-rows: 1

   * - Input (LSB rms)
     - Release 1.1 level
     - Release 1.1 clamps
     - 23648a3 level
     - 23648a3 clamps
   * - 1
     - 0.041
     - 128
     - 1.311
     - 0
   * - 2
     - 0.145
     - 128
     - 1.296
     - 0
   * - 4
     - 0.580
     - 128
     - 1.273
     - 0
   * - 8
     - 1.299
     - 0
     - 1.285
     - 0
   * - 30
     - 1.289
     - 0
     - 1.286
     - 0
   * - 3000
     - 1.285
     - 0
     - 1.285
     - 0

The model test ``test_whitened_scale_does_not_follow_the_input_level`` holds
the level between 1.0 and 1.5 from 1 to 3000 LSB rms.

Partial-band interferer over a quiet floor
------------------------------------------

The scene of the quiet_floor case: noise at the floor on every port and tone,
a rank-one interferer of 200 LSB rms with random port weights on tones 0 to
767, a path of amplitude 6 on the SRS tones, then the same occasion times 16.
A draw misses when the report is not found or is more than half a tap from
the path (``python3 tests/quiet_sweep.py FIRST LAST --floor F``, model at 4
lanes, ``--root`` for the earlier checkouts):

.. list-table:: Missed occasions, original and times 16
   :header-rows: 1

   * - Arithmetic
     - 2 LSB, 100 draws
     - 4 LSB, 60 draws
     - 8 LSB, 60 draws
   * - Release 1.1 (391b312)
     - 10 and 0
     - 6 and 0
     - 3 and 0
   * - Normalization alone (ed3ae5e)
     - 9 and 0
     - 9 and 0
     - 3 and 0
   * - With the pivot floor at the load (8a40a77)
     - 1 and 0
     - 4 and 0
     - 1 and 0
   * - With g in Q6.9 (23648a3)
     - 0 and 0
     - 0 and 0
     - 0 and 0

With 23648a3 the sweep also gives no miss over 100 draws (seeds 1401 to 1500)
at 4 and 8 LSB. The quiet run of the top bench plays seed 1401, which release
1.1 reports with found 0 and noise 13,982,908 against 424,223 for the copy;
at 23648a3 both occasions report the path at 789.27 taps (true 789.37), with
noise 354,458 and 354,469 and no clamped pivot.

Against the floating-point whitening of the model tests (interferer 20 dB over
the noise) the output errs by 2.1% RMS of the z scale and 4.7% in the worst
subband, against 3.2% and 11.4% with Q7.8.

What is not covered
-------------------

* The sweeps ran on the model, which the benches hold bit-exact to the RTL on
  the cases; the RTL itself ran only the quiet_floor draw of each level.
* An all-zero subband has no scale (sh = -13), as the plan says.
* A tone more than about 40 dB over its subband's interference saturates where
  the input is raised, as zw does at those levels.
