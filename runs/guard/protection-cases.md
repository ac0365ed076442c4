# Guard protection cases

`model/tests/test_guard_protection.py` puts the guard model in a closed loop
and checks its protection in each state of the path. The loop has a physical
feedback path of 25 taps behind a bulk delay of 8 and a frozen canceller
window of 24 taps, so a tap at position 24 is one the canceller can never
cancel. The isolation I is 30 dB and GAIN_TARGET is I + 10 dB. Every run uses
the words that the guard document gives as tested (RISE 6 dB, RHO 1 dB,
SHARE 10 dB, ROUNDS 8, ISO_MARGIN 6 dB, CUT_MIN 12 dB, CUT_MAX 30 dB), with
the saturation trip and the transmit limit off unless a case sets them. The
wanted signal is the OFDM helper of `test_guard.py` from a seeded numpy
generator.

The figures below are from the present model, which this branch leaves as it
was at 9bf18b2. Every case and its figure are listed in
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
