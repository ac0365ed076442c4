FREEZE threshold for starts above the isolation
================================================

A start with cleared taps and GAIN_START 10 dB above the isolation must be cut
in FREEZE, before the second pass of the leak. FREEZE armed the fast trip only
on a rise above max(RISE, CUT_MIN), and the first pass of a +10 dB loop lifts
the 8-sample meter towards 10.41 dB, below CUT_MIN at the tested word
(TRIP_CFG 0x70F8694F, 10.54 dB). Whether the trip fired depended on the
nine-sample snap reading low. The threshold is now max(RISE, CUT_MIN - 192),
8.28 dB at the tested word (87eb1ff).

Run
---

``python3 tb/unit/guard/freeze_starts.py --slack 0 192 10000 --jobs 5`` on the
guard model of 87eb1ff, with FREEZE_SLACK set per run. Every start has
cleared taps, -15 dBFS output, ISO_MARGIN 510 and 26 lags. Slack 0 is the
old threshold and slack 10000 leaves RISE alone.

=======================================  ==========  ===========  ============
Starts                                   CUT_MIN     CUT_MIN-192  RISE alone
=======================================  ==========  ===========  ============
one tap, +10 and +13 dB, cut in FREEZE   144 of 160  160 of 160   160 of 160
dense profile, +10 dB, cut in FREEZE     33 of 48    46 of 48     48 of 48
one tap, -3 and -10 dB, any cut          0 of 160    0 of 160     16 of 160
dense profile, -3 and -10 dB, any cut    0 of 96     0 of 96      16 of 96
=======================================  ==========  ===========  ============

The one-tap starts are white and OFDM at D_b 9 (tap 0), 46 (taps 0 and 20),
92 (tap 2) and 287 (tap 1), eight draws each; the dense starts OFDM at D_b
46, 92 and 287 with 12, 24 and 12 draws. Lines of the +10 dB starts::

    slack signal shape  D_b tap  loop   decided in FREEZE  any cut  runs  clipped
        0 ofdm   dense   46   0   +10                  10       10    12      707
        0 ofdm   dense   46   0    -3                   0        0    12      204
        0 ofdm   dense   46   0   -10                   0        0    12        0
        0 ofdm   dense   92   0   +10                  18       18    24     1954
        0 ofdm   dense   92   0    -3                   0        0    24       10
        0 ofdm   dense   92   0   -10                   0        0    24        0
        0 ofdm   dense  287   0   +10                   5        5    12     2089
        0 ofdm   dense  287   0    -3                   0        0    12        0
        0 ofdm   dense  287   0   -10                   0        0    12        0
        0 ofdm   single   9   0   +10                   8        8     8       16
        0 ofdm   single  46   0   +10                   7        7     8      360
        0 ofdm   single  46  20   +10                   4        4     8     1231
        0 ofdm   single  92   2   +10                   8        8     8        4
        0 ofdm   single 287   1   +10                   7        7     8      301
        0 white  single   9   0   +10                   8        8     8       14
        0 white  single  46   0   +10                   7        7     8      355
        0 white  single  46  20   +10                   2        2     8     1870
        0 white  single  92   2   +10                   8        8     8        2
        0 white  single 287   1   +10                   5        5     8      896
      192 ofdm   dense   46   0   +10                  12       12    12        0
      192 ofdm   dense   46   0    -3                   0        0    12      204
      192 ofdm   dense   46   0   -10                   0        0    12        0
      192 ofdm   dense   92   0   +10                  22       22    24      624
      192 ofdm   dense   92   0    -3                   0        0    24       10
      192 ofdm   dense   92   0   -10                   0        0    24        0
      192 ofdm   dense  287   0   +10                  12       12    12        3
      192 ofdm   dense  287   0    -3                   0        0    12        0
      192 ofdm   dense  287   0   -10                   0        0    12        0
      192 ofdm   single   9   0   +10                   8        8     8        5
      192 ofdm   single  46   0   +10                   8        8     8        3
      192 ofdm   single  46  20   +10                   8        8     8        2
      192 ofdm   single  92   2   +10                   8        8     8        0
      192 ofdm   single 287   1   +10                   8        8     8        1
      192 white  single   9   0   +10                   8        8     8        0
      192 white  single  46   0   +10                   8        8     8        0
      192 white  single  46  20   +10                   8        8     8        0
      192 white  single  92   2   +10                   8        8     8        1
      192 white  single 287   1   +10                   8        8     8        0
    10000 ofdm   dense   46   0   +10                  12       12    12        0
    10000 ofdm   dense   46   0    -3                   2        2    12      194
    10000 ofdm   dense   46   0   -10                   2        2    12        0
    10000 ofdm   dense   92   0   +10                  24       24    24        1
    10000 ofdm   dense   92   0    -3                   7        7    24        5
    10000 ofdm   dense   92   0   -10                   3        3    24        0
    10000 ofdm   dense  287   0   +10                  12       12    12        0
    10000 ofdm   dense  287   0    -3                   1        1    12        0
    10000 ofdm   dense  287   0   -10                   1        1    12        0
    10000 ofdm   single   9   0   +10                   8        8     8        3
    10000 ofdm   single  46   0   +10                   8        8     8        3
    10000 ofdm   single  46  20   +10                   8        8     8        1
    10000 ofdm   single  92   2   +10                   8        8     8        0
    10000 ofdm   single 287   1   +10                   8        8     8        0
    10000 white  single   9   0   +10                   8        8     8        0
    10000 white  single  46   0   +10                   8        8     8        0
    10000 white  single  46  20   +10                   8        8     8        0
    10000 white  single  92   2   +10                   8        8     8        1
    10000 white  single 287   1   +10                   8        8     8        0

What is left
------------

Two dense-profile starts at D_b 92 (draws 3 and 4) stay uncut in FREEZE.
``freeze_starts.py --slack 192 --explain 3 4`` shows their snap within 0.5 dB
of the wanted level, the part of the first pass inside FREEZE 7.4 and 6.4 dB
above it and the largest rise 7.9 and 8.2 dB, below 8.28 dB. Path 3 of
``guard_freeze`` in the top-level testbench is such a start and fails
(``make sim-field-freeze``, listed). A leak at a tap late in the window
arrives within the last samples of FREEZE and is not covered (design review,
row 61). Dense-profile starts at -3 dB clip up to 204 samples at D_b 46 with
no cut within the run of 3 D_b + 400 samples, before any isolation estimate,
with either threshold. The starts run on the model with an open canceller;
the RTL runs only the two top-level cases.
