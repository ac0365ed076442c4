FREEZE test on the coherence of tx with x
=========================================

With cleared taps the guard sends tx = G d, and the first pass of a leak adds
to d a filtered copy of the reference x[n] = tx[n - D_b] over lags 0 to
TAPS - 1, while the wanted signal is independent of x. A test of how much of
tx lines up with x does not compare with the nine samples sent before the
echo, which limits every power test below D_b 32
(``runs/guard/freeze-short-delay.rst``). We measured such tests in floating
point on the starts of ``freeze_starts.py``, alone and beside the rise,
against the two rules of FREEZE: every start 10 dB above the isolation is cut
before its second pass, and no start 10 dB below it is cut.

Alone, no statistic of the correlation does as well as the power tests at
D_b 9. The last decision in time has seen 7 samples of an oversampled OFDM
signal, about 4.7 independent ones, and a dense leak has spread over 7 lags
by then. Beside the rise, both passing at one decision, a least-squares fit
of lags 0 to 2 bounds the dense line at 197 of 500 with no -10 dB start cut,
against 134 for the best power pair. With thresholds from other draws and
added to the prototype of the short-delay study, a fit of two lags cuts 140
dense starts in time and none of the 2,000 -10 dB starts, against 80, and a
fit of three lags cuts 194 but also 3 of those 2,000. At D_b 9 both rules
remain far apart.

Run
---

``tb/unit/guard/freeze_coherence.py`` runs ``freeze_starts.start`` with the
FREEZE trip held off and records tx and x at every step of the model (a
subclass of ``guard.Guard``). For every armed decision of FREEZE it keeps the
rise of the model, the loop ratio of the prototype (8-sample meters of q(tx)
and q(x)) and the statistics below, computed in floating point on the 16-bit
words. We ran::

    python3 tb/unit/guard/freeze_coherence.py --jobs 3

on 8448fbd, whose ``model/guard.py`` and ``freeze_starts.py`` are those of
73d9583. It took 16 minutes and left its traces in ``build/fcorr`` (606 MB,
not committed). The tables below quote its output.

Every start has cleared taps, -15 dBFS output, ISO_MARGIN 510, TRIP_CFG
0x70F8694F and 26 lags. Each D_b (9, 16, 20, 31) has four lines (OFDM dense,
OFDM one tap at lag 0 and at lag 23, white one tap at lag 0), drawn as
follows:

======  ============  ===================================================
Loop    Seeds         Use
======  ============  ===================================================
+10 dB  1 to 500      counted, cut in time
+10 dB  501 to 1,000  pick N_min and the fit threshold
-10 dB  1 to 500      counted, cut anywhere in FREEZE (2,000 starts)
-10 dB  501 to 2,500  set the rise threshold (8,000 starts)
======  ============  ===================================================

From the same traces the committed test and the prototype give the live
counts of the short-delay study on every line (43/211/478/170 and
80/319/453/320 at D_b 9, 388/483/499/497 and 431/499/500/500 at D_b 31), and
the bound over pairs of rise and loop ratio gives its 134.

N counts the first-pass samples seen. The decision that reads meters up to
u + D_b + N - 1 cuts from u + D_b + N + 2, so it is in time for a first tap
at lag k when D_b + N + 2 <= 2 (D_b + k). The sums run from u + D_b to
u + D_b + N - 1, where x holds the first N samples sent.

========  ===================================================================
Name      Statistic
========  ===================================================================
ls L      energy of the least-squares fit of tx on x at lags 0 to L - 1,
          over the energy of tx
lsloop L  the same fitted energy over the energy of x
iso L     sum over lags j < L of ``|sum tx x*[n - j]|^2``, over
          ``(sum |x|^2)^2``, the form of the isolation estimate
coh L     the same sum over ``(sum |tx|^2)(sum |x|^2)``
========  ===================================================================

A test is evaluated at every decision from N_min on to the end of FREEZE.

What limits it
--------------

At the last decision in time of a dense start N = D_b - 2 samples have been
seen and N lags have arrived (7 at D_b 9, 29 at D_b 31). A fit of every
arrived lag is then exactly determined and passes through every sample, so it
reads 1 for every start. Only a fit of a few lags carries anything.

The wanted signal limits it next. The run drew 4,000 windows of the wanted
signal alone against the same signal 9 samples earlier, as the first pass
sees it (N_eff is 1 over the mean one-lag coherence):

===  ===================  ============================  ============================
N    N_eff white / OFDM   coh 1, 1 in 1000 white/OFDM   ls 3, 1 in 1000 white/OFDM
===  ===================  ============================  ============================
4    4.0 / 2.9            0.88 / 0.95                   1.00 / 1.00
5    5.0 / 3.5            0.84 / 0.90                   0.99 / 1.00
7    7.1 / 4.7            0.70 / 0.86                   0.91 / 0.97
14   14.0 / 9.0           0.46 / 0.57                   0.60 / 0.76
29   28.9 / 18.0          0.23 / 0.36                   0.34 / 0.45
===  ===================  ============================  ============================

QPSK on 600 of 1,024 bins holds 4.7 independent samples in 7, and one window
in 1,000 shows a three-lag fit of 0.97 with no leak at all. The dense starts
of D_b 31 give the fit at the same N (1,000 draws at +10 dB, 2,500 at
-10 dB):

===  ====================  ====================  =========================
N    ls 1, +10 median/5%   ls 3, +10 median/5%   ls 3, -10 median/1 in 1000
===  ====================  ====================  =========================
4    0.52 / 0.06           0.94 / 0.68           0.85 / 1.00
5    0.46 / 0.06           0.89 / 0.59           0.73 / 0.99
7    0.39 / 0.03           0.82 / 0.50           0.57 / 0.96
14   0.27 / 0.03           0.67 / 0.32           0.32 / 0.79
29   0.20 / 0.02           0.56 / 0.25           0.18 / 0.54
===  ====================  ====================  =========================

A single lag explains little of a dense leak. Three lags explain most of it,
since neighbouring OFDM samples are correlated, but at N = 7 the fit of one
-10 dB start in 1,000 reads 0.96, above the median +10 dB start. The
oversampling that lets three lags carry a seven-lag leak also leaves too few
independent samples to tell it from chance.

Alone and beside the rise, D_b 9
--------------------------------

As for the 134 of the short-delay study, the thresholds (and N_min) were set
on the counted draws themselves, so every line is optimistic. Each test cuts
none of the 2,000 -10 dB starts and as many dense +10 dB starts in time as it
can. The +10 dB lines are OFDM dense, OFDM one tap at lags 0 and 23, and
white one tap:

=====================  ================  ===========================================
Test                   +10 in time       Thresholds
=====================  ================  ===========================================
rise                   10/72/411/22      rise > 11.56 dB
rise & loop ratio      134/379/488/407   rise > 9.21 dB, loop ratio > 5.68 dB
ls 1                   10/425/0/475      N >= 7, ls 1 > 0.850
ls 3                   12/152/0/45       N >= 7, ls 3 > 0.976
iso 26                 12/45/0/4         N >= 6, iso 26 > 24.65
coh 26                 0/0/1/0           N >= 12, coh 26 > 2.915
rise & ls 1            120/489/0/499     N >= 3, rise > 5.89 dB, ls 1 > 0.727
rise & ls 2            187/475/0/496     N >= 4, rise > 4.95 dB, ls 2 > 0.857
rise & ls 3            197/481/0/494     rise > 7.40 dB, ls 3 > 0.846
rise & ls 4            196/449/0/474     rise > 8.21 dB, ls 4 > 0.846
rise & iso 1           122/379/6/407     rise > 9.21 dB, iso 1 > 1.042
rise & iso 26          134/379/439/407   rise > 9.21 dB, iso 26 > 3.382
loop ratio & ls 3      172/476/0/497     N >= 7, loop ratio > 6.48 dB, ls 3 > 0.846
=====================  ================  ===========================================

The statistics alone lose to the power pair by an order of magnitude on the
dense line, for the reasons above. The sums over all 26 lags, the form of the
isolation estimate, behave like the loop ratio and reach the same 134 beside
the rise. By the decision in time 19 of their lags hold no leak, and over 7
samples the sum is mostly the power of tx against that of x. Beside the rise,
a fit of two to four lags cuts 187 to 197 dense starts. The -10 dB starts
that pass the rise do so with a snap that read low, and nothing ties their
coherence to that dip. Every fit of a few lags loses the tap at lag 23, which
has not arrived in the fitted lags, so such a term can only stand beside a
power test.

Added to the prototype
----------------------

The prototype of ``freeze-loop-ratio.patch`` cuts when its own test passes,
and here also when the added term (rise and ls L from N_min on) passes. For
each D_b and L, the fit threshold took values 0.10 to 0.95 in steps of 0.05
and N_min 1 to 16. The rise threshold was the lowest multiple of 32
(0.38 dB) that cuts none of the 8,000 training starts, and we kept the pair
that cut the most +10 dB training dense starts in time together with the
prototype. The lines "thresholds of D_b 9" hold that setting at every D_b.
The -10 dB columns give the starts cut anywhere, of the 2,000 counted and of
the 8,000 training draws:

====  =====================  ================  ====  =====  ===========================================
D_b   Test                   +10 in time       -10   Train  Added term
====  =====================  ================  ====  =====  ===========================================
9     committed              43/211/478/170    6     25
9     prototype              80/319/453/320    0     1
9     with rise & ls 1       104/478/453/497   0     1      N >= 6, rise > 6.77 dB, ls 1 > 0.80
9     with rise & ls 2       140/479/453/496   0     1      N >= 6, rise > 6.77 dB, ls 2 > 0.85
9     with rise & ls 3       194/474/453/491   3     1      N >= 5, rise > 6.77 dB, ls 3 > 0.90
16    prototype              284/468/498/498   0     0
16    with rise & ls 2       393/500/498/500   1     0      N >= 8, rise > 7.53 dB, ls 2 > 0.55
16    thresholds of D_b 9    319/499/498/500   0     0      ls 2 as at D_b 9
16    with rise & ls 3       408/500/498/500   0     0      N >= 8, rise > 7.53 dB, ls 3 > 0.65
16    thresholds of D_b 9    329/498/498/500   0     0      ls 3 as at D_b 9
20    prototype              340/491/497/497   0     0
20    with rise & ls 2       444/500/497/500   1     0      N >= 1, rise > 8.28 dB, ls 2 > 0.30
20    thresholds of D_b 9    371/500/497/500   0     0      ls 2 as at D_b 9
20    with rise & ls 3       464/500/497/500   1     0      N >= 12, rise > 7.15 dB, ls 3 > 0.50
20    thresholds of D_b 9    378/500/497/500   0     0      ls 3 as at D_b 9
31    prototype              431/499/500/500   0     0
31    with rise & ls 2       491/500/500/500   2     0      N >= 1, rise > 7.53 dB, ls 2 > 0.20
31    thresholds of D_b 9    436/500/500/500   0     0      ls 2 as at D_b 9
31    with rise & ls 3       491/500/500/500   0     0      N >= 1, rise > 7.90 dB, ls 3 > 0.20
31    thresholds of D_b 9    442/500/500/500   0     0      ls 3 as at D_b 9
====  =====================  ================  ====  =====  ===========================================

The output also has ls 1 at D_b 16 to 31 (365, 415 and 476 dense starts with
1, 2 and 2 counted -10 dB cuts, and 300, 352 and 435 with none at the
thresholds of D_b 9) and the committed test at D_b 16 to 31, as in the
short-delay study.

At D_b 9 the fit of three lags cuts three counted -10 dB starts, those of the
one-tap lines at lags 0 and 23 of seed 271, which share their wanted signal,
and of the lag-0 line of seed 469. A query of the D_b 9 traces (not kept)
shows them at N = 5 and 6 with a rise of 6.80 to 7.40 dB and a fit of 0.92 to
0.94, while the largest rise of the 8,000 training starts with such a fit is
6.57 dB. The tail near these thresholds holds a few starts in 10,000, which
8,000 draws do not place. Thresholds set per D_b from 16 on cut 1 or 2
counted -10 dB starts on seven of the nine added lines, while the setting of
D_b 9 cuts none at any D_b and still lifts the dense line by 31 to 45 starts
at D_b 16 and 20 and by 5 to 11 at D_b 31.

Fixed-point form
----------------

Like for like the coherence term beats the power tests at D_b 9 (197 against
134 as a bound, 140 against 80 from other draws), but with thresholds from
other draws the form that cuts no -10 dB start reaches 140, not clearly above
134. We did not carry it into the model. For that decision, our estimate of
what the guard would need per path, beside its one MULT18X18D, its 12 x 12
LUT multiplier (16 products per sample, all slots in use) and its lag
correlator, which forms one lag per sample:

===========  ==================  ============  ============  ==================
Term         Products per        Products per  Accumulators  MULT18X18D more,
             sample              decision      of 31 bits    8 products each
===========  ==================  ============  ============  ==================
rise & ls 1  6                   none          4             1
rise & ls 2  14                  about 17      9             4
rise & ls 3  22                  about 60      16            11
===========  ==================  ============  ============  ==================

- Every sample from u + D_b needs the L lag correlations of tx with x (4 L
  real products), ``|x|^2`` and the L - 1 products of x with itself at lags 1
  to L - 1. The other entries of the Gram matrix are the same sums one or two
  samples earlier, since x is zero before u + D_b, so they cost registers only.
- The operands are the 12-bit copies q(tx) and q(x), and a window holds at
  most D_b + 82 samples (113 at D_b 31), so every sum fits 31 bits.
- ls 1 compares in the log domain like the coherence test of the fast trip,
  ``2 L(|c0|) - L(sum |x|^2) - L(sum |tx|^2)`` against the threshold, with the
  existing magnitude approximation and log unit.
- ls 2 and ls 3 compare c^H adj(R) c with the threshold times det(R) times
  sum ``|tx|^2`` at every decision, c being the lag correlations and R the
  Gram matrix of x. Both sides hold differences of products,
  so the logs do not serve, and the sums must be shifted to 18 bits before
  they are multiplied.

Four paths need four times the multipliers, and the field image already
places 156 of the 156 MULT18X18D of the device. These counts are estimates and nothing was synthesized.

Not run
-------

The statistics were not put in the bit-exact model or the RTL, and their
fixed-point scaling was not tried. The counts come from traces with the trip
held off, not from live runs of the added term. Starts 3 dB below the
isolation, other levels than -15 dBFS, 24 lags, other profiles and other
D_b were not run. A likelihood ratio that also models the spectrum of the
test OFDM was set up on three starts in a scratch script and not counted,
since it draws on the empty bins of the test signal rather than on x.
