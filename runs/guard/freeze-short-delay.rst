FREEZE test behind a short bulk delay
=====================================

Below D_b 32 FREEZE arms on a rise of the 8-sample transmit meter over the
slow meter above max(RISE, CUT_MIN), 10.54 dB at the tested word. Many starts
10 dB above the isolation are then cut only by the second pass of the leak,
and at D_b 9, 6 of 1,500 OFDM starts 10 dB below it are cut. We worked out
how much of the first pass a decision can see in time, and tried a test that
also compares the power sent with the power of the reference x that feeds
the leak (x[n] = tx[n - D_b]). It cuts more +10 dB starts in time from D_b
9 to 31, except single taps at lags 8 to 23 behind D_b 9, and no start at
-10 dB. No test built from these two power ratios holds both rules at D_b 9.

Every start below ran on the model of ff66dab, with cleared taps, -15 dBFS
output, ISO_MARGIN 510, TRIP_CFG 0x70F8694F and 26 lags, as
``freeze_starts.py`` sets them. A start is cut in time when the first sample
with the lowered gain is at or before u + 2 (D_b + k), k being the first lag
of the leak, as in ``largest_rise``.

What a decision can see
-----------------------

The decision of step n reads meters that hold sample n - 1 and acts on
sample n + 2. The first pass of a leak at lag k reaches the output from
u + D_b + k and its second pass from u + 2 (D_b + k). The last decision
that cuts in time therefore reads meters up to u + 2 (D_b + k) - 3, and it
has seen D_b + k - 2 samples of the first pass. On the dense profile
(0.8 dB per tap) the first-pass sample u + D_b + m carries taps 0 to m only.

The table gives, for the dense profile, the share of its energy in the taps
that have arrived by the last decision in time (expected, and over the draws
of seeds 1 to 500 of ``start``), the leak averaged over the samples seen,
the gain of the arrived taps over the 600 occupied bins against the loop gain,
and the expected rise at that decision for a +10 dB start. The rise is the
expected 8-sample meter over the expected slow meter, which the snap of a
meter that starts empty leaves 1.55 dB low at D_b 9 and 0.70 dB low at D_b 31.

====  =========  ==================  ======  ===================  ===========
D_b   Samples    Energy arrived      Mean    Occupied bins, dB    Rise, dB
      lag 0/23   expected/5%/least   leak    mean/5%/least        mean/5%
====  =========  ==================  ======  ===================  ===========
9     7 / 30     0.73 / 0.54 / 0.37  0.49    -1.4 / -4.2 / -7.5   7.9 / 6.4
16    14 / 37    0.94 / 0.87 / 0.74  0.68    -0.3 / -2.5 / -4.4   10.0 / 9.4
20    18 / 41    0.98 / 0.94 / 0.90  0.74    -0.1 / -2.1 / -4.0   10.5 / 10.2
24    22 / 45    0.99 / 0.99 / 0.96  0.79    0.0 / -1.9 / -4.0    10.8 / 10.6
31    29 / 52    1.00 / 1.00 / 1.00  0.84    0.0 / -1.8 / -3.9    10.9 / 10.8
====  =========  ==================  ======  ===================  ===========

At D_b 9 a dense start shows on average 7.9 dB of rise by the last decision
in time, 2.7 dB short of CUT_MIN, which is why the committed test cuts only
43 of 500 in time. In the 5% draw the arrived taps lie 4.2 dB below the loop
gain over the occupied band, a leak only 5.8 dB above the wanted level. A
single tap at lag 23 is seen for 30 samples and fares best.

Short OFDM windows
------------------

QPSK on 600 of 1,024 bins at 15.36 MS/s gives neighbouring samples a power
correlation ``|rho(1)|^2`` of 0.27, and the sum over all lags is 1,024/600. A
window therefore holds fewer independent samples than its length. We
measured on 4,000 windows of ``model.signals.qpsk_ofdm``:

==================================================  ========
Window                                              Figure
==================================================  ========
independent samples in the nine-sample snap         5.3
independent samples in the 8-sample meter           9.6
snap below the mean, 1 in 500 / 1 in 100 / 1 in 20  6.5 / 5.5 / 3.7 dB
8-sample meter over itself 9 samples before, std    1.6 dB
same, 1 in 100 / 1 in 500 above                     3.9 / 4.8 dB
==================================================  ========

At D_b 9 the guard knows the wanted level from nine samples only, and one
start in 500 sees them 6.5 dB low. A -10 dB start lifts the power by only
0.41 dB, but with the snap 1.55 dB low and the swing of the 8-sample meter
such a start shows a rise of 8 to 12 dB, as much as a dense +10 dB start in
time.

Loop ratio
----------

The leak of a single tap at lag 0 carries ``g |x|^2``, g being the loop gain.
In the first pass the ratio of the transmit meter to a meter of x of the same
length is then W/X + g, where W/X is the wanted power now over the wanted
power sent D_b before (1 on average). It reads about 10.4 dB for a +10 dB
start and 0.4 dB for a -10 dB start, while the rise compares with a snap that
never moves. The prototype adds an 8-sample meter of x beside the 8-sample
transmit meter (``pxs += |x|^2 - pxs/8``, at the scale of pts) and the loop
ratio log2p(pts) - log2p(pxs). Below D_b 32 a decision of FREEZE arms when the
rise passes T1 and the loop ratio passes T2.

We took T2 at power ratios of 2, 4 and 8 (256, 512 and 768 in 1/256 of a
power octave), a loop gain estimate of 0, +4.8 and +8.5 dB. T1 was set from
other draws than the counted ones, seeds 501 to 2,500 of the four -10 dB lines
(8,000 starts per D_b), as the lowest 32-step value that cuts none of them.
The rise alone needs 13.55 dB there at D_b 9.

===========  ==========  ==========  ==========  ==========
T2           T1, D_b 9   D_b 16      D_b 20      D_b 31
===========  ==========  ==========  ==========  ==========
none         13.55 dB    12.79 dB    10.16 dB    9.41 dB
x2, 3.0 dB   12.79 dB    11.67 dB    10.16 dB    8.65 dB
x4, 6.0 dB   12.04 dB    11.67 dB    9.03 dB     8.28 dB
x8, 9.0 dB   9.78 dB     7.90 dB     9.03 dB     6.77 dB
===========  ==========  ==========  ==========  ==========

With T1 of D_b 9 for every D_b below 32, the +10 dB starts of seeds 1 to 500
cut in time are (OFDM dense, OFDM one tap at lags 0 and 23, white one tap):

===  ==================  =====================  =====================  =====================
D_b  x2, T1 12.79 dB     x4, T1 12.04 dB        x8, T1 9.78 dB         committed
===  ==================  =====================  =====================  =====================
9    4 / 9 / 214 / 0     7 / 38 / 125 / 9       80 / 319 / 272 / 320   43 / 211 / 478 / 170
16   23 / 42 / 225 / 2   65 / 137 / 219 / 48    284 / 468 / 438 / 498  216 / 408 / 485 / 431
20   34 / 69 / 228 / 9   81 / 177 / 260 / 84    340 / 491 / 465 / 497  274 / 461 / 488 / 462
31   88 / 86 / 190 / 10  188 / 240 / 299 / 139  431 / 499 / 500 / 500  388 / 483 / 499 / 497
===  ==================  =====================  =====================  =====================

None of the three cuts a -10 dB start. Only x8 gains, because the lower
ratios need a rise above CUT_MIN. At x8 a start that is not cut in time may
never be cut, since a loop that runs away drives tx and x to the rails and
the ratio falls towards 1. In a live run of the same draws 207 dense starts
at D_b 9 were not cut in FREEZE. The change therefore also arms on the rise
alone above a runaway level. The largest rise of a
-10 dB training start is 13.28 dB at D_b 9 and 12.56 dB at D_b 16. A runaway
level of CUT_MIN + 128, + 192 and + 256 (12.04, 12.79 and 13.55 dB) cuts 8,
1 and 0 of the 8,000 training starts at D_b 9, and at + 256 two lag-23
starts of the 500 are not cut in FREEZE. We kept + 192.

The change
----------

``freeze-loop-ratio.patch`` (``git apply`` on ff66dab, and on 08cff3a, which
leaves the model and ``freeze_starts.py`` as they were) changes
``model/guard.py`` only below D_b 32. FREEZE arms when the rise passes
max(RISE, CUT_MIN - 64) and the transmit meter is more than 8 times the
reference meter, or when the rise passes CUT_MIN + 192. It also adds
``--cuts`` to ``freeze_starts.py``, which runs ``start`` with the FREEZE test
live and counts the cuts. We ran ``python3 tb/unit/guard/freeze_starts.py
--cuts 500 --jobs 3`` with the patch, and with only its ``freeze_starts.py`` part for
the committed model (both outputs in ``runs/guard/freeze-short-delay-cuts.txt``),
500 draws per line. The table gives the +10 dB starts
cut in time and in FREEZE, and the -10 and -3 dB starts cut at all:

===========  ====  ================  ================  ========  ========
Starts       D_b   +10 in time       +10 in FREEZE     -10 cut   -3 cut
===========  ====  ================  ================  ========  ========
OFDM dense   9     43 -> 80          500 -> 500        1 -> 0    165 -> 103
OFDM dense   16    216 -> 284        500 -> 500        0 -> 0    96 -> 30
OFDM dense   20    274 -> 340        500 -> 500        0 -> 0    50 -> 14
OFDM dense   31    388 -> 431        500 -> 500        0 -> 0    8 -> 0
one tap, 0   9     211 -> 319        500 -> 500        3 -> 0    31 -> 3
one tap, 0   16    408 -> 468        500 -> 500        0 -> 0    7 -> 0
one tap, 0   20    461 -> 491        500 -> 500        0 -> 0    3 -> 0
one tap, 0   31    483 -> 499        500 -> 500        0 -> 0    0 -> 0
one tap, 23  9     478 -> 453        500 -> 500        2 -> 0    14 -> 0
one tap, 23  16    485 -> 498        500 -> 500        0 -> 0    4 -> 0
one tap, 23  20    488 -> 497        500 -> 500        0 -> 0    0 -> 0
one tap, 23  31    499 -> 500        500 -> 500        0 -> 0    0 -> 0
white, 0     9     170 -> 320        500 -> 500        0 -> 0    3 -> 1
white, 0     16    431 -> 498        500 -> 500        0 -> 0    0 -> 0
white, 0     20    462 -> 497        500 -> 500        0 -> 0    0 -> 0
white, 0     31    497 -> 500        500 -> 500        0 -> 0    0 -> 0
===========  ====  ================  ================  ========  ========

The one-tap lines are OFDM unless marked white. The counts equal those of
the trace analysis above. The dense +10 dB starts clip more samples over the
500 draws at D_b 16 to 31 (1,606 to 1,964 at D_b 16, 1,073 to 1,324 at D_b
31), since those not cut in time now wait for the runaway level, and fewer
-3 dB starts are cut.

The reference meter is aligned with lag 0. For a tap at lag k the leak draws
on x[n - k] while the meter holds x[n - 7] to x[n], so the ratio also carries
the swing between the two windows. Single OFDM taps at +10 dB cut in time,
of 500, committed and then with the change (same traces):

====  ========  ========  ========  ========  ========  ========  ========
D_b   lag 0     lag 4     lag 8     lag 12    lag 16    lag 20    lag 23
====  ========  ========  ========  ========  ========  ========  ========
9     211, 319  388, 427  435, 423  450, 437  459, 445  473, 451  478, 453
20    461, 491  477, 497  485, 500  489, 496  486, 494  492, 494  488, 497
====  ========  ========  ========  ========  ========  ========  ========

We ran ``python3 -m pytest model/tests/test_guard_protection.py`` with
``-k "freeze or keeps_its_gain or late_lag"``, which selects the onsets in
FREEZE at D_b 9 and the drawn FREEZE starts. It gives 425 passed and 281
listed misses on ff66dab. With the patch 19 listed misses pass (strict XPASS,
among them the -10 dB start of seed 58 at D_b 9, no longer cut) and 12 onsets
that pass now clip 1 to 5 samples. All 12 are +10 dB reflectors at lags 8 to
24 at -15 dBFS, the lags that the table shows losing. ``python3 -m pytest
model/tests/test_guard.py`` gives 30 passed and 4 listed misses both ways.

At D_b 9
--------

No test of the rise and the loop ratio holds both rules at D_b 9. To bound
any choice of thresholds we counted every pair of T1 and T2 on the 500
counted draws themselves, so the first line is optimistic. The worst +10 dB
line is the dense one throughout.

==========================  ==========================  ===========  ==========
Worst +10 dB line in time   Fewest -10 dB cuts of 2000  T1           T2
==========================  ==========================  ===========  ==========
134                         0                           9.22 dB      5.83 dB
202                         6                           8.37 dB      7.71 dB
304                         24                          6.68 dB      7.15 dB
400                         78                          3.76 dB      6.77 dB
451                         248                         3.20 dB      5.64 dB
500                         1,963                       0.47 dB      1.69 dB
==========================  ==========================  ===========  ==========

The last three lines lie below RISE and are given to show the overlap. Four
other forms of the ratio give the same 134 at no cut: matched meters of 8, 16
and 32 samples that both start at u + D_b, and plain sums from u + D_b. The
rise alone reaches 10 of 500 with no cut. The best pair we found is therefore
134 of 500 dense starts in time with none of the 2,000 starts at -10 dB cut,
and the prototype with thresholds taken from other draws gives 80 and none.

Two things limit it. The first pass in time is seven samples, which on a
dense profile carry half of the loop on average (the bound above), so a
+10 dB start rises by about 8 dB. And every test can only compare with the
nine samples sent before the echo. The reference x in the first pass is those
same nine samples, so the ratio shares the error of the snap. The -10 dB
starts that pass T1 7.5 dB and T2 7 dB (12 of 2,000) all had their nine
samples 5 to 9 dB below the rest of FREEZE. With T1 at 7.5 dB the loop ratio
must pass 11.7 dB to cut none of them, more than the 10.4 dB that a +10 dB
single tap reads. Power alone cannot part the leak from a swing of the wanted
envelope of that size. A test on the phase of tx against x, as the
isolation estimate makes, was not tried.

Not run
-------

The RTL is unchanged, and ``make guard-sim`` and the unit vectors were not
run against the patched model, which they no longer match. The rest of
``test_guard_protection.py``, counts at D_b 24 and between the listed
delays, starts at other levels than -15 dBFS, 24 lags in ``freeze_starts.py``
and the scaling over the occupied bins were not run. The cost of the second
meter and its log compare in the RTL was not estimated. The threshold sweeps
came from per-decision meter traces of the same ``start`` draws, with the trip
held off, made by a script outside the repository (not kept). The patched
model gives the same counts live.
