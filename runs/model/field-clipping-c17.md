# Clipping of c17 in the field campaign

In the `model-field` results of the 44b922e sign-off run, 15 of 40 runs clip
149 transmit samples, and 129 of them come from c17 (fractional profile,
isolation 20 dB, D_b = 9, tilt +3 dB, full load). The same campaign on
7086510, whose model files equal those of 649414f, clipped one sample in c17.
The clipping does not come from the FREEZE test. The longer FREEZE only moves
the start of adaptation by 61 samples, and with it the trajectory of a loop
that at D_b = 9 runs close to 0 dB near its target gain. The clipped samples
are bursts in RUN that the fast trip does not catch, and the guard of 649414f
clips such bursts as well on other draws.

## Runs

We ran c17 alone at 26 taps with the settings of `make model-field`, on
ff66dab (HEAD at the time, and no model file changed up to 73d9583) and on a
worktree of 649414f, one process per draw:

    python3 -m model.campaign --jobs 1 --schedule 0x5cba --sweep serial --taps 26 --signal-seed 2000 --only c17 --save --out build/c17/head/s2000
    python3 -m model.campaign --jobs 1 --schedule 0x5cba --sweep serial --taps 26 --signal-seed 3000 --only c17 --save --out build/c17/head/s3000

and the same two commands in the 649414f worktree (out `build/c17/old/s2000`
and `s3000`). The results name guard and model ff66dab and 649414f. Each run
took about 80 to 100 s. The model of ff66dab differs from that of 44b922e only
by `model.signals.qpsk_ofdm`, which the campaign does not call, and c17 gives
the sign-off run's figures exactly.

For the guard's state we ran the same case through `model.loop.run_loop` with
a subclass of the guard that logs, per sample, the sequence state, the FREEZE
count, the meters pts and ptl, the rise, the looks, the three parts of the
correlation test and every cut. That script lives in the build folder, not in
the repository. Its tx, gain and mute logs equal the campaign's `--save` logs
sample for sample in all four runs. The logs of these runs were
not kept.

## Results

Clipped transmit samples per segment (start / step up / step down):

| Guard | Draw | Clipped | Total | FREEZE length | First adapted sample |
|---|---|---|---|---|---|
| 649414f | 2000 | 0 / 0 / 0 | 0 | 41 | 84 |
| 649414f | 3000 | 0 / 1 / 0 | 1 | 41 | 84 |
| ff66dab | 2000 | 59 / 0 / 0 | 59 | 102 | 145 |
| ff66dab | 3000 | 68 / 1 / 1 | 70 | 102 | 145 |

In every run the first unmuted sample is u = 43. No run restarts or mutes
after its start, so all clipped samples fall in RUN. A cut decided at step n
acts on sample n + 2.

| Run | Clipped samples | Count | Gain (Q8.8) | Cut after it |
|---|---|---|---|---|
| ff66dab, 2000 | 90,277 to 90,453 (u + 90,234 on) | 59 | 6,967 to 6,976 (cap 6,976) | isolation cut at 94,127, excess 9.2 dB, gain to 2,400 |
| ff66dab, 3000 | 140,804 to 141,187 (u + 140,761 on) | 68 | 7,977 to 8,095 (target) | isolation cut at 145,641, excess 5.6 dB, gain to 4,240 |
| ff66dab, 3000 | 307,213, 13 after the +6 dB step | 1 | 8,095 | fast trip at 307,214, gain to 1,124 |
| ff66dab, 3000 | 460,802, 2 after the step back | 1 | 8,095 | fast trip at 460,804, gain to 1,200 |
| 649414f, 3000 | 307,213, 13 after the +6 dB step | 1 | 8,095 | fast trip at 307,214, gain to 1,108 |

The last cut before the draw 2000 burst was a fast trip at 27,278 (gain 1,583
to 233), which both guards make. Before the draw 3000 burst it was a fast
trip at 72,110 (gain 1,005 to 148).

## Cause

The FREEZE test does nothing in c17. GAIN_START lies 20 dB below the target
and so 10 dB below the isolation, and FREEZE sends no leak to detect. The
largest rise at an armed FREEZE decision is 4.0 and 3.3 dB on 649414f
(threshold 8.28 dB) and 4.1 and 4.6 dB on ff66dab (10.54 dB), and no look
arms in FREEZE in any of the four runs. The slow meter is set to the fast one
when RUN starts, and at D_b = 9 the fast meter keeps its 8 samples, so the
guard enters RUN in the same state with both revisions. Only the FREEZE
length differs, 2 (9 + 26) + 32 = 102 samples against 41, so adaptation
starts at sample 145 instead of 84. tx first differs at sample 193 on draw
2000 and 115 on draw 3000, and from there the runs are two trajectories of
the same loop.

Two one-line changes to scratch copies of `model/guard.py` confirm it:

- 649414f with the FREEZE count in `_advance` set to
  `2 * (self.bulk_now + self.taps) + HOLD_EXTRA - 1` gives tx, gain and
  sequence equal to ff66dab on both draws, sample for sample (59 and 70
  clipped);
- ff66dab with `_freeze_length` returning `self.bulk_now + HOLD_EXTRA` gives
  tx, gain and sequence equal to 649414f on both draws (0 and 1 clipped).

So the held slow meter, the 32-sample meter, the threshold by bulk delay and
the arming from u + D_b leave c17 unchanged, and the longer FREEZE acts only
through the start time of adaptation.

The bursts themselves form in RUN. On draw 2000 the ramp lifts the gain
toward its cap while the cancellation falls. Per 128 samples:

| From sample | Gain | tx (dBFS) | Wanted times gain (dBFS) | ERLE (dB) | Clipped |
|---|---|---|---|---|---|
| 89,600 | 6,628 | -17.5 | -17.7 | 16.7 | 0 |
| 89,856 | 6,756 | -16.1 | -16.9 | 13.5 | 0 |
| 89,984 | 6,820 | -13.6 | -16.0 | 10.9 | 0 |
| 90,112 | 6,884 | -9.0 | -16.0 | 8.3 | 0 |
| 90,240 | 6,948 | -1.3 | -16.3 | 6.6 | 36 |
| 90,368 | 6,976 | -1.7 | -17.0 | 7.9 | 23 |
| 90,496 | 6,976 | -6.0 | -15.9 | 10.7 | 0 |
| 90,752 | 6,976 | -15.9 | -17.1 | 14.7 | 0 |

A gain of 6,976 is 28.7 dB against an isolation of 20 dB, so an ERLE below
8.7 dB is a loop gain above 0 dB. The isolation cap of 6,976 came from a
block that read the loop at -8.0 dB at a lower gain. The cap puts the loop
at minus the 6 dB margin, so an ERLE 6 dB below the block's average brings
the loop to 0 dB.

The fast trip armed three times during the growth and never fired:

| Armed at | Rise (dB) | Best correlation (dB) | Steady looks | Slow meter before / after the snap |
|---|---|---|---|---|
| 90,100 | 5.1 to 5.8 | -2.7 | 8 of 8 | 0.79 M / 2.36 M (+4.7 dB) |
| 90,203 | 5.3 to 5.8 | -5.2 | 1 of 8 | 2.47 M / 8.65 M (+5.4 dB) |
| 90,316 | 5.2 to 5.9 | -0.6 | 4 of 8 | 9.30 M / 28.4 M (+4.9 dB) |

(Slow meter as ptl >> 7, on the scale of the fast meter.) A look fires when
the correlation of tx with the estimate y is within RHO (0.94 dB) and the
estimate's power over four samples is at most four times its mean. The growth
lies along the misadjustment of the taps, not along y, so the first rounds
fail on the correlation. Once y grows with the loop, the looks whose
correlation passes fail the steady test. Each round ends with the snap of the
slow meter to the fast one, which raises the reference by about 5 dB, so a
growth that takes a few hundred samples starts again from a rise of zero
every eight looks. The campaign's settings leave the saturation trip and the
transmit limit off (SAT_COUNT 0, TX_LIMIT 0), and the isolation estimate cuts
3,850 samples after the first clipped sample.

Draw 3000 shows the same. Rounds armed at 140,454 and 140,739 have a best
correlation of -2.1 and -2.7 dB, their snaps raise the slow meter from 0.94 M
to 2.68 M and from 2.98 M to 10.8 M (+4.5 and +5.6 dB), and 68 samples clip
before the isolation cut at 145,641. On 649414f, draw 2000 has a dip of the
same kind at 85,100 to 85,600 (ERLE 16.2 to 7.6 dB per 128 samples, gain
5,616). There the fifth look was coherent and the fast trip cut to 832 at
85,510, so the gain was still 832 when the stretch around 90,000 came.

## How the start time moves the clipping

The guard of ff66dab with only `_freeze_length` changed, on the same two
draws:

| FREEZE length | 41 (as 649414f) | 42 | 60 | 80 | 101 | 102 (ff66dab) |
|---|---|---|---|---|---|---|
| Draw 2000, clipped | 0 | 54 | 0 | 3 | 190 | 59 |
| Draw 3000, clipped | 1 | 2 | 3 | 2 | 3 | 70 |

One sample more than 649414f's FREEZE already clips 54 samples at 90,256 on
draw 2000. A length of 101 clips 63 samples at 90,481 and 127 at 356,893.
Every burst of 47 samples or more in these runs and in the draws below has the
same signature: gain between 6,600 and 8,100, two or three rounds of eight
looks without a coherent one, a snap of 4.5 to 7.9 dB after each, and an
isolation cut 2,000 to 5,400 samples later.

On eleven further draws of the wanted signal (c17, same command through the
logging script, signal seeds 4000 to 14000), total clipped samples:

| Draw | 2000 | 3000 | 4000 | 5000 | 6000 | 7000 | 8000 | 9000 | 10000 | 11000 | 12000 | 13000 | 14000 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 649414f | 0 | 1 | 47 | 0 | 0 | 1 | 0 | 1 | 0 | 1 | 1 | 0 | 0 |
| ff66dab | 59 | 70 | 2 | 0 | 51 | 1 | 0 | 0 | 0 | 1 | 1 | 0 | 0 |

The guard of 649414f clips 47 samples at 372,050 on draw 4000, after two
rounds without a coherent look (armed at 371,941 and 372,087, slow meter +6.7
and +6.5 dB at their snaps) and before an isolation cut at 374,083. ff66dab
clips 51 samples at 61,474 on draw 6000 in the same way. Over the 13 draws the
longer FREEZE has three bursts of 47 samples or more against one. That is not
a separation (two-sided Fisher test p = 0.59), and we have no mechanism by
which a later start of adaptation would make bursts more likely.

A third one-line change tests the snap. ff66dab with the round's snap left
out in RUN (`if not self.looks:` before `self._snap()` in `_decide` becomes
`if not self.looks and not m["running"]:`), on four draws:

| Draw | Clipped, ff66dab | Clipped, no snap in RUN | Fast trips, ff66dab / no snap | Floors (dB), ff66dab | Floors (dB), no snap |
|---|---|---|---|---|---|
| 2000 | 59 | 0 | 6 / 17 | 22.6 / 19.9 / 23.0 | 11.9 / 5.3 / 6.1 |
| 3000 | 70 | 34 | 4 / 13 | 22.4 / 28.0 / 23.1 | 9.8 / 6.1 / 12.8 |
| 4000 | 2 | 0 | 2 / 20 | 21.5 / 28.2 / 22.2 | 6.8 / 3.6 / 3.0 |
| 6000 | 51 | 0 | 5 / 19 | 22.4 / 14.0 / 21.4 | 4.6 / 3.6 / 2.3 |

Without the snap three of the four bursts are cut before they clip, which
fits the ratchet above. The trip then also fires on the envelope of the
wanted signal, the gain falls as low as 9 and the floors drop to 2 to 13 dB,
and draw 3000 still clips 34 samples in its step down segment. The snap is
therefore part of the mechanism but leaving it out is no fix.

## The other 14 runs

From the stored results of the two sign-off runs (`make model-field` inside
`make field-full`, 7086510 and 44b922e), clipped samples per run over all
three segments. Outside c17 every clipped sample lies in a step segment.

| Case | D_b | Draw | 7086510 | 44b922e |
|---|---|---|---|---|
| c00 | 9 | 2000 | 2 | 2 |
| c01 | 12 | 3000 | 1 | 1 |
| c03 | 120 | 3000 | 4 | 4 |
| c04 | 9 | 2000 | 0 | 1 |
| c05 | 480 | 2000 | 1 | 1 |
| c08 | 200 | 2000 | 1 | 1 |
| c10 | 9 | 2000 | 2 | 2 |
| c11 | 12 | 3000 | 0 | 1 |
| c13 | 120 | 2000 | 1 | 1 |
| c14 | 9 | 3000 | 3 | 1 |
| c15 | 480 | 2000 | 1 | 1 |
| c15 | 480 | 3000 | 2 | 2 |
| c19 | 60 | 3000 | 2 | 2 |
| c17 | 9 | 2000 | 0 | 59 |
| c17 | 9 | 3000 | 1 | 70 |
| All | | | 21 in 12 runs | 149 in 15 runs |

Without c17 both runs clip 20 samples. The three runs that
changed on 44b922e (c04 on draw 2000, c11 and c14 on draw 3000) we reran on
ff66dab through the logging script. Each clips one sample, 9, 2 and 5 samples
after the +6 dB step, and the fast trip decides its cut within two samples
of it.

## What a fix has to change

The FREEZE test is not where the clipping comes from. A fix has to stop a slow
growth in RUN near the target gain at short bulk delays, which today neither
the correlation looks nor the isolation estimate catch in time. That means the
fast trip's handling of a rise that is not along y (the snap that follows each
round of eight looks lets the reference climb with the growth), a level trip
enabled in the campaign's settings (SAT_COUNT is 0 there), or a lower cap on
the gain where the ERLE floor at D_b = 9 leaves only a few dB of loop margin.

## Not run

- The full field campaign on either revision. The figures of the other 14
  runs are those of the stored sign-off results, and only c04, c11 and c14
  were rerun to place their clipped samples.
- The restart campaign, 24 taps and the look-ahead sweep.
- The RTL. Every figure here is from the model.
- Any change to the guard beyond the one-line experiments above, none of which
  is a fix.
