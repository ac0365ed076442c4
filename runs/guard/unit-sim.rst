Guard unit simulation against the model
=======================================

``make guard-sim`` writes five closed-loop streams with the model
(``tb/unit/guard/guard_vectors.py``), runs each through the RTL guard in
Icarus Verilog and compares the gain, mute, adapt, clear, alarm, bulk delay
and the STATUS, ISOLATION and EVENT_INDEX words after every sample. The last
step copies the first case, flips the lowest bit of one expected gain and
must fail at that sample::

    sequence  PASS 4000 samples
    step      PASS 16000 samples
    burst     PASS 16000 samples
    limits    PASS 4000 samples
    startup   PASS 20000 samples
    corrupt   FAIL 1 of 4000 samples differ (expected FAIL at sample 2000: caught)
    guard unit: PASS

We repeated the run after every step of the second round of restructuring
(``runs/guard/ooc-timing.rst``), last at commit 8148b56, with the same lines
and no change to the model or the streams.

The third round added two checks. The block RAM must never be read and
written in one cycle, which a run of the first case with strobes seven
cycles apart must violate. The cut converted by the shared exponent in
cycle 2 must be the cut that phase 2 takes, which a run with the isolation
pick forced low must violate. After the last guard change of the round the
run ends::

    corrupt   FAIL 1 of 4000 samples differ (expected FAIL at sample 2000: caught)
    short     FAIL 7182 of 4000 samples differ (expected a block RAM access error: caught)
    nopick    FAIL 3438 of 4000 samples differ (expected a cut pick error: caught)
    guard unit: PASS

with the five cases passing as above. The counts of the last two runs
include the check errors, which is why the first exceeds the number of
samples.

The fourth round added a check of the LUT multiplier alone
(``tb/unit/guard/tb_guard_mul.v``), because its Booth rows changed. It
compares 300,000 products of random operands, with -2048 and 2047 forced in
some, with the signed product, then runs again with one expected product
off by one. At 45d7cf0 with the new check the run ends::

    nopick    FAIL 3438 of 4000 samples differ (expected a cut pick error: caught)
    mul       PASS 300000 products
    mulflip   FAIL 1 of 300000 products differ (expected FAIL at product 1000: caught)
    guard unit: PASS

with the five cases and the other checks as above.

``make guard-model`` runs ``model/tests/test_guard.py``::

    13 passed, 1 xfailed in 204.18s (0:03:24)

The listed miss is the feedback step in the shared closed loop with the
exponential profile: the trip acts 15 samples after the step instead of 8,
and nothing clips.

What the cases reach
--------------------

=========  ===================================================================
Case       Reached in the stream
=========  ===================================================================
sequence   reset, slip, rejoin and bulk-delay events, the host mute, both
           banks and both readout passes of the estimate (ROUNDS 2), and
           20 isolation cuts down to a gain of 2/256
step       the correlation trip 4 samples after the step, acting on the
           fifth, cut from 25,600 to 3,816 (-16.5 dB) with cause 2
burst      the 40 dB burst without any cut
limits     the transmit limit, an isolation cut and 45 saturation trips
           that exceed CUT_MAX and mute (event kind 5)
startup    the shared canceller from zero taps, the start gain 20 dB below
           the target, three completed estimates and no cut
=========  ===================================================================

Bugs the compare found on the way
---------------------------------

- The alarm pin lagged the alarm by one cycle. It is now written with the
  decision.
- A clock loss held over the cycles after tx_strobe counted for the next
  sample as well. The testbench now drives each sample's events only up to
  its strobe, which is what the port description says.
- After the decision was split over three phases, an estimate that ended in
  the same cycle as the phase-2 read was lost, and the cut read the log of
  the previous sample. Both were caught at the first estimate of the
  sequence case.

Not covered here: the RTL has not run with the canceller and the solver, the
mute pin's asynchronous path is not checked against clock loss timing, and
the four-state run shows no unknown control output only for these streams.

Fifth round
-----------

The fifth round of ``runs/guard/ooc-timing.rst`` added three things to the
run. The settings case takes two sets of trip, margin and ramp settings in
turn at every sample. A second run of it with strobes eleven cycles apart
must pass, because every decision then follows a gap in the strobes. The lag
sum that cycle 8 adds straight from the block RAM output must not change
after its read in cycle 6, which a run with an extra read in cycle 7 must
violate. At 975ee29 the run ends::

    settings  PASS 4000 samples
    startup   PASS 20000 samples
    corrupt   FAIL 1 of 4000 samples differ (expected FAIL at sample 2000: caught)
    short     FAIL 7182 of 4000 samples differ (expected a block RAM access error: caught)
    lateread  FAIL 7556 of 4000 samples differ (expected a lag sum hold error: caught)
    nopick    FAIL 3451 of 4000 samples differ (expected a cut pick error: caught)
    gap       PASS 4000 samples (strobes 11 cycles apart)
    mul       PASS 300000 products
    mulflip   FAIL 1 of 300000 products differ (expected FAIL at product 1000: caught)
    guard unit: PASS

with the other four cases passing as before. The settings case reaches all
four trip causes and 38 trips to mute. A copy of the guard that forms
L(e) - RHO and L(e) - SHARE only when L(e) arrives, and not again after a
gap, passes the settings case at eight cycles and fails 1,692 of 4,000
samples at eleven, so the gap run can fail. 45d7cf0 passes both runs of the
settings case.

Field tap count
---------------

The guard correlates the TAPS lags of the canceller, with L(TAPS^2) in the
loop gain (Isolation estimate in the guard specification). ``make
guard-sim-field`` runs the unit bench at the 26 lags of the field image.
``--taps 26`` reaches the model guard, the canceller of the shared loop in
the startup case, and the RTL through ``-Ptb_guard.TAPS=26``. The bench
prints the lag count it was built with, and a run that reports any other
count fails. Above 24 lags every case is lengthened by TAPS/24, so that it
keeps its estimates and the rounds case its three checked block ends (6698,
20036 and 27888 at 26 lags).

We chose the cases by what the lag count changes:

- rounds, step, burst and startup complete 3, 2, 2 and 3 estimates, so
  ISOLATION and the decisions that use L(26^2) = 2,407 are compared;
- sequence completes none, but the probes check every lag sum it writes,
  lags 24 and 25 included, across its rejoins and resets, and it carries the
  bench self-tests and two of the probe plants cheaply;
- resets, limits and settings complete no estimate and reach nothing at 26
  lags that sequence does not, so they run at 24 lags only.

Only the mixed spacing is repeated, because the guard's cycle schedule does
not depend on the lag count. The probes of ``guard_probes.vh`` compile
unchanged at 26 lags (no probed width follows TAPS), and the three plants
still fire: 54 read-write collisions, 3 unknown estimate registers and 2,501
missing lag sum writes, against none in the clean runs. At 7801d41 the run
takes 72 s on five jobs::

    rounds (strobes 8 cycles apart)              PASS 28709 samples, 0 cut by a reset
    step (strobes 8 cycles apart)                PASS 17334 samples, 0 cut by a reset
    burst (strobes 8 cycles apart)               PASS 17334 samples, 0 cut by a reset
    startup (strobes 8 cycles apart)             PASS 21667 samples, 0 cut by a reset
    rounds (strobes 8, 9, 11 or 12 cycles apart) PASS 28709 samples, 0 cut by a reset
    guard unit: PASS

with both sequence runs, the self-tests and the multiplier check as in
``make guard-sim``. The RTL and the model agree bit for bit at 26 lags.
``make guard-sim`` at 24 lags still passes with the same results, in
107 s.

We ran the same cases on three bad guards with ``--rtl``:

==========================  ===============================================
Guard                       First failing lines
==========================  ===============================================
0d48e0e, 24 lags fixed      ``compile FAIL``, ``parameter `TAPS` not found
                            in `tb_guard.dut```
0d48e0e with a TAPS         every case fails, sequence on the probes alone:
parameter it ignores        ``ERROR n=67 lag sum written other than the
                            model's``, and the others also at
                            ``MISMATCH n=6237 ... status expected 00001008
                            got 00002008``
current guard, 24 lags,     the same lines as 0d48e0e
L(26^2)
current guard, 26 lags,     sequence passes, the four estimate cases fail
L(24^2)                     at their first result, rounds at ``MISMATCH
                            n=6753 ... isolation expected 00011079 got
                            000110b2``
==========================  ===============================================

At sample 6237 the 24-lag guard has ended its first block and shows a valid
estimate that the model reaches only at 6753. The last row shows why the
estimate cases are needed: a wrong L(TAPS^2) changes no lag sum, so sequence
cannot see it. The planted copies are not in the repository, and the
planted faults of ``make mutants`` still run ``guard-sim`` only.
