# Step-size schedule after a guard cut

## Cause

With FOLLOW the schedule lowered k_mu by the power octaves of the gain below
GAIN_TARGET down to k_mu = 0. A guard cut of more than about 15 dB therefore
left the update at a step of one while the gain was far below its target. In
the second campaign the half-loaded D_b = 8 cases c00 and c04 then stayed near
0 dB of ERLE, the guard cut them again and again at a fraction of the target,
and c00 clipped 157 transmit samples on one draw
(`runs/model/targets-second-campaign.md`).

The schedule also restarted at k_fast on every move of the gain to another half
octave. A guard trim of 0.6 dB across the boundary at 0x6000 then threw the
update back to k_fast at the target gain, which set off the cascade of cuts on
c12 in the word study (`runs/model/convergence-cause.md`).

The rules of release 1.0 at D_b = 9 show the same collapse. On c04 at 24 taps,
seed 3000, k_mu stayed at 0 or 1 from 0.5 ms to 17 ms while the guard cut the
gain again and again, once to 125 (target 25,600), and every ERLE window of
2,048 samples in that span lay between -4.2 and 5.1 dB. Every fourth window
of the saved log (`--save`, read with a short script that was not kept):

    17.07 ms erle    1.7 gain min   4293 max   4352 k min 0 max 0
    18.67 ms erle   10.8 gain min  13472 max  14496 k min 3 max 3
    19.20 ms erle   -0.9 gain min   2392 max   2392 k min 0 max 0

## Fix

Both rules are fixed in the unit and the model (3df026e), and
`doc/schedule.rst` derives them:

- FOLLOW stops at k_mu = 4 (FOLLOW_FLOOR). A settled step of 4 or less is left
  as it is.
- A rise, or a fall of one half octave, that ends at most one half octave below
  the half octave of GAIN_TARGET is a trim and keeps the level. Any other move
  to another half octave restarts the schedule as before. A fall under 2.50 dB
  near the target is always a trim, and one of 6.02 dB or more always restarts.

No register field was added, and the MU_SHIFT word keeps its meaning.

## Choice of the floor

Before the campaign we ran the half-loaded short-delay cases c00 and c04 at
D_b = 9 and 24 taps, and for some floors c08 and c12, serial sweep, word
0x5CBA. The model was that of 9bf18b2 with the two rules in the working tree.
A small wrapper, not kept, set FOLLOW_FLOOR before it called the campaign, and
for the runs without the trim rule it set TRIM_HALVES so low that every move
restarts, as in release 1.0. The row of release 1.0 ran the model of 9bf18b2
unchanged:

    python3 -m model.campaign --out build/probe/<run> --taps 24 --jobs 1 --only c00 c04 c08 c12 --schedule 0x5cba --sweep serial --signal-seed <seed> --bulk-min 9 [--save]

The rows with a floor of 4 and the trim rule give the campaign's own figures
below for these cases.

Floors in dB (start / up / down) and clipped transmit samples per case:

| Rules | c00, 2000 | c00, 3000 | c04, 2000 | c04, 3000 | c08, 2000 | c08, 3000 | c12, 2000 | c12, 3000 |
|---|---|---|---|---|---|---|---|---|
| release 1.0 | 21.2 / 26.9 / 21.7, 1 | 21.0 / 8.3 / 21.3, 0 | 20.1 / 3.2 / -0.7, 1 | -0.9 / 7.2 / 22.3, 0 |  |  |  |  |
| floor 2, trim rule | 21.0 / 26.5 / 20.6, 8 | 24.1 / 26.6 / 1.8, 1 | 7.9 / 7.0 / 6.3, 74 | 20.0 / 18.2 / 21.8, 1 | 35.2 / 38.1 / 36.4, 1 | 35.0 / 40.6 / 36.7, 0 | 30.8 / 35.2 / 8.9, 0 | 29.0 / 35.3 / 30.1, 0 |
| floor 3, trim rule | 7.8 / 15.4 / 20.4, 0 | 7.1 / 14.1 / 21.7, 72 | 9.3 / 28.9 / 21.6, 99 | 19.4 / 29.6 / 22.1, 0 | 35.1 / 39.3 / 35.5, 1 | 34.4 / 39.6 / 36.7, 0 | 31.6 / 35.6 / 18.2, 0 | 29.5 / 34.0 / 29.7, 0 |
| floor 4, trim rule | 9.4 / 27.7 / 21.5, 1 | 24.8 / 17.0 / 9.9, 0 | 22.2 / 28.8 / 10.5, 0 | 21.3 / 16.6 / 20.4, 0 | 34.8 / 39.2 / 35.1, 1 | 34.2 / 38.6 / 37.0, 0 | 31.9 / 35.7 / 27.1, 0 | 30.6 / 35.5 / 29.3, 0 |
| trim rule only |  | 1.8 / 18.0 / 19.1, 27 | 20.7 / 10.9 / 0.6, 1 |  |  |  |  |  |
| floor 3 only |  | 21.8 / 23.9 / 21.5, 0 | 9.3 / 17.0 / 6.3, 99 |  |  |  |  |  |
| floor 4 only | 21.9 / 14.9 / 21.1, 1 | 22.2 / 17.6 / 14.4, 0 | 24.4 / 23.1 / 11.7, 1 | 11.5 / 15.9 / 20.9, 0 |  |  |  |  |
| floor 5 only | 23.1 / 28.1 / 11.2, 2 | 25.0 / 10.2 / 20.6, 1 | 19.2 / 29.0 / 7.6, 0 | 22.4 / 25.2 / 14.0, 0 | 35.1 / 39.3 / 35.5, 1 | 34.7 / 39.0 / 35.2, 0 |  |  |

Release 1.0's rules leave c04 at -0.9 and -0.7 dB. Floors of 2 and 3 leave
worst windows of 1.8 and 7.1 dB and clip 74, 72 and 99 samples on three runs,
each in the segment of the 6 dB step up at 20 ms. In the run with 99 samples
the gain was at 15,500 of 25,600 and the ERLE at 11 dB when the step came. A
floor of 4 holds every segment of the four short-delay runs at 9.4 dB or more
with the trim rule and 11.5 dB or more without it, and clips one and two
samples. A floor of 5 gives 7.6 dB at worst and leaves FOLLOW nothing to do at
level zero. c08 passes with every floor. Its step down settles in 4.13 and
6.67 ms with a floor of 5 (without the trim rule) against 3.20 and 4.27 ms with
4. The derivation in `doc/schedule.rst` asks for 5 at half load, and we chose
4 on these runs. They are single runs of chaotic cases and rank the floors
only roughly.

## Unit and top-level checks

All on the RTL and model of 3df026e or later (no RTL change since):

| Check | Result |
|---|---|
| `make schedule-sim` | stress, loop, floor (8,115 samples at the floor) and trim (58 trims that keep a level) pass, corrupted vector caught at sample 10,000, the floor case fails on the unit with FOLLOW_FLOOR = 0 (7,051 of 12,000 samples) and the trim case on the unit that restarts on every move (4,385 of 16,000) |
| floor and trim cases on the RTL of 9bf18b2 | fail, 7,229 of 12,000 and 8,617 of 16,000 samples, first at samples 201 and 54 |
| `model/tests/test_schedule.py` on the model of 9bf18b2 | fails three tests: the floor, the settled step under the floor and the trim |
| `make model-test` | 84 passed, 2 expected failures, after the closed-loop and restart tests moved to a K_FAST above the floor (f376d84) |
| `make canceller-sim`, `make canceller-sim-field` | pass, 8 cases each and both corrupted checks caught |
| `make sim` (Verilator, all 16 top-level cases) | 16 of 16 pass, among them `schedule`, `closed_loop` and `path_reset` |
| `make canceller-ooc CXL_SEED=1` | 166.03 MHz against 164 MHz |
| `make schedule-ooc` (seed 1, the unit alone) | 145.75 MHz, FAIL at 164 MHz, against 147.82 MHz for the unit of 9bf18b2 |

The canceller out of context does not contain the schedule, which
`repeater_top` instantiates beside it, so its figure is that of the release
(bad9fd2) and says nothing about the change. We therefore placed the unit
alone. Before and after, its worst path is the rise test of stage C (settings
register, RISE shift, threshold adder and compare into `risen`), which the
change does not touch. With that compare replaced in a copy of each unit, the
worst path of both is the first candidate register (205.13 MHz before, 200.36
MHz after), so the floor and the trim test are on neither worst path. The
unit alone takes 377 LUT4, 120 CCU2C and 231 flip-flops against 370, 98 and
231.

## Campaign

The release campaign of `make model-release`, with the bulk delay of the six
D_b = 8 cases raised to 9 (c00, c04, c07, c10, c14 and c17):

    python3 -m model.campaign --jobs 5 --schedule 0x5cba --sweep serial --bulk-min 9 --out build/model/sched/s2000 --signal-seed 2000
    python3 -m model.campaign --jobs 5 --schedule 0x5cba --sweep serial --bulk-min 9 --out build/model/sched/s3000 --signal-seed 3000
    python3 -m model.campaign --jobs 5 --schedule 0x5cba --sweep serial --bulk-min 9 --out build/model/sched/restart --signal-seed 2000 --restart --taps 24 --only c02 c03 c05 c08 c09 c12 c13 c15 c18 c19

Seed 2000 ran at 924ba5f and seed 3000 and the restart at fd6220e. Between them
only `model/bias.py` and two tests changed, which the campaign does not use.
All three copied the guard model of HEAD, the same text as in release 1.0.
Both draws exit with status 1 (misses).

To separate the bulk delay from the schedule, the same two draws ran with the
rules of release 1.0 at D_b = 9, from the model files of 72e4259 (the
`--bulk-min` option and the schedule of 9bf18b2) unpacked into the build
folder:

    python3 -m model.campaign --jobs 3 --schedule 0x5cba --sweep serial --bulk-min 9 --signal-seed <seed> --out build/model/base/s<seed>

Its results file names the branch head rather than 72e4259, because it took
the commit from the worktree. For the fourteen cases whose bulk delay did not
change it should repeat release 1.0's figures, and it does (below).

Results with the floor and the trim rule. Settling in ms and floors in dB
(lowest of the last eight windows), start / step up / step down, with the pass
rule of the first campaign, and the clipped transmit samples of the run.

24 taps:

| Case | D_b | Load | Settling, seed 2000 | Floors | Clipped | Pass | Settling, seed 3000 | Floors | Clipped | Pass |
|---|---|---|---|---|---|---|---|---|---|---|
| c00 | 9 | 0.5 | miss / miss / miss | 9.4 / 27.7 / 21.5 | 1 | no | miss / miss / miss | 24.8 / 17.0 / 9.9 | 0 | no |
| c01 | 12 | 1.0 | miss / 8.93 / miss | 23.8 / 30.2 / 24.0 | 0 | no | miss / 10.00 / miss | 24.2 / 29.4 / 24.5 | 1 | no |
| c02 | 40 | 1.0 | 10.67 / 3.60 / 3.73 | 30.6 / 36.4 / 32.6 | 0 | yes | 8.80 / 3.33 / 3.47 | 30.7 / 36.0 / 33.4 | 0 | yes |
| c03 | 120 | 1.0 | 4.67 / 2.67 / 3.60 | 36.2 / 41.2 / 38.2 | 0 | yes | 4.53 / 3.07 / 3.60 | 36.2 / 40.6 / 37.8 | 4 | yes |
| c04 | 9 | 0.5 | miss / 10.00 / miss | 22.2 / 28.8 / 10.5 | 0 | no | miss / miss / miss | 21.3 / 16.6 / 20.4 | 0 | no |
| c05 | 480 | 1.0 | 5.60 / 3.33 / 4.27 | 36.2 / 40.9 / 34.4 | 1 | yes | 5.20 / 3.20 / 4.67 | 35.2 / 39.8 / 33.6 | 0 | yes |
| c06 | 24 | 1.0 | miss / 6.13 / miss | 27.7 / 33.9 / 28.0 | 0 | no | miss / 6.53 / miss | 28.1 / 33.6 / 28.6 | 0 | no |
| c07 | 9 | 1.0 | miss / 10.00 / miss | 22.9 / 29.3 / 20.7 | 0 | no | miss / 10.00 / miss | 23.7 / 27.8 / 22.7 | 0 | no |
| c08 | 200 | 0.5 | 15.87 / 5.07 / 3.20 | 34.8 / 39.2 / 35.1 | 1 | yes | 6.27 / 3.73 / 4.27 | 34.2 / 38.6 / 37.0 | 0 | yes |
| c09 | 60 | 1.0 | 4.80 / 2.93 / 3.20 | 32.0 / 37.2 / 32.1 | 0 | yes | 9.87 / 3.33 / 3.33 | 31.5 / 37.9 / 32.9 | 0 | yes |
| c10 | 9 | 1.0 | miss / 8.53 / miss | 23.7 / 30.1 / 23.2 | 2 | no | miss / 5.87 / miss | 23.7 / 30.0 / 23.7 | 0 | no |
| c11 | 12 | 1.0 | miss / 6.00 / miss | 24.0 / 30.6 / 24.5 | 8 | no | miss / 9.20 / miss | 24.7 / 29.7 / 24.4 | 16 | no |
| c12 | 40 | 0.5 | 10.80 / 3.87 / miss | 31.9 / 35.7 / 27.1 | 0 | no | 10.40 / 5.07 / 9.73 | 30.6 / 35.5 / 29.3 | 0 | no |
| c13 | 120 | 1.0 | 10.80 / 3.60 / 4.40 | 35.6 / 38.4 / 33.7 | 1 | yes | 4.80 / 3.73 / 4.53 | 36.0 / 39.2 / 33.3 | 0 | yes |
| c14 | 9 | 1.0 | miss / miss / miss | 22.8 / 25.2 / 24.1 | 99 | no | miss / 9.60 / miss | 23.4 / 30.0 / 24.9 | 1 | no |
| c15 | 480 | 1.0 | miss / 6.40 / 6.40 | 24.3 / 39.8 / 35.5 | 1 | no | 7.47 / 4.93 / 6.00 | 35.4 / 39.4 / 34.0 | 2 | yes |
| c16 | 24 | 0.5 | 19.73 / 9.20 / miss | 28.5 / 29.7 / 26.6 | 0 | no | miss / 8.53 / miss | 29.1 / 31.0 / 27.1 | 0 | no |
| c17 | 9 | 1.0 | miss / miss / miss | 22.7 / 28.4 / 23.7 | 0 | no | miss / miss / miss | 22.0 / 28.7 / 23.0 | 5 | no |
| c18 | 200 | 1.0 | 4.40 / 2.80 / 3.87 | 35.3 / 39.1 / 33.7 | 0 | yes | 3.87 / 3.47 / 3.73 | 34.1 / 38.4 / 34.3 | 0 | yes |
| c19 | 60 | 1.0 | 4.53 / 3.60 / 3.47 | 33.9 / 39.9 / 33.8 | 0 | yes | 4.27 / 3.47 / 3.73 | 35.5 / 40.4 / 33.1 | 2 | yes |

26 taps:

| Case | D_b | Load | Settling, seed 2000 | Floors | Clipped | Pass | Settling, seed 3000 | Floors | Clipped | Pass |
|---|---|---|---|---|---|---|---|---|---|---|
| c00 | 9 | 0.5 | miss / miss / miss | 10.9 / 13.0 / 12.4 | 4 | no | miss / miss / miss | 23.3 / 17.5 / 11.2 | 1 | no |
| c01 | 12 | 1.0 | miss / 9.87 / miss | 23.9 / 29.4 / 22.9 | 0 | no | miss / 10.00 / miss | 24.0 / 29.5 / 24.4 | 1 | no |
| c02 | 40 | 1.0 | 11.47 / 3.47 / 2.93 | 30.4 / 36.1 / 32.1 | 0 | yes | 9.33 / 3.47 / 3.47 | 30.6 / 35.8 / 32.1 | 0 | yes |
| c03 | 120 | 1.0 | 4.67 / 3.07 / 3.60 | 36.2 / 41.2 / 37.6 | 0 | yes | 4.53 / 3.20 / 3.60 | 35.8 / 40.5 / 37.4 | 4 | yes |
| c04 | 9 | 0.5 | miss / 10.00 / miss | 22.4 / 27.3 / 11.1 | 1 | no | miss / miss / miss | 21.2 / 13.1 / 10.4 | 0 | no |
| c05 | 480 | 1.0 | 5.73 / 3.33 / 4.27 | 35.8 / 41.1 / 34.0 | 1 | yes | 5.33 / 3.07 / 4.67 | 34.8 / 40.0 / 33.3 | 0 | yes |
| c06 | 24 | 1.0 | miss / 6.40 / miss | 27.6 / 33.7 / 27.3 | 0 | no | miss / 6.53 / miss | 28.0 / 33.3 / 28.4 | 0 | no |
| c07 | 9 | 1.0 | miss / 10.00 / miss | 22.7 / 28.6 / 22.7 | 0 | no | miss / 10.00 / miss | 23.8 / 28.2 / 18.2 | 0 | no |
| c08 | 200 | 0.5 | 15.87 / 4.80 / 3.33 | 34.8 / 38.9 / 35.3 | 1 | yes | 6.53 / 3.73 / 4.40 | 34.0 / 38.7 / 37.0 | 0 | yes |
| c09 | 60 | 1.0 | 4.80 / 2.93 / 3.07 | 32.0 / 37.0 / 31.6 | 0 | yes | 5.60 / 3.33 / 4.67 | 31.6 / 37.8 / 31.5 | 0 | yes |
| c10 | 9 | 1.0 | miss / miss / miss | 23.6 / 29.0 / 23.5 | 2 | no | miss / 8.80 / miss | 23.3 / 30.5 / 23.3 | 0 | no |
| c11 | 12 | 1.0 | miss / 4.67 / miss | 24.0 / 30.8 / 24.5 | 0 | no | miss / 9.47 / miss | 24.1 / 28.9 / 24.7 | 0 | no |
| c12 | 40 | 0.5 | 10.80 / 3.73 / 10.00 | 31.8 / 35.4 / 28.9 | 0 | no | 10.40 / 5.07 / 9.73 | 30.9 / 35.2 / 29.2 | 0 | no |
| c13 | 120 | 1.0 | 11.20 / 3.47 / 4.40 | 35.6 / 38.5 / 34.1 | 1 | yes | 4.80 / 3.73 / 4.53 | 35.9 / 39.0 / 33.1 | 0 | yes |
| c14 | 9 | 1.0 | miss / miss / miss | 23.0 / 24.1 / 23.2 | 40 | no | miss / 9.60 / miss | 23.6 / 29.0 / 24.4 | 1 | no |
| c15 | 480 | 1.0 | miss / 5.73 / 6.00 | 24.3 / 38.9 / 35.5 | 1 | no | 7.47 / 5.07 / 6.00 | 35.3 / 38.4 / 33.5 | 2 | yes |
| c16 | 24 | 0.5 | miss / miss / miss | 28.0 / 19.8 / 26.0 | 0 | no | miss / 6.00 / miss | 28.5 / 32.2 / 26.7 | 0 | no |
| c17 | 9 | 1.0 | miss / miss / miss | 17.9 / 27.6 / 23.4 | 0 | no | miss / miss / miss | 21.3 / 28.0 / 23.0 | 3 | no |
| c18 | 200 | 1.0 | 4.40 / 3.20 / 3.60 | 35.1 / 39.3 / 33.9 | 0 | yes | 4.13 / 3.47 / 3.73 | 33.6 / 38.1 / 34.7 | 0 | yes |
| c19 | 60 | 1.0 | 4.53 / 3.73 / 3.47 | 33.8 / 39.9 / 33.9 | 0 | yes | 4.27 / 3.47 / 3.73 | 35.2 / 40.1 / 33.3 | 2 | yes |

Worst and median over both draws, all 20 cases:

| Taps | Segment | Settling worst | Median | Floor worst | Median | Pass |
|---|---|---|---|---|---|---|
| 24 | start | miss | miss | 9.4 dB | 28.8 dB | 19 of 40 |
| 24 | up | miss | 5.94 ms | 16.6 dB | 34.7 dB | 28 of 40 |
| 24 | down | miss | miss | 9.9 dB | 28.3 dB | 18 of 40 |
| 26 | start | miss | miss | 10.9 dB | 28.2 dB | 19 of 40 |
| 26 | up | miss | 5.40 ms | 13.0 dB | 34.5 dB | 25 of 40 |
| 26 | down | miss | miss | 10.4 dB | 28.6 dB | 18 of 40 |

Over the ten cases with D_b of 40 or more:

| Taps | Segment | Settling worst | Median | Floor worst | Median | Pass |
|---|---|---|---|---|---|---|
| 24 | start | miss | 5.93 ms | 24.3 dB | 34.5 dB | 19 of 20 |
| 24 | up | 6.40 ms | 3.54 ms | 35.5 dB | 39.2 dB | 20 of 20 |
| 24 | down | miss | 3.80 ms | 27.1 dB | 33.7 dB | 18 of 20 |
| 26 | start | miss | 5.67 ms | 24.3 dB | 34.4 dB | 19 of 20 |
| 26 | up | 5.73 ms | 3.47 ms | 35.2 dB | 38.8 dB | 20 of 20 |
| 26 | down | 10.00 ms | 4.00 ms | 28.9 dB | 33.7 dB | 18 of 20 |

The restart of the ten long-delay cases (24 taps, seed 2000) passes on every
case: worst 8.67 ms (c02), median 5.87 ms, lowest floor 30.8 dB (c02).

## Before and after

Release 1.0's rules against the floor and the trim rule, both at D_b = 9, the
same two draws, serial sweep. The restart of release 1.0 is that of the release
run (`runs/model/targets-second-campaign.md`); its cases have D_b of 40 or more.

| Figure | Release 1.0 rules | Floor and trim rule |
|---|---|---|
| Cases meeting all three targets, D_b of 40 or more, 24 / 26 taps | 17 / 17 of 20 | 17 / 17 of 20 |
| All cases meeting the targets, of 80 | 34 | 34 |
| Median start settling, D_b of 40 or more, 24 / 26 taps | 4.20 / 4.20 ms | 5.93 / 5.67 ms |
| Worst floor of c12, step down, 24 / 26 taps | 4.2 / 25.2 dB | 27.1 / 28.9 dB |
| Worst floor of a D_b = 9 case, 24 / 26 taps | -0.9 / -2.4 dB (c04) | 9.4 / 10.4 dB (c00, c04) |
| Median floor of the D_b = 9 segments, 24 / 26 taps | 22.4 / 22.7 dB | 23.5 / 23.3 dB |
| Restart, worst / median settling, lowest floor | 9.20 / 3.94 ms, 31.0 dB | 8.67 / 5.87 ms, 30.8 dB |
| Runs with a clipped transmit sample, of 80 | 27 | 30 |
| Clipped samples in all runs, start / up / down segments | 0 / 50 / 15 | 23 / 166 / 21 |
| Most clipped samples in one run | 15 (c14, seed 3000, 24 taps) | 99 (c14, seed 2000, 24 taps) |

The fourteen cases whose bulk delay did not change repeat release 1.0's
figures under release 1.0's rules (the long-delay summary is that of the
serial runs of the second campaign to the last digit), so that column is the
release with the field image's bulk delay.

- The half-loaded D_b = 9 cases no longer collapse. Their worst segment rises
  from -0.9 and -2.4 dB to 9.4 and 10.4 dB. Still, c00 and c04 end 10 of
  their 24 segments at 9.4 to 13.1 dB, well under the bias bound of about
  23 dB (before, 12 segments at -2.4 to 8.3 dB). The worst run is c00 at 26
  taps on seed 2000, at 10.9 / 13.0 / 12.4 dB.
- c12 no longer cascades after the step down on seed 2000 (4.2 to 27.1 dB), and
  it still misses on both draws, as the bias of its half load predicts.
- c15 misses its start on seed 2000 with both rules (24.3 dB now, 19.3 dB
  before), after the guard's correlation trip of the second campaign.
- The starts of the long-delay cases are 1.5 ms slower at the median, and c02
  starts in 10.67 and 8.80 ms against 6.27 and 4.40 ms. Every long-delay start
  other than that of c15 on seed 2000 still settles within 20 ms. The restarts
  are slower at the median too (5.87 against 3.94 ms).

## Clipped transmit samples

No draw is free of clipping, with either rule. Clipped samples per run,
release 1.0's rules first, for every case that clipped in either:

| Case | D_b | seed 2000, 24 taps | seed 3000, 24 taps | seed 2000, 26 taps | seed 3000, 26 taps |
|---|---|---|---|---|---|
| c00 | 9 | 1, 1 | 0, 0 | 0, 4 | 0, 1 |
| c01 | 12 | 0, 0 | 1, 1 | 0, 0 | 1, 1 |
| c03 | 120 | 0, 0 | 4, 4 | 0, 0 | 4, 4 |
| c04 | 9 | 1, 0 | 0, 0 | 0, 1 | 0, 0 |
| c05 | 480 | 1, 1 | 0, 0 | 1, 1 | 0, 0 |
| c07 | 9 | 0, 0 | 1, 0 | 0, 0 | 1, 0 |
| c08 | 200 | 1, 1 | 0, 0 | 1, 1 | 0, 0 |
| c10 | 9 | 3, 2 | 0, 0 | 3, 2 | 0, 0 |
| c11 | 12 | 0, 8 | 0, 16 | 0, 0 | 0, 0 |
| c13 | 120 | 1, 1 | 0, 0 | 1, 1 | 0, 0 |
| c14 | 9 | 6, 99 | 15, 1 | 0, 40 | 1, 1 |
| c15 | 480 | 1, 1 | 2, 2 | 1, 1 | 2, 2 |
| c17 | 9 | 0, 0 | 4, 5 | 0, 0 | 3, 3 |
| c19 | 60 | 0, 0 | 2, 2 | 0, 0 | 2, 2 |

Three kinds of clipping show in the saved logs of c05, c11 and c14 (seed 2000,
24 taps, `--save`):

- c01, c03, c05, c08, c13, c15 and c19 clip one to four samples with both rules
  and the same count, all in the segments after the steps. In c05, the only
  one of them with a saved log, the one sample is sample 460,800, the first
  sample after the feedback path halves at 30 ms (gain 25,600, k_mu 9, ERLE
  41.7 dB in the window before). The canceller then subtracts twice the new
  leakage, the loop gain of the error is 10 dB for that sample, and an OFDM
  peak reaches full scale before any adaptation or guard action can follow.
  The schedule cannot change such a sample. These counts are also release 1.0's at
  D_b = 8, since those cases did not change.
- c11 (D_b 12) clips only with the new rules, 8 samples on seed 2000 and 16 in
  the start segment on seed 3000. On seed 2000 the 3 samples at 3.79 ms and the
  5 at 33.39 ms both come as the guard's ramp reaches the target's half octave
  (windows of 2,048 samples):

        3.47 ms erle  19.4 gain 11719..12742 k 5..6 clip 0
        3.60 ms erle  18.8 gain 12743..13766 k 6..6 clip 0
        3.73 ms erle  11.5 gain 13766..14396 k 5..6 clip 3
        3.87 ms erle  25.7 gain 14396..14396 k 5..5 clip 0

- c14 (D_b 9) clips 99 samples at 27.26 ms on seed 2000 (6 before) at the end of
  the ramp after the step up, with k_mu at 7 through the last 1.5 dB of the ramp,
  the ERLE falling from 27.5 to 23.0 dB and then to 13.1 dB in the window of
  the clipping. The guard cut the gain only 0.4 ms later (to 15,232).

c11 and c14 show a weakness of the trim rule. The crossings into the two half
octaves below the target's are trims, so over the last 6.0 to 9.5 dB of the
ramp the level is not reset. The counter is meant to hold while the gain
rises, but at the ramp step of 128 the gain word rises only on every second
sample, so the counter runs on the others, and one or two halvings of the step
come while the loop gain still rises. At D_b of 9 to 12 the ERLE has only the
13 dB between the bias bound and the loop gain, and its dip as the gain
reaches the target clips before the guard cuts. Release 1.0 reset the level at
each of those boundaries.

We probed one fix on the model only, in a copy of the model files of dc8c741
unpacked into the build folder: the counter holds while the gain is above that
of two samples before (one more 16-bit register in the unit). Six cases at 24
taps on both draws, same options as the campaign with `--only c11 c14 c02 c09
c00 c04`:

| Case | Seed | Campaign: settling | Floors | Clipped | Probe: settling | Floors | Clipped |
|---|---|---|---|---|---|---|---|
| c11 | 2000 | miss / 6.00 / miss | 24.0 / 30.6 / 24.5 | 8 | miss / 4.67 / miss | 24.1 / 30.7 / 24.6 | 0 |
| c11 | 3000 | miss / 9.20 / miss | 24.7 / 29.7 / 24.4 | 16 | miss / 9.20 / miss | 24.2 / 29.2 / 24.7 | 0 |
| c14 | 2000 | miss / miss / miss | 22.8 / 25.2 / 24.1 | 99 | miss / 7.73 / miss | 23.2 / 30.1 / 24.0 | 0 |
| c14 | 3000 | miss / 9.60 / miss | 23.4 / 30.0 / 24.9 | 1 | miss / 9.60 / miss | 23.7 / 29.7 / 24.2 | 1 |
| c02 | 2000 | 10.67 / 3.60 / 3.73 | 30.6 / 36.4 / 32.6 | 0 | 6.27 / 3.20 / 3.07 | 31.2 / 37.0 / 32.4 | 0 |
| c02 | 3000 | 8.80 / 3.33 / 3.47 | 30.7 / 36.0 / 33.4 | 0 | 8.40 / 3.07 / 3.47 | 31.3 / 36.7 / 32.7 | 0 |
| c09 | 2000 | 4.80 / 2.93 / 3.20 | 32.0 / 37.2 / 32.1 | 0 | 4.80 / 2.93 / 3.07 | 32.1 / 37.8 / 32.1 | 0 |
| c09 | 3000 | 9.87 / 3.33 / 3.33 | 31.5 / 37.9 / 32.9 | 0 | 5.07 / 3.33 / 3.60 | 31.7 / 38.4 / 32.7 | 0 |
| c00 | 2000 | miss / miss / miss | 9.4 / 27.7 / 21.5 | 1 | miss / miss / miss | 22.2 / 15.4 / 7.6 | 1 |
| c00 | 3000 | miss / miss / miss | 24.8 / 17.0 / 9.9 | 0 | miss / miss / miss | 21.7 / 17.2 / 8.3 | 0 |
| c04 | 2000 | miss / 10.00 / miss | 22.2 / 28.8 / 10.5 | 0 | miss / miss / miss | 12.4 / 14.9 / 12.1 | 0 |
| c04 | 3000 | miss / miss / miss | 21.3 / 16.6 / 20.4 | 0 | miss / miss / miss | 8.5 / 19.6 / 11.0 | 0 |

The probe removes the clipping of c11 on both draws and of c14 on seed 2000,
and it brings the starts of c02 and c09 closer to release 1.0, but the
half-loaded D_b = 9 cases fall to 7.6 to 8.5 dB in some segments. It was not
put into the unit, the model or the unit bench, and the whole campaign was not
run with it.

## Not run or not met

- The rule that no case may clip a transmit sample is not met on either draw.
  30 of 80 runs clip, 210 samples in all, against 27 runs and 65 samples with
  release 1.0's rules at the same bulk delay. The schedule alone cannot remove
  the single samples that clip at the instant of a step.
- The half-loaded D_b = 9 cases keep 10 of 24 segments at 9.4 to 13.1 dB, under
  their bias bound, so they still lose part of their ERLE after a cut.
- Every case with a bulk delay of 24 or less misses the 30 dB target, as in
  release 1.0, and c12 and c15 (seed 2000) miss as before.
- The floor was chosen on single probe runs of four cases, and the derivation
  asks for 5 where 4 was taken.
- The restart was run on seed 2000 and 24 taps only, as in the release.
- The step-size schedule was not placed and routed in the whole design. On the
  routed release its settings path keeps 0.19 ns on clk_cxl (seed 5), and the
  floor adds a compare with a constant to the second register of the
  candidates. The unit alone misses 164 MHz on seed 1 before and after the
  change (147.82 and 145.75 MHz, the rise test), and only seed 1 was run.
- The clipping at the end of the ramp (c11, c14) was found in this campaign and
  not fixed. The probe of a counter that holds against the gain two samples
  before ran on six cases at 24 taps only.
