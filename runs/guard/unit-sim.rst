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
