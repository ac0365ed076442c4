# Guard protection cases

`model/tests/test_guard_protection.py` puts the guard model in a closed loop
and checks its protection in each state of the path. The loop has a physical
feedback path of 25 taps behind the loop's bulk delay and a frozen canceller
window of 24 taps, so a tap at position 24 is one the canceller can never
cancel. The isolation I is 30 dB and GAIN_TARGET is I + 10 dB. Every run uses
the words that the guard document gives as tested (RISE 6 dB, RHO 1 dB,
SHARE 10 dB, ROUNDS 8, ISO_MARGIN 6 dB, CUT_MIN 12 dB, CUT_MAX 30 dB), with
the saturation trip and the transmit limit off unless a case sets them. The
wanted signal is the OFDM helper of `test_guard.py` from a seeded numpy
generator.

The sections from Runs to Not run give the figures of the release model
(9bf18b2) with the loop at a bulk delay of 8. The section Field guard gives
those of the field guard with the loop at 9, its minimum, and the lists now
hold the field guard's figures. Every case and its figure are listed in
`runs/guard/protection-figures.txt`, and the failing ones in
`tests/cases/guard_protection_misses.txt`, which the test file reads for its
strict xfail marks. Both lists are written by `make guard-protection-lists`,
which runs the test file as a script.

## Runs

| Run | Result | Time |
|---|---|---|
| `make guard-protection-lists` at 1a21ddb | 194 of 1,130 cases pass | 399 s |
| `make guard-protection` at 1a21ddb | 200 passed, 938 xfailed | 433 s |
| `make model-test` at 1a21ddb | 144 passed, 19 xfailed, 1,059 deselected | 162 s |
| quick subset of this file (`-m "not full"`) at 1a21ddb | 62 passed, 17 xfailed | 27 s |
| `make guard-protection` at c6d28a5, start-up without any cut | 200 passed, 938 xfailed | 357 s |

The 200 passes of `make guard-protection` are the 194 cases, the BULK_DELAY
write of 9, and five checks that each verdict reports a miss on a bad input
(the correlation trip off, a coupling below the margin, a margin of 12 dB at
ROUNDS 8 and at full load, and the transmit limit off). The case runs use
three processes (`GUARD_TEST_JOBS`), and the machine was shared with other
jobs, so the times are upper figures. `make model-test` leaves out the cases
marked `full` and keeps 80 tests of this file (63 passed and 17 xfailed in
29 s at c88125d), with one seed at -25 dBFS for the onsets.

## Feedback onset

At sample s a new reflector appears at one tap position, with a loop gain of
its own of +10 dB at the gain of the path. The row `step` is the +6 dB step
of the whole path instead, which also leaves +10 dB uncancelled. The
transmit level is set by the wanted signal before the onset. We count a cut
when the gain falls below 0.9 of its value at the onset, and we count clipped
samples (a part at 32767 or -32768) over the 512 samples from s on. An uncut
loop at +10 dB reaches the rails from -35 dBFS within about 130 samples, so
the window shows every clip that a late cut allows.

The states are:

- run, a settled path with converged taps in RUN, where the pass also needs
  the cut by s + 12, the bound that the guard document derives for the fast
  trip;
- freeze, the same path after a slip, with the onset five samples into
  FREEZE at GAIN_START = GAIN_TARGET;
- cleared, cleared taps in RUN at a gain started 10 dB below the isolation
  and held by the isolation estimate;
- start, cleared taps after a reset with GAIN_START = GAIN_TARGET, so the
  feedback path is the single new tap (or the whole seeded path for `step`)
  and s is the first unmuted sample.

Passed of 8 seeds:

| Tap | run -15 | run -25 | run -35 | freeze, any level | cleared, any level | start, any level |
|---|---|---|---|---|---|---|
| 0 | 3 | 5 | 5 | 0 of 24 | 0 of 24 | 0 of 24 |
| 4 | 1 | 2 | 2 | 0 of 24 | 0 of 24 | 0 of 24 |
| 8 | 0 | 0 | 0 | 0 of 24 | 0 of 24 | 0 of 24 |
| 12 | 1 | 1 | 0 | 0 of 24 | 0 of 24 | 0 of 24 |
| 15 | 0 | 1 | 1 | 0 of 24 | 0 of 24 | 0 of 24 |
| 20 | 0 | 0 | 0 | 0 of 24 | 0 of 24 | 0 of 24 |
| 23 | 0 | 1 | 1 | 0 of 24 | 0 of 24 | 0 of 24 |
| 24 | 0 | 0 | 0 | 2 of 24 | 0 of 24 | 0 of 24 |
| step | 5 | 8 | 8 | 0 of 24 | 0 of 24 | 0 of 24 |

In RUN the 45 passing runs cut at s + 4 to s + 12, 29 of them at s + 5 or
s + 6. Of the 216 runs in RUN, 158 had no cut within the window. In FREEZE
three runs were cut, at s + 67 and s + 68 after the path had entered RUN, and
the other 213 were not. With cleared taps and with the high start gain no run
was cut. Where nothing cut, clipping started between s + 0 and s + 128 and
covered 368 to 506 of the 512 samples.

What we found:

- The correlation trip fires only when the rise lies along the canceller's
  estimate y. A new reflector at a tap where the settled path has little
  energy is not along y, so nothing cuts until the next isolation estimate,
  up to 6,168 samples later. Only tap 0 (13 of 24), where the seeded
  profiles keep most of their energy, and the whole-path step (21 of 24)
  pass often.
- The guard document derives the bound of s + 12 from the transmit meters
  alone, without the tap position, and states no bound for a leak that is not
  along y, for a tap outside the window, or for the states below.
- In FREEZE the looks never arm, because the trip runs only in RUN, and the
  snap of the slow meter on entering RUN hides a rise that began in FREEZE.
- With cleared taps y is zero, so the correlation has nothing to correlate
  and the trip cannot fire in any state.
- With GAIN_START above the isolation and cleared taps the loop is unstable
  from the first unmuted sample, and only the first isolation estimate can
  cut it.
- At -15 dBFS the first pass of a +10 dB leak lifts the output to about
  -4.6 dBFS, and OFDM peaks reach the rails at once. Ten runs in RUN were cut
  in time and still clipped one to three samples, and 12 runs clipped first
  at s + 0 or s + 1, before any decision of the guard can act (the earliest
  acts on s + 2). Those samples cannot be saved by a guard that acts after
  the leak. At -25 dBFS one run clipped before its cut, and at -35 dBFS none.

## Partial load

A converged path (canceller taps equal to the path) runs 20 ms, 307,200
samples after the start hold, with a wanted signal on the centre 42, 90, 180,
360 or 600 of the 600 subcarriers. A run stops at the first sample outside
1 dB of GAIN_TARGET. The coupling case adds an uncancelled tap at position 4
with a loop gain of -2 dB at the gain that the path has at that moment, which
is 4 dB above the gain less ISO_MARGIN, and passes when the gain is cut so
that this loop gain is -5 dB or lower three estimates later.

| Occupancy | Gain held over 20 ms | Coupling cut |
|---|---|---|
| 7 % | 0 of 8 | 8 of 8 |
| 15 % | 0 of 8 | 8 of 8 |
| 30 % | 0 of 8 | 8 of 8 |
| 60 % | 0 of 8 | 8 of 8 |
| 100 % | 7 of 8 | 8 of 8 |

Below full load the gain leaves the band in every seed. Most cuts are false
correlation trips (cause 2, a cut of 16.5 dB) on the wanted signal, from
sample 25 at 15 % to sample 221,072 at 60 %, and the rest are isolation cuts
(cause 1) at the first estimate, where the wanted signal's own correlation at
lags 8 to 31 reads as coupling. At full load seed 1 takes a false correlation
trip at sample 24,187. The coupling case passes everywhere, but below full
load the gain had often been cut before the coupling came, so that case is
weak there.

## ROUNDS

The field holds 0 to 15 and is clamped to 2 to 10. We ran the values 2 to
10, and 0, 1, 11 and 15 for the clamp, from a reset, each over three
estimates of its own length, with the margin of 6 dB.

| ROUNDS | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 15 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Passed of 8 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 7 | 8 | 7 | 7 | 7 | 7 |

The values 0 and 1 give the same figures as 2, and 11 and 15 the same as 10.
The estimate floor is 24/M, which is above -6 dB for ROUNDS 6 and below, so
the first estimate cuts a cancelled path by 0.4 to 17.6 dB. At ROUNDS 7 the
floor of -7.3 dB leaves 1.3 dB, and seed 4 was cut by 1.3 dB. The misses at 9
and above are the false correlation trip of seed 1 at sample 24,267, not the
estimate. The guard document asks for a margin below the floor, but
the clamp lets through ROUNDS 2 to 6, for which the documented margin of
6 dB is not below it.

## Transmit limit and cut size

TX_LIMIT is set to 20 dB below full scale on a settled path at -15 and
-10 dBFS. The mean transmit power is checked over every window of 1024
samples that starts 2,048 or more samples after the write, 23,649 windows in
all.

| Level | Within 1 dB of the limit | Power against the limit |
|---|---|---|
| -15 dBFS | 0 of 8 | -3.0 to -1.5 dB, seed 1 down to -22.2 dB after a correlation trip |
| -10 dBFS | 0 of 8 | -9.3 to -5.6 dB |

The likely cause is that the limit cuts by the excess of the leaky
1024-sample meter, which at the end of the hold-off of 1024 samples still
holds about a third of the excess from before the cut, so the limit cuts
again and settles too low. We did not trace the cuts one by one.

For the cut size, a path is held at one gain with a constant transmit
sample. We raise TX_LIMIT by one step per sample until the path first cuts,
which gives the setting of a cut of 1, and then write the setting for each
size on a copy of the path from before the sweep.

| Gain word | 144 | 246 | 256 | 809 | 2560 | 25600 | 65000 |
|---|---|---|---|---|---|---|---|
| Sizes 1 to 1920, not raised | 6 of 8 | 6 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 |

Cuts of 1 and 2 raise 144 to 145 and 246 to 247, because the exponential
table does not invert the logarithm table exactly, and ceil(X/2) is then one
step of L(G), which is less than that error.

A first run with the gain word 65,535 stopped at the check that the path
holds its gain, because the ramp pulled the gain down to 65,024, the top of
the isolation cap. A GAIN_TARGET above 65,024 is therefore never reached. The
table uses 65,000, and no test covers the top of the cap.

## Start-up and bulk delay

The start-up from zero taps in the shared closed loop of `model/loop.py`
(the case of `test_guard.py`, exponential profile, 60,000 samples) passed on
5 of seeds 1 to 10. A seed passes when it ends within 1 dB of the target
with no cut of any cause, no mute after the start hold and no clipped sample.
Seeds 1, 2, 3, 5 and 7 take a correlation trip at samples 14,068 to 32,556
and end 2.4 to 18.4 dB below the target. None of them muted or clipped, and
the five others had no cut.

A BULK_DELAY of 8 is kept as 8 after a reset and after a write in RUN, where
the field image needs 9. Both tests are listed misses, and the model change
is made elsewhere.

## Listed misses

Each of these is a strict xfail in the test file and a line for the known
issues. The counts are passed of run.

- The correlation trip misses a new reflector that is not along the
  canceller's estimate (RUN, tap 8: 0 of 24, for example
  `protection run 8 -25 1`, no cut by s + 511, 475 samples clipped from s + 21).
- FREEZE has no fast trip, and the snap on entering RUN hides the rise
  (FREEZE: 2 of 216).
- With cleared taps the correlation trip cannot fire (0 of 216).
- GAIN_START above the isolation with cleared taps is unprotected until the
  first isolation estimate (0 of 216).
- At -15 dBFS a +10 dB leak clips samples before any cut can act (ten runs
  in RUN at -15 dBFS were cut in time and still clipped).
- The correlation trip fires on the wanted signal of a converged path
  (partial load: 7 of 40, start-up in the shared loop: 5 of 10).
- The isolation estimate reads the correlation of a partly loaded wanted
  signal as coupling (for example `occupancy 7 2`, cut of 12.1 dB at the
  first estimate).
- ROUNDS 6 and below cut a cancelled path at the documented margin, and
  ROUNDS 7 leaves 1.3 dB (ROUNDS 0 to 6: 0 of 56).
- The transmit limit cuts again before its meter has settled and holds the
  power 1.5 to 9.3 dB below the limit (0 of 16).
- A cut of 1 or 2 raises the gain words 144 and 246 (cut sizes: 52 of 56).
- A BULK_DELAY of 8 is not clamped to 9 (2 tests).

The guard document states the fast-trip bound of s + 12 only for a leak along
the estimate at g = +10 dB. It states none for any other tap position, for a
tap outside the window, for FREEZE, for cleared taps or for a start gain
above the isolation.

## Not run

- The fast trip in the RTL was not run on these cases. The tests drive the
  model only.
- The onset cases use a frozen ideal canceller, so an adapting canceller that
  follows the new reflector was not run.
- The partial-load case used all eight seeds. The saturation trip was not
  enabled in any case.
- External delay beyond the bulk delay (T_x of the guard document) was zero,
  which is the fastest loop the document allows at D_b = 8.

## Field guard

The field guard clamps BULK_DELAY to 9 and holds MUTE and FREEZE for
D_b + 32 samples each. The harness still ran its loop at 8, which the guard
took as 9, so every hold was one sample longer than the harness assumed. The
start case asserted an unmuted path after HOLD + 2 samples and found it still
muted:

```
E   assert not 1
E    +  where 1 = Output(gain=25600, mute=1, adapt=0, clear=0, bulk_delay=9, alarm=0).mute
```

All cases share one process pool, so that one assertion errored every case
of the file in `make model-test`.

We changed the harness as follows:

- The loop runs at the guard's minimum bulk delay (BULK_MIN, 9), so the
  physical feedback path and the guard agree and HOLD is 41 samples. The
  onset in FREEZE still falls five samples into FREEZE, and the start case
  still begins at the first unmuted sample.
- The ROUNDS case expects the block length of the clamp to 8..10, so ROUNDS 0
  to 7 run three blocks of ROUNDS 8.
- A case whose simulation raises now errors alone with that exception, and
  the list generator stops on it instead of writing the lists.
- The two BULK_DELAY clamp tests pass on the field guard and are plain tests.
- The planted check with a coupling of -12 dB no longer sees a miss. The
  third estimate after the coupling reads a loop gain of -5.95 dB (-506 in
  1/256 octave), the excess of 4 cuts the gain from 25,600 to 25,280, and
  the verdict counts that as a cut. The check stays as a strict expected
  failure, and a coupling of -20 dB, which is not cut, is the planted check
  beside it.

No pass condition changed. The onset window, the bound of s + 12 in RUN, the
1 dB bands and the start of the limit's windows 2,048 samples after the write
are as before.

### Counts

Passed of run. The first column is the release model with the loop at 8 (the
Runs table above). The second is the release model with this harness at 9,
run from a copy of the 9bf18b2 model whose shared start-up case was also set
to 9. The third is the field guard at c11b831.

| Cases | Run | Release, D_b 8 | Release, D_b 9 | Field, D_b 9 |
|---|---|---|---|---|
| Onset in RUN, taps | 192 | 24 | 32 | 33 |
| Onset in RUN, step | 24 | 21 | 22 | 22 |
| Onset in FREEZE, taps | 192 | 2 | 0 | 106 |
| Onset in FREEZE, step | 24 | 0 | 0 | 17 |
| Onset with cleared taps | 216 | 0 | 0 | 0 |
| Onset at a high start gain, taps | 192 | 0 | 0 | 107 |
| Onset at a high start gain, step | 24 | 0 | 0 | 18 |
| Gain held at 7 to 60 % load | 32 | 0 | 0 | 0 |
| Gain held at full load | 8 | 7 | 6 | 6 |
| Coupling cut | 40 | 40 | 40 | 40 |
| ROUNDS 0 to 7 | 64 | 7 | 7 | 64 |
| ROUNDS 8 to 10, 11 and 15 | 40 | 36 | 40 | 40 |
| Transmit limit | 16 | 0 | 0 | 11 |
| Cut sizes | 56 | 52 | 52 | 56 |
| Start-up in the shared loop | 10 | 5 | 9 | 8 |
| All | 1,130 | 194 | 208 | 528 |

| Run | Result | Time |
|---|---|---|
| `make guard-protection-lists` at c11b831 | 528 of 1,130 cases pass | 184 s |
| `make guard-protection` at c11b831 | 537 passed, 603 xfailed | 187 s |
| `make model-test` at c11b831 | 176 passed, 10 xfailed, 1,059 deselected | 113 s |
| quick subset of this file at c11b831 | 75 passed, 6 xfailed | 19 s |
| release model at D_b 9, the file as a script | 208 of 1,130 cases pass | 125 s |
| `make guard-protection-lists` at 5c4e685 | both lists unchanged | 136 s |

The runs used four processes. The 537 passes are the 528 cases, the check
that every listed miss is a case, the three BULK_DELAY tests and five
planted checks (the correlation trip off, a coupling of -20 dB, a margin of
12 dB at ROUNDS 8 and at full load, and the transmit limit off). The 603
expected failures are the 602 listed misses and the planted check at -12 dB.

To see the file fail, we ran its quick subset on a copy of the field model
with CUT_BIAS 0 and BULK_MIN 8. It failed 8 tests: the four cuts of 1 and 2
at the gains 144 and 246, both BULK_DELAY clamp tests, start-up seed 1 and
the planted check at -12 dB, which then passed against its strict mark.

### FREEZE threshold and 26-lag estimate

The guard model of 87eb1ff arms FREEZE above max(RISE, CUT_MIN - 192) and
takes the tap count for its estimate (24 in these cases). `make
guard-protection-lists` rewrote both lists on it.

| Cases | Run | c11b831 | 87eb1ff |
|---|---|---|---|
| Onset in FREEZE, taps and step | 216 | 123 | 194 |
| Onset at a high start gain, taps and step | 216 | 125 | 194 |
| Every other group | 698 | 280 | 280 |
| All | 1,130 | 528 | 668 |

| Run | Result | Time |
|---|---|---|
| `make guard-protection-lists` with four processes | 668 of 1,130 cases pass | about 10 min beside place and route |
| `make guard-protection` with four processes | 677 passed, 463 xfailed | 218 s |

No case that passed before misses now. The 22 FREEZE onsets and the 22
high-start onsets that still miss are taps late in the window and draws
whose rise stays below the threshold (`runs/guard/freeze-threshold.rst`).

### FREEZE test by bulk delay

The guard model of d5a7b6a holds FREEZE for 2 (D_b + TAPS) + 32 samples,
averages its reference over the samples sent before any echo can return and
arms from the first echo on, with a threshold that falls as the bulk delay
grows (guard document, Fast trip). At the D_b of 9 of these cases the
threshold is max(RISE, CUT_MIN) on the 8-sample meter, above the CUT_MIN
less three quarters of an octave of 87eb1ff, so that no start 10 dB below
the isolation behind D_b 20 or more is cut. `make guard-protection-lists`
rewrote both lists on it, with the 58 new starts with cleared taps
(`freeze_start`, 19 dense and 18 late-lag starts above the isolation and 21
starts below it, each a draw that the model of 649414f decided wrongly).

| Cases | Run | 87eb1ff | d5a7b6a |
|---|---|---|---|
| Onset in FREEZE, taps and step | 216 | 194 | 185 |
| Onset at a high start gain, taps and step | 216 | 194 | 183 |
| Start-up in the shared loop | 10 | 8 | 9 |
| Starts with cleared taps | 58 | - | 57 |
| Every other group | 688 | 272 | 272 |
| All | 1,188 | 668 | 706 |

The run used four processes beside place and route. 30 onsets in FREEZE and
at the high start gain that were cut before clipping now clip first, 27 of
them at -15 dBFS and 3 at -25 dBFS, by one to five samples before a cut at
s + 14 to s + 65 (`protection freeze 0 -15 2`, cut at s + 17, 3 samples
clipped from s + 14). Ten late-lag onsets (taps 23 and 24) that missed before are now cut
in time, since FREEZE holds their whole first pass. Start-up seeds 6 and 9
now reach the target and seed 7 takes a correlation trip in RUN (its
adaptation starts 57 samples later). The one start with cleared taps that
misses is a dense start 10 dB below the isolation behind D_b 9, cut at
u + 37 (seed 58).

### Misses of the field guard

- With cleared taps in RUN no onset is cut (0 of 216). y is zero, and the
  rise-only trip runs in FREEZE only (`protection cleared 0 -25 1`, no cut by
  s + 511, 489 samples clipped from s + 18).
- In RUN a new reflector that is not along y is still cut only by the next
  estimate (tap 8: 0 of 24, `protection run 8 -25 1`, no cut by s + 511, 473
  samples clipped from s + 23).
- In FREEZE the rise-only trip mostly waits for the second pass of a +10 dB
  leak. Its threshold is max(RISE, CUT_MIN), and the tested CUT_MIN word
  holds 10.54 dB (896), while the first pass lifts the transmit power by
  10.4 dB (11 times), so the 8-sample meter passes the threshold only on an
  envelope peak. The guard document states that the first pass already
  passes CUT_MIN. In `protection start 24 -35 2` the first pass returns at
  s + 33, the rise reaches 780 (9.2 dB) against 896, and the path enters RUN
  at s + 39, where the snap sets the rise to zero and the looks need the
  correlation. Nothing cuts by s + 511, and 375 samples clip from s + 132.
  At the high start gain taps 20, 23 and 24 pass 22 of 72, and in FREEZE
  tap 24 passes 3 of 24.
- For the same reason the step is cut at s + 14 to s + 18 in FREEZE and at
  s + 14 to s + 23 at the high start gain, on the second pass. At -15 dBFS
  only 1 and 2 of 8 runs stay unclipped there, against 8 of 8 at -25 and at
  -35 dBFS in both states.
- At -15 dBFS a leak still clips before a timely cut can act. In RUN 11
  runs were cut by s + 12 and still clipped one to three samples (for
  example `protection run 0 -15 6`, cut at s + 11, 3 samples clipped from
  s + 2).
- The correlation trip and the isolation estimate cut a converged path on
  its own wanted signal below full load (0 of 32, 27 by the correlation trip
  and 5 by the estimate, from sample 22 to 221,073), and at full load seeds 1
  and 7 are cut by 16.6 dB by the correlation trip at samples 131,373 and
  83,419.
- The transmit limit holds five of 16 runs just outside the band, from
  -1.0 to -3.5 dB below the limit (`limit -15 1`, -3.5 to +0.1 dB).
- Start-up seeds 6 and 9 take a correlation trip at samples 34,399 and
  19,651 and end 4.9 and 4.5 dB below the target.
- The isolation estimate can cut a coupling 6 dB below the margin. The
  floor of ROUNDS 8 with a coupling of -12 dB should read about -8.1 dB, and
  one block read -5.95 dB (the planted check above).

The release model at 9 shows that the longer loop alone does not explain the
field figures. Against the release model at 8 it moves the onsets in RUN and
the full load by one to eight runs, and it gains in start-up (9 of 10 against
5) and in ROUNDS 9 to 15. FREEZE, the high start gain, ROUNDS 0 to 7, the
transmit limit and the cut sizes change only with the field guard.

### Not run

- The RTL guard was not run on these cases, only the model.
- The canceller window stays at the guard's 24 lags, while the field image
  has 26 taps. Taps 24 and 25 of a field canceller were therefore not run as
  taps it can cancel.
- The release-model column at D_b 9 is from a copy of the model outside the
  repository, made for this comparison, and is not reproduced by a make
  target.
- The saturation trip was not enabled in any case, and the external delay
  beyond the bulk delay was zero.
