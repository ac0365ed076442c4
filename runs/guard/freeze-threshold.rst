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

More draws
----------

``python3 tb/unit/guard/freeze_starts.py --rates 500 --thresholds 8.28 7.53
6.5 --jobs 6`` holds the FREEZE trip off, so that every start runs to the end
of FREEZE, and counts the starts whose largest rise at an armed decision of
FREEZE passes each threshold, 500 draws per line. On the committed model it
repeats the direct runs: at slack 192, 481 of 500 dense starts behind D_b 92
at +10 dB and 16 of 500 OFDM dense starts behind D_b 287 at -10 dB are cut
in FREEZE by ``start`` itself. Lines with a miss or a false cut:

====  ======  ======  ====  =======  =======  =======
Loop  Signal  Shape   D_b   8.28 dB  7.53 dB  6.50 dB
====  ======  ======  ====  =======  =======  =======
+10   ofdm    dense   46    489      498      499
+10   ofdm    dense   92    481      496      499
+10   ofdm    dense   287   486      491      500
-10   ofdm    dense   9     9        20       38
-10   ofdm    dense   46    14       28       70
-10   ofdm    dense   92    7        23       55
-10   ofdm    dense   287   16       35       87
-10   ofdm    single  9     11       17       46
-10   ofdm    single  46    11       20       52
-10   ofdm    single  92    7        17       50
-10   ofdm    single  287   16       29       77
-10   white   single  9     0        1        1
====  ======  ======  ====  =======  =======  =======

Every start at +13 dB, and every one-tap start at +10 dB, passes 8.28 dB,
and no other white start at -10 dB passes 6.50 dB. At -3 dB, where the margin
of 6 dB asks for a cut anyway, 11 to 37 OFDM starts per line pass 8.28 dB.
The 256 stable starts above had no cut by chance: over 500 draws 7 to 16 OFDM
starts 10 dB below the isolation are cut in FREEZE at every D_b, and 11 to 19
dense starts at +10 dB are not. No threshold separates the two, because the
rise compares an 8-sample meter with a snap of the first nine samples, both on
an OFDM envelope, and the first pass spends at most 32 samples in FREEZE.

Gain over the occupied band
---------------------------

The profiles are scaled to their loop gain over all frequencies, while OFDM
fills 600 of 1,024 bins. ``freeze_starts.py --slack 192 --explain`` with the
19 missed seeds at D_b 92 (3, 4, 74, 82, 88, 93, 115, 135, 212, 252, 284,
310, 317, 336, 353, 438, 466, 471 and 493) gives each one a leak gain over
the occupied bins 0.5 to 3.9 dB below its loop gain, so those starts run 6.1
to 9.5 dB above the isolation that the OFDM signal sees. Scaled over the
occupied bins instead (``--rates 500 --in-band``), 495, 495 and 496 of 500
dense starts at +10 dB pass 8.28 dB at D_b 46, 92 and 287, and every dense
start passes 6.50 dB. The false cuts at -10 dB stay as they were (7 to 16 of
500). The top-level ``guard_freeze`` case keeps the loop gain over all
frequencies, as the model's feedback paths do. Its path 3 is seed 74, and
both the testbench and ``freeze_starts.py`` draw the profile first from that
seed, so it is the same leak: the lowest gain over the occupied bins of the
500 (3.9 dB below its loop gain, with a peak 1.9 dB above it).
``--explain 74`` shows its first pass in FREEZE only 3.6 dB above the wanted
level.

Two other detectors on the model
--------------------------------

Two changes of the guard model were run with the same command, each as a
patch on 4f8b3bd, which added ``--rates`` (``git apply``):

- ``freeze-snap.patch`` sums the first W transmitted samples of FREEZE, W the
  largest power of two up to min(D_b, 64), sets the slow meter to their mean
  and arms from the decision that sees the first echo (u + D_b) on, so that a
  rise of the wanted signal before the echo can return never arms;
- ``freeze-source.patch``, on top of it, also needs the excess of the fast
  meter over the snap to pass a fast meter of the reference x, the power sent
  D_b samples before, which is a loop gain above 0 dB.

=========================  ============  ============  =============
Starts of 500, at 6.50 dB  committed     longer snap   and loop test
=========================  ============  ============  =============
+10 dense D_b 46/92/287    499/499/500   499/494/499   499/494/499
-10 OFDM, D_b 9            38, 46        9, 13         9, 13
-10 OFDM, D_b 46 to 287    50 to 87      0             0
-3 OFDM, D_b 46 to 287     81 to 97      1 or 2        1 or 2
=========================  ============  ============  =============

(The OFDM lines are dense, then one tap.) At 8.28 dB the longer snap misses
more dense starts at +10 dB (29 to 54 of 500), since the snap no longer reads
the slow meter 1.5 dB low. The loop test changes no line by more than four
starts, because the power sent D_b samples before is the snap's own level
within the same envelope swing. The longer snap removes the false cuts from
D_b 46 on, but at D_b 9 it still holds eight samples, and no threshold cuts
every dense start at +10 dB. Neither change was carried into the RTL.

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

The committed threshold also cuts 7 to 16 of 500 OFDM starts 10 dB below the
isolation in FREEZE, which the known issues list. None of the three FREEZE
tests above (CUT_MIN less 192, the longer snap, the loop test) cuts every
start 10 dB above the isolation before its second pass. FREEZE holds at most
32 samples of the first pass, which lasts D_b samples, so a test that
separates the two over every OFDM draw will have to look at more of it.

A longer FREEZE with a reference before the echo
------------------------------------------------

The sections above ran ``freeze_starts.py`` of 4f8b3bd and 1bf8b6d, whose
``--slack`` option set FREEZE_SLACK. Since 9e19f19 a case holds the FREEZE
test off or leaves it as the model has it, ``--rates`` also counts the
starts that pass a threshold in time to cut before the second pass of the
first tap, and the default run counts those cuts.

Cause. Both the misses and the false cuts came from the same comparison: an
8-sample meter against a snap of nine samples, over at most 32 samples of a
first pass that lasts D_b samples. Nothing FREEZE sends can return before
u + D_b, so every sample before it is the wanted signal alone, and a longer
FREEZE can hold the whole first pass. A float prototype outside the
repository (not kept) showed that a reference averaged up to u + D_b and a
32-sample fast meter from there separate the two from D_b of about 32 on,
that they overlap below, and that a tap at lag 23 had too few samples in a
FREEZE of D_b + 32.

Change (9e19f19 and d5a7b6a). FREEZE lasts 2 (D_b + TAPS) + 32 samples. The
slow meter is snapped in the tenth decision as before, then averages over 32
samples up to u + D_b - 1 and holds. From u + D_b on the fast meter averages
32 samples when D_b is 32 or more, and the looks arm from the first decision
whose meters hold u + D_b. The threshold is max(RISE, CUT_MIN) below D_b 32,
max(RISE, CUT_MIN - 256) from 32 to 63 and RISE from 64 on.

``python3 tb/unit/guard/freeze_starts.py --rates 500 --thresholds 5.65 7.53
10.54 --jobs 4`` on the model of d5a7b6a, read at each line's own threshold
(10.54 dB below D_b 32, 7.53 dB from 32 to 63, 5.65 dB from 64), with the
number that passes it in time to cut before the second pass in brackets:

=========  =================  ============  ===========  ===========  ===========
Loop       Starts             D_b 9         D_b 20       D_b 32       D_b 64
=========  =================  ============  ===========  ===========  ===========
+10 dB     OFDM dense         500 (43)      500 (274)    500 (407)    500 (500)
+10 dB     OFDM one tap, 0    500 (211)     500 (461)    500 (498)    500 (500)
+10 dB     OFDM one tap, 23   500 (478)     500 (488)    500 (500)    500 (500)
+10 dB     white one tap, 0   500 (170)     500 (462)    500 (500)    500 (500)
-10 dB     OFDM dense         1             0            0            0
-10 dB     OFDM one tap, 0    3             0            0            0
-10 dB     OFDM one tap, 23   2             0            0            0
-10 dB     white one tap, 0   0             0            0            0
=========  =================  ============  ===========  ===========  ===========

At D_b 31, 46, 63, 92, 120 and 287 every +10 and +13 dB start passes, none
at -10 dB does, and from D_b 64 on every +10 dB start passes in time to cut
before its second pass. Dense starts at D_b 46 and 63 pass in time on 477
and 486 of 500 draws. Starts 3 dB below the isolation, which the margin of
6 dB asks to cut anyway, pass on up to 165 of 500 draws at D_b 9 and on 20
or fewer from D_b 32 on.

Two variants below D_b 32 were run on the same model (300 draws per line,
D_b 9 to 31) and with ``-k onset_in_freeze`` of the protection tests:

==============================  =====================  =================
Below D_b 32                    -10 dB starts cut      Onsets that clip
                                at D_b 9, of 300
==============================  =====================  =================
32-sample meter, CUT_MIN        0                      114
8-sample meter, CUT_MIN         1 to 3                 40
8-sample meter, CUT_MIN - 192   16 to 19               13
==============================  =====================  =================

The second is in the RTL. None of them cuts every start above the isolation
before its second pass at D_b 9, where the first pass lasts nine samples.

The RTL follows the model bit for bit (``make guard-sim`` and
``guard-sim-field`` with the new unit case ``freeze``), and the top-level
``guard_freeze`` now passes on all four paths, path 3 (seed 74, dense, D_b
92) cut at u + 156 against a second pass from u + 184. ``guard_freeze_below``
keeps four starts 10 dB below the isolation at their gain, which the guard of
649414f cut (``runs/tb/guard-protection.rst``).

Not run: the RTL on more draws than these two cases and the unit case, and
starts with an external delay beyond the bulk delay.
