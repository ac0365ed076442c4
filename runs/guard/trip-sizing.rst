Sizing of the fast trip
=======================

The fast trip has to catch a +6 dB feedback step at D_b = 8 within eight
samples and must leave the gain alone when a wanted signal rises from noise
to full scale. We sized it on the model with ``tb/unit/guard/trip_stats.py``,
which runs the model guard around a feedback path with an ideal frozen
canceller, 40 seeds per profile, the gain 10 dB above an isolation of 30 dB,
ROUNDS 8 and the other settings of the guard document. The step runs at
-28 dBFS, the 40 dB burst from -52 to -12 dBFS and the 10 dB burst from -34
to -24 dBFS.

First designs
-------------

A residual-power trip alone fires on every burst, as the design review
predicted. Correlating the residual with the reference at one lag, as first
suggested, caught 0 to 3 of 10 steps within eight samples and cut the gain
on 1 to 6 of 10 of the 40 dB bursts, over four threshold settings: eight
samples after a rise cannot separate an echo spread over several taps from
chance at one lag. Correlating the residual with the canceller's own estimate d - e
concentrates the whole echo in one direction. Two more tests removed the
remaining burst trips: the estimate must carry at least 1/10 of the residual
power, and it must not have risen itself, which is the case once the burst's
own echo reaches it D_b samples later.

After the trip fired, a frequency-selective remaining path still grew slowly
at an average loop gain of -3 dB and clipped after about 350 samples in
18 of 40 runs, because the 8-sample meter reports only part of the rise when
the trip fires. A minimum cut of 12 dB (CUT_MIN) removed the clipping.

Result
------

``python3 tb/unit/guard/trip_stats.py --seeds 40 --profile exponential`` and
``--profile direct``::

    profile exponential, 40 seeds from 1, step at D_b = 8, G = I + 10 dB
    step cut by sample 8:      34 of 40
    step cut later (samples):  [9, 10, 10, 11, 11, 12]
    step never cut:            0
    step output clipped:       0
    40 dB burst cut the gain:  0
    10 dB burst cut the gain:  5
    trips while settling:      0 of 120 runs

    profile direct, 40 seeds from 1, step at D_b = 8, G = I + 10 dB
    step cut by sample 8:      33 of 40
    step cut later (samples):  [9, 9, 9, 9, 9, 10, 10]
    step never cut:            0
    step output clipped:       0
    40 dB burst cut the gain:  4
    10 dB burst cut the gain:  3
    trips while settling:      4 of 120 runs

=========================  ===========  ==========  ===========
Case                       Single lag   d - e       d - e, cut
                           (10 seeds)               12 dB min
=========================  ===========  ==========  ===========
step cut by sample 8       0 to 3       34 of 40    34 of 40
step output clipped        0 to 1       18 of 40    0 of 40
40 dB burst cut the gain   1 to 6       0 of 40     0 of 40
=========================  ===========  ==========  ===========

The four burst and settling trips of the direct profile are all isolation
cuts in the quiet phase, not the fast trip. At -52 dBFS out and a gain of
40 dB the residual is below 1 LSB RMS, so the rounding of d, which depends on
the echo, correlates with x and reads as coupling. A real receiver adds
noise of several LSB there.

What is open
------------

- 6 to 7 of 40 steps are cut one or two round-trip samples late (9 to 12).
  Nothing clipped at -28 dBFS, but the first round trip alone needs about
  10.4 dB plus the crest factor of headroom, so the step test cannot pass at
  the shared loop's default of -15 dBFS.
- A wanted burst that rises by about the echo-to-residual ratio (10 dB here)
  cuts the gain in 3 to 5 of 40 runs, because four samples cannot tell it
  from an echo.
- The trip is blind while the estimate d - e is zero, at start-up and after
  a clear, and for about 1,000 samples after a large level change, until the
  estimate's slow meter has followed.
