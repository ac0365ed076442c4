FREEZE threshold with cleared taps
==================================

Behind a bulk delay below 32 FREEZE armed above max(RISE, CUT_MIN), and the
first pass of a +10 dB loop lifts the 8-sample meter by at most 10.41 dB
against CUT_MIN 10.54 dB with the tested word, so those starts were cut only
by their second pass. From 32 to 63 the threshold max(RISE, CUT_MIN - 256)
let some dense first passes through as well. A start above the isolation
must be cut by u + 2T, the first sample of its second pass, or by u + T + 14
where T is below 14, T being D_b plus the lag of the first leak tap.

With cleared taps no threshold does that and also keeps every start below
the isolation. We held the FREEZE trip off on the model and took, for every
start, the largest rise at a decision that acts in time (above the
isolation) or at any armed decision (below it). The requirement comes first,
so the guard now arms, while the estimate is zero and the gain is still
GAIN_START, on any rise below D_b 32, above RISE - 256 from 32 to 63 and
above RISE - 128 from 64 on (60072db, a85d23c). A slip or a rejoin keeps the
taps, so its FREEZE sees an estimate and keeps the earlier thresholds.

Tails
-----

Dense +10 dB starts, smallest rise in time, and OFDM starts 10 dB below the
isolation, largest rise in FREEZE, in dB. The starts are those of
``freeze_starts.start`` with the trip held off; ``freeze_tails.py`` lists the
lines and seeds:

==========  =======  ================  ===============================
D_b         Draws    +10 dB, smallest  -10 dB, largest (dense, single)
==========  =======  ================  ===============================
9           8,000    1.48              14.43 (dense, 1,000 draws)
11          8,000    0.73
12          8,000    1.09              11.61 (dense, 1,000 draws)
13, 15      8,000    1.94, 1.46
17          8,000    3.36              10.30 (dense, 1,000 draws)
32          4,000    3.15              5.71, 6.48
36          4,000    4.19
48          4,000    3.87              4.86, 5.36
64          6,000    5.21              5.26, 4.80 (3,000 draws)
80          6,000    5.00
92          4,000    5.76              4.70, 4.57 (3,000 draws)
==========  =======  ================  ===============================

RISE alone (5.64 dB) misses 3 of 6,000 dense starts at D_b 64 and 80 and 3
of 4,000 at 64 in the other draw, and none from 92 on. From 64 on the two
tails overlap by 0.26 dB, so RISE - 128 (4.14 dB) keeps 0.86 dB below the
smallest first pass and cuts 2 to 12 of 3,000 starts below the isolation.

Rates
-----

``python3 tb/unit/guard/freeze_starts.py --rates 500 --jobs 3 --thresholds
10.54 7.53 5.65`` on 60072db, whose cleared-taps thresholds are those of
a85d23c. The guard column counts the starts past the cleared-taps threshold,
in time above the isolation and at all below it. An excerpt::

    loop  signal shape  tap   D_b  draws  guard  10.54 dB   7.53 dB   5.65 dB
     +10  ofdm   dense    0     9    500    500       301       465       492
     +10  ofdm   dense    0    14    500    500       152       438       486
     +10  ofdm   dense    0    32    500    500        19       407       490
     +10  ofdm   dense    0    64    500    500       150       494       500
     +10  ofdm   single  23    32    500    500       219       500       500
     -10  ofdm   dense    0     9    500    498         1        46       158
     -10  ofdm   dense    0    32    500    176         0         0         0
     -10  ofdm   dense    0    63    500     72         0         0         0
     -10  ofdm   dense    0    64    500      1         0         0         0
     -10  white  single   0    32    500     24         0         0         0

Every line at +10 and +13 dB passes in time, 44,000 starts. Below the
isolation by 10 dB, 496 to 500 of 500 are cut on every line behind D_b 9 to
31, 69 to 176 OFDM and 1 to 24 white starts from 32 to 63, and 0 to 3 from
64 on. By 3 dB, 335 to 500 OFDM starts below D_b 64 and 31 to 175 from 64 on.

Cascade
-------

With any-rise arming, the two decisions after a cut still meter samples
sent before it, so the first version (60072db) cut again on the envelope.
Seed 6 of the shared-loop start-up went from 2,560 to 381 and 56 in three
decisions and ended 23.6 dB below the target. a85d23c keeps the cleared-taps
threshold only while the gain equals GAIN_START, so a second cut in that
FREEZE needs the threshold with an estimate. Seed 6 then passes.

Testbenches
-----------

``make sim-field-freeze`` at 26 taps, first cut against its bound (u + 2T,
or u + T + 14 below T = 14):

=========================  ==========  ===========  ============
Path                       Bound       7cb74f7      a85d23c
=========================  ==========  ===========  ============
short 0, dense, D_b 12     u + 26      u + 40       u + 16
short 1, dense, D_b 25     u + 50      u + 67       u + 28
short 2, lag 21, D_b 13    u + 68      u + 74       u + 16
short 3, white, D_b 22     u + 48      u + 51       u + 26
mid 0, dense, D_b 37       u + 74      u + 86       u + 57
mid 1, dense, D_b 48       u + 96      u + 115      u + 71
mid 2, dense, D_b 56       u + 112     u + 117      u + 73
mid 3, dense, D_b 44       u + 88      u + 97       u + 58
=========================  ==========  ===========  ============

``guard_freeze`` passes on both. In ``guard_freeze_below`` path 0 (D_b 46,
10 dB below the isolation) is now cut at u + 86, and its check was taken
off; paths 1 to 3 (D_b 64 to 94) keep their gain. ``make guard-sim`` and
``make guard-sim-field`` pass bit for bit at every strobe spacing; in the
unit case ``freeze`` the starts below the isolation at D_b 31 and 46 are cut
in FREEZE, and the four above it in time.

``make guard-protection-lists``, against d10572e: 733 of 1,188 cases pass
(706 before). Of the 216 onsets in FREEZE after a start at the target with
cleared taps, 31 that clipped now pass and 2 still clip one sample, the
starts below the isolation at D_b 9 to 46 may be cut in FREEZE by the rule
of the test, and the 216 onsets in RUN with the taps held clear still clip,
as before. Five start-up seeds join seed 7 as listed misses, all cut
in FREEZE at samples 54 to 58 and 1.0 to 11.5 dB below the target after
60,000 samples; the model test of a start from zero taps (seed 5) is a listed
miss at a gain of 6,848 of 25,600.

Slips with a later first tap
----------------------------

The rule reads an empty estimate as cleared taps. After a slip or a rejoin
the taps are kept, but nothing was sent in MUTE, so y stays zero until the
echo of the first sent sample reaches the first tap that is not zero. A
read of the change found that case. ``tb/unit/guard/freeze_slip.py`` (D_b
9, -25 dBFS, canceller frozen at the path, eight seeds) settles each path
under the thresholds with an estimate alone and applies the rule under test
from the slip on, so both rules meet the slip from the same state::

    first tap  rule                        cut after the slip
    lag 0      with an estimate only       0 of 8
    lag 0      cleared-taps threshold      0 of 8
    lag 3      with an estimate only       1 of 8
    lag 3      cleared-taps threshold      5 of 8

A first version of the script switched the rule before the path settled,
so the start from reset with the taps preloaded, which a real path never
sees, differed too, and it counted 8 of 8.

``runs/guard/freeze-clear-gate.patch`` (for e7e4b01) also requires the
clear of a path reset or a bulk-delay change with no adaptation since,
which the guard itself orders. With it ``make guard-sim``, ``make
guard-sim-field`` and ``make model-test`` pass, and the last line reads 1
of 8. It is not in the RTL, because the field sign-off ran on 8cb01b6
without it, and the known issues list the slips.

Not run
-------

- The figures of the Tails table come from drivers of
  ``freeze_starts.largest_rise`` over those lines and seeds, written before
  ``freeze_tails.py``. The script then ran in full on e7e4b01 (``--jobs 2``)
  and printed every figure of the table again; it split the first line's
  8,000 draws into groups of 4,999 and 3,001 by a grouping error, mended
  after the run and not rerun.
- The cost of a cut stable start in the closed loop, beyond the start-up
  test, is measured only by the convergence campaign of the field sign-off.
- The onsets in RUN with the taps held clear were not mended; they stay
  listed misses of the protection tests.
