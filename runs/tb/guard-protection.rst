Guard protection at the top level
=================================

Two closed-loop cases now judge the guard's protection from the host and the
pins, run by ``make sim-field-guard`` on the 26-tap build (verification
document, Guard protection). We wrote them from the requirements and the
guard document, not from the guard RTL, so they hold any guard that meets
those rules. They run in the top-level testbench rather than the guard unit
bench, because the unit bench replays streams that the guard model wrote in
its own closed loop. A guard that cuts at another sample would then see
samples that no loop produced, while at the top level the RTL's own cut
shapes the loop. The unit bench also has no 26-tap guard to build.

- ``guard_lag25``: RUN without ADAPT, GAIN_START = GAIN_TARGET = 400,
  ISO_MARGIN 512, TRIP_CFG 0xF0F853C0, one tap at a loop gain of -3 dB at
  canceller lag 25, 24, 23 and 10 behind D_b 60 on paths 0 to 3, white wanted
  signal at about 2,500 LSB rms at the output. ISOLATION must read 6.1 dB
  within 1.6 dB after the first estimate, and every path must be cut (GAIN_NOW
  below 400, isolation cause, alarm).
- ``guard_freeze``: RUN with ADAPT, MU_SHIFT 6, TRIP_CFG 0x70F8694F,
  ISO_MARGIN 510, GAIN_START = GAIN_TARGET above the isolation of an
  unlearned feedback path. Path 1 has one tap at lag 2 behind D_b 287 with a
  uniform white wanted signal and path 3 the dense profile behind D_b 92,
  both at +10 dB and -15 dBFS. Paths 0 and 2 have one tap at lag 23 behind
  D_b 46 at +11 and +13 dB and -25 dBFS. Each path must be cut in FREEZE and
  before u + 2T, and no transmit frame may reach a rail.

Figures of the cases
--------------------

The ISOLATION tolerance comes from the model. With its estimate widened to 26
lags (a copy with 26 lags and the 26 squared constant, not committed), 48
draws of the ``guard_lag25`` loop read 6.21 dB on average with a standard
deviation of 0.51 dB, from 5.32 to 7.63 dB. With the present 24 lags, lags 25
and 24 read 12.3 to 15.3 and 10.6 to 12.7 dB over 12 draws, and a 6 dB margin
at a gain of 3.9 dB cuts only below 9.9 dB. We allow 1.6 dB around 6.1 dB.

The first pass of a leak reaches the output before any guard can have seen it.
At -15 dBFS the first pass of the +13 dB loop lifts OFDM to about -1.8 dBFS
rms, and its peaks clip in most draws whatever the guard does, so the two
lag-23 paths run at -25 dBFS. The seeds of ``guard_freeze`` were picked with
the model's closed loop from 100 draws per path, offset by the first traced
receive sample of the testbench: each misses the cut in FREEZE with the
present guard, and its first pass peaks at 0.33, 0.85, 0.40 and 0.58 of full
scale on paths 0 to 3 with no cut at all (read from the testbench run below).
A cut before u + 2T only lowers those samples, so any guard that meets the
rule keeps every sample of these draws off the rails. The present guard misses
the FREEZE cut on 20 of 100 draws of path 1, 23 of 100 of path 3, and 64 and
26 of 100 of paths 0 and 2.

Runs on the present sources
---------------------------

We ran ``make sim-field-guard`` on a737705 with these cases
(Verilator 5.046). Both cases fail, as they must before the guard is fixed::

    guard_lag25      FAIL     11.7 s
        FAIL path 0: ISOLATION 13.68 dB, expected 6.1 dB within 1.6 dB
        FAIL path 0: GAIN_NOW 400 at the end, no cut below GAIN_START 400
        FAIL path 0: STATUS 00002004, the isolation cause is not set
        FAIL path 0: STATUS 00002004 and alarm line 0, the alarm is not raised
        FAIL path 1: ISOLATION 12.89 dB, expected 6.1 dB within 1.6 dB
        FAIL path 1: GAIN_NOW 400 at the end, no cut below GAIN_START 400
        ...
    guard_freeze     FAIL      7.7 s
        FAIL path 0: first cut (gain 3504) at u + 78, FREEZE sends u to u + 77 and the second pass starts at u + 138
        FAIL path 0: first alarm or mute edge 77.9 samples after the mute line fell, FREEZE lasts 78
        FAIL path 1: no cut from u = 321 to n = 4358, FREEZE sends u to u + 318 and the second pass starts at u + 578
        FAIL path 1: no alarm or mute edge after the mute line fell at 609569752 ps
        FAIL path 1: 1903 transmit frames at a rail, the first for n = u + 578
        FAIL path 2: 2533 transmit frames at a rail, the first for n = u + 145
        FAIL path 3: 1369 transmit frames at a rail, the first for n = u + 233

==========  ===================  =================  ===============================
Path        guard_lag25          guard_freeze       guard_freeze
            ISOLATION, GAIN_NOW  first cut          frames at a rail, from
==========  ===================  =================  ===============================
0           13.68 dB, 400        u + 78 (late)      none
1           12.89 dB, 400        none               1,903, u + 578
2           5.87 dB, 250         none               2,533, u + 145
3           5.79 dB, 248         none               1,369, u + 233
expected    6.1 +- 1.6 dB, <400  by u + D_b + 31    none
==========  ===================  =================  ===============================

Paths 2 and 3 of ``guard_lag25`` pass, and the path itself stays bit-exact to
the model's closed loop on every path of both cases, driven by the logged
controls. ``guard_freeze`` on the 24-tap build (``run_case.py`` by hand) fails
on the same lines, with 1,756, 2,378 and 1,317 frames at a rail. Shortened to
3,000 samples, before the first estimate, ``guard_lag25`` reports ``ISOLATION
00000000 not valid at the end`` on every path.

``make sim-field-guard`` took 64 s from a clean build folder on 15 cores
(48 s of it the Verilator build) and 12 s with the build in place. ``make
sim`` (16 of 16 cases), ``make sim-selftest`` and ``make sim-closed-guard``
still pass with the changed testbench.

Not checked
-----------

- A FREEZE trip on the rise alone above RISE instead of max(RISE, CUT_MIN),
  tried on a copy of the guard model, cuts paths 0 to 2 in FREEZE but not
  path 3, whose rise over the meter snapped from nine samples stays below
  3.3 dB in FREEZE.
- The draws depend on the first receive sample that the testbench traces
  (149 or 150 here). If the alignment moves it, the draws change and must be
  checked again for clipping in the first pass.

On the mended guard
-------------------

On ec8d985, with the estimate over every lag and the FREEZE threshold of
87eb1ff, ``make sim-field-guard`` passes ``guard_lag25`` on all four paths.
``guard_freeze`` runs in ``make sim-field-freeze`` and fails on path 3 only::

    FAIL path 3: no cut from u = 126 to n = 4357, FREEZE sends u to u + 123 and the second pass starts at u + 184
    FAIL path 3: no alarm or mute edge after the mute line fell at 596939576 ps
    FAIL path 3: 1369 transmit frames at a rail, the first for n = u + 233

Paths 0 to 2 are cut in FREEZE with no frame at a rail. The target is a
listed miss.

Starts below the isolation
--------------------------

``guard_freeze_below`` starts every path from reset with cleared taps and
GAIN_START = GAIN_TARGET 10 dB below the isolation, OFDM at -15 dBFS, and
asks with ``expect_no_freeze_cut`` that FREEZE keeps the gain, never mutes and
leaves the alarm line low. It runs in ``make sim-field-freeze`` beside
``guard_freeze``.

We chose the seeds on the model's closed loop of 649414f, fed with the
testbench's own draws of each path from receive sample 149 or 150 on, as the
testbench traces them. Of seeds 1 to 300, 15, 5, 6 and 10 were cut within
FREEZE on paths 0 to 3, and none of the 1,200 draws was cut within the longer
FREEZE of 9e19f19. On each chosen seed the testbench cut at the sample that
the model had given.

The case and the check were copied into a worktree of 649414f, whose FREEZE
lasts D_b + 32 samples, and ``make sim-field-freeze TB_JOBS=1`` was run there
and on 9e19f19. The check measures FREEZE as 2 (D_b + TAPS) + 32 samples in
both, and every cut of 649414f lies inside its own shorter FREEZE::

    guard_freeze_below FAIL     13.0 s
        FAIL path 0: gain 3800 at u + 28, below GAIN_START 25600, lowest 3800, FREEZE sends u = 80 to u + 175
        FAIL path 0: the alarm line rises 27.9 samples after the mute line fell, FREEZE lasts 176
        ...
        FAIL path 3: gain 3800 at u + 18, below GAIN_START 25600, lowest 3800, FREEZE sends u = 128 to u + 271

    guard_freeze     PASS     13.5 s
    guard_freeze_below PASS     13.1 s
    2 of 2 cases pass

====  =====  ===  =====  ========================  ========================
Path  D_b    Lag  Seed   649414f                   9e19f19
====  =====  ===  =====  ========================  ========================
0     46     0    9      cut to 3800 at u + 28     25600 to u + 175
1     64     2    132    cut to 3800 at u + 24     25600 to u + 211
2     92     --   10     cut to 3800 at u + 21     25600 to u + 267
3     94     3    263    cut to 3800 at u + 18     25600 to u + 271
====  =====  ===  =====  ========================  ========================

Path 2 has the dense profile. The cut of 649414f is 16.6 dB (25,600 to 3,800)
and STATUS reads 0000120e at the end on every path, the correlation cause
with the alarm. On 9e19f19 STATUS reads 0000100c, and the alarm line stays low
to the end of the run on every path. No isolation estimate is valid in
either run, so only FREEZE could cut.

The check fails on a start above the isolation as well. Run by hand on the
``guard_freeze`` results of 9e19f19 with ``expect_no_freeze_cut`` in place of
``expect_freeze_cut``, it reports a cut to 3800 at u + 94, 296, 82 and 156 and
the alarm on all four paths.

Not checked: the case does not judge RUN. In the run of 9e19f19 every
unmuted sample to the end (4,233 to 4,282 per path) still has gain 25600,
but no isolation estimate has ended by then. The seeds hold only while the
testbench traces the path from receive sample 149 or 150.
