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
