# Third attempt: a prefiltered update lifts the short-delay floors but misses the targets

This is the third attempt at the ERLE targets at short bulk delays, after the
step size and loading of the first campaign and the loading proportional to r_0.
It misses. The best variant, a fourth-order prefilter with the design's
loading, meets all three targets in 4 of 20 cases for 24 and for 26 taps,
against 6 of 20 in the first campaign. It passes the start in 11 of 20 cases
(9 before) and lifts the start floor of the fully loaded cases with D_b of 24
or less from 22.9 to 28.0 dB to 27.7 to 30.5 dB, so c06 and c10 are the first
short-delay cases to pass the start. But every short-delay case still misses a
step segment, and the step down passes in 4 of 20 cases (7 before).

The campaigns ran on `model/prewhiten.py` as committed at d671223 (edge_k6),
478d51f (edge_ls2, plain_ls2, plain_fixed) and 5258358 (edge4), with the guard
model as committed at d1c2a06, which the campaign copies under the name of the
current commit. The bound and design
tables come from the commit of this record. Commands:

    python3 -m model.prewhiten --bound
    python3 -m model.prewhiten --design
    python3 -m model.prewhiten --design-order4
    python3 -m model.prewhiten --out build/model3/edge_k6 --prefilter edge --jobs 6
    python3 -m model.prewhiten --out build/model3/edge_ls2 --prefilter edge --delta 65536 --load-shift 2 --jobs 6
    python3 -m model.prewhiten --out build/model3/edge4 --prefilter edge4 --jobs 6
    python3 -m model.prewhiten --out build/model3/plain_ls2 --prefilter off --delta 65536 --load-shift 2 --taps 24 --jobs 4
    python3 -m model.prewhiten --out build/model3/plain_fixed --prefilter off --taps 24 --jobs 2 --only c00 c01 c04 c06 c07 c10 c11 c14 c16 c17
    python3 -m model.prewhiten --compare first=build/model/targets ...

Every campaign run uses the 20 cases of `model/campaign.py`, k_mu = 6 and a
guard ramp step of 128. The design's bit-exact path, its tests and its vectors
are unchanged.

## Choice of remedy

The literature on closed-loop acoustic feedback cancellation ("Fifty Years of
Acoustic Feedback Control: State of the Art and Future Challenges") gives three
ways to decorrelate the wanted signal from the reference:

- A frequency shift in the forward path. To decorrelate within the memory of
  the update (about 0.1 ms), the shift would be of the order of 10 kHz, and the
  retransmitted carrier would be off its frequency by that much. A repeater must
  retransmit the carrier on its own frequency, so this is not acceptable.
- A probe signal added to tx. It is in-band noise at the output and has to stay
  far below the wanted signal to keep the EVM of the retransmitted carrier. An
  update that correlates with a probe 30 dB under the wanted signal converges
  orders of magnitude slower than 20 ms.
- Prefiltering e and x before the update, as in the prediction-error method
  ("Adaptive feedback cancellation in hearing aids with linear prediction of the
  desired signal"). The output is untouched and only the adaptation changes.

We tried the third.

## Prefilter

The prediction-error method filters e and x with the prediction-error filter of
a low-order one-step predictor of the wanted signal. On our OFDM signal this
helps little. Orders 2 to 8 lower the bound, and order 16 lifts it to 27 dB at
D_b = 8 but lowers it at D_b of 24 and 40. The predictability at lags of 8
samples and more comes from the sharp edges of the occupied band (600 of 1,024 subcarriers,
30 dB above the noise), which no low-order filter can whiten. Bound of the
converged taps, 24 taps, full load and no tilt, from `--bound`:

| Prefilter | D_b 8 | D_b 12 | D_b 24 | D_b 40 |
|---|---|---|---|---|
| none | 22.8 dB | 25.4 dB | 29.8 dB | 33.4 dB |
| one-step predictor, order 2 | 20.4 dB | 23.0 dB | 28.0 dB | 32.5 dB |
| one-step predictor, order 4 | 19.4 dB | 22.1 dB | 27.0 dB | 30.3 dB |
| one-step predictor, order 8 | 21.9 dB | 23.3 dB | 26.5 dB | 29.8 dB |
| one-step predictor, order 16 | 27.1 dB | 27.4 dB | 28.1 dB | 29.9 dB |
| 1 + 7/16 z^-1 + 27/32 z^-2 | 37.8 dB | 38.6 dB | 36.7 dB | 38.9 dB |

We therefore chose the prefilter by the bias itself. With e and x filtered by
A(z), the taps converge to h plus the predictor of the filtered wanted signal
at lags D_b .. D_b + L - 1, and the bias left in the unfiltered residual is that
predictor applied to x. `bias_bound` computes this from the autocorrelation of
the wanted signal. A search over real second-order filters on a grid of 1/32
(`--design`, the worst of D_b 8, 12 and 24, four signal variants, 24 and 26
taps) gives A(z) = 1 + 7/16 z^-1 + 27/32 z^-2. Its zeros have a radius of 0.92
at 0.288 of the sample rate, just inside the edges of the occupied band at
0.293, so they soften the band edges that the predictor feeds on. The bound is
at least 34.6 dB at every bulk delay from 8 to 480, for every signal variant
(full and half load, tilt of 0 and 3 dB either way) and both tap counts,
against 22.4 to 22.8 dB at D_b = 8 without the prefilter.

The price is a dip in the occupied band, at its edges. The best bound of the
search for each depth of dip shows that a bound of 30 dB needs about 16 dB:

| Dip in the occupied band | Best bound | a_1 | a_2 |
|---|---|---|---|
| 0 dB | 22.5 dB | 0 | 0 |
| 4.9 dB | 24.1 dB | 1/32 | 13/32 |
| 9.9 dB | 25.9 dB | 7/32 | 19/32 |
| 14.3 dB | 28.7 dB | 11/32 | 23/32 |
| 15.6 dB | 29.9 dB | 3/8 | 3/4 |
| 16.9 dB | 31.0 dB | 3/8 | 25/32 |
| 18.7 dB | 33.1 dB | 7/16 | 13/16 |
| 20.4 dB | 34.3 dB | 7/16 | 27/32 |

A fourth-order filter trades better. A Nelder-Mead search for the best bound
under a dip limit of 6 dB, the search of `--design-order4` run on another
signal draw, gave, rounded to 1/64:

    A(z) = 1 - 27/32 z^-1 + 57/64 z^-2 - 25/32 z^-3 + 7/16 z^-4

Its dip is 6.4 dB and its bound at least 29.9 dB at every bulk delay, variant
and tap count (`--bound`), so it gives up some bound for a much faster update.
The committed search finds a different optimum on its own signal draw (29.8 dB
at 6.0 dB of dip) and prints the bound of the rounded filter beside it
(30.4 dB). The search has several optima of about the same merit.

The coefficients of both filters are fixed for the 10 MHz carrier. Another
channel bandwidth moves the band edge and needs its own set.

## Model

`model/prewhiten.py` has a floating-point path with the interface of `Path`.
Its filter output is x(n)^T w(n-1), which the fixed-point path reaches through
its correction term, and its update is w += mu X* p e with p from the exact
regularized 4 x 4 system of the last four regressors. With the prefilter, e and
x are filtered before the correlation and the update, while the filter runs on
the unfiltered x. delta is scaled by the power gain of the prefilter over the
occupied band (2.50 for the second-order filter, 0.39 for the fourth-order one),
so that the loading relative to r_0 is unchanged.
`--load-shift N` adds r_0 >> N to the loading, as the proportional-loading
experiment did.

`model/tests/test_prewhiten.py` checks the path against `FastPath` on a short
loop at D_b = 120 (both give 14.8 dB of ERLE, the test allows 2 dB), and the
floating-point control below checks it against the first campaign at short
delays.

## Result

Each cell gives the median settling time, the worst and the median floor (the
lowest ERLE of the last eight windows of the segment) and the number of cases
that pass. The worst settling time is a miss in every row. The first campaign
is the fixed-point run of `runs/model/targets-first-campaign.md` (guard ed959c0),
the others are the floating-point path here. The design loading is delta =
2**30, the r_0 / 4 loading is r_0 / 4 + 65,536.

| Run | Taps | Start | Step up | Step down | All three |
|---|---|---|---|---|---|
| First campaign, fixed point, delta 2**30 | 24 | miss, 15.1 / 26.4 dB, 9 | 9.60 ms, 12.4 / 29.0 dB, 8 | miss, 2.9 / 26.1 dB, 7 | 6 of 20 |
| First campaign, fixed point, delta 2**30 | 26 | miss, 17.7 / 26.2 dB, 9 | 9.87 ms, 10.2 / 27.0 dB, 8 | miss, 7.3 / 26.4 dB, 7 | 6 of 20 |
| Second-order prefilter, design loading | 24 | miss, 4.7 / 9.8 dB, 0 | miss, 3.9 / 8.8 dB, 0 | miss, 6.7 / 13.2 dB, 0 | 0 of 20 |
| Second-order prefilter, design loading | 26 | miss, 3.0 / 8.8 dB, 0 | miss, 4.1 / 8.8 dB, 0 | miss, 7.0 / 12.9 dB, 0 | 0 of 20 |
| Second-order prefilter, r_0 / 4 loading | 24 | miss, -20.5 / 28.0 dB, 1 | 6.40 ms, -16.4 / 31.6 dB, 13 | miss, -22.1 / 25.8 dB, 0 | 0 of 20 |
| Second-order prefilter, r_0 / 4 loading | 26 | miss, -13.3 / 27.3 dB, 1 | 8.34 ms, -15.1 / 30.7 dB, 12 | miss, -21.5 / 25.3 dB, 0 | 0 of 20 |
| Fourth-order prefilter, design loading | 24 | 18.66 ms, 15.4 / 30.2 dB, 11 | 8.73 ms, 11.0 / 32.4 dB, 11 | miss, 8.2 / 28.0 dB, 4 | 4 of 20 |
| Fourth-order prefilter, design loading | 26 | 18.73 ms, 16.2 / 30.1 dB, 11 | 8.60 ms, 9.6 / 32.2 dB, 12 | 10.00 ms, 6.9 / 27.6 dB, 4 | 4 of 20 |
| No prefilter, r_0 / 4 loading | 24 | miss, -23.5 / 24.8 dB, 2 | 7.40 ms, -22.1 / 30.9 dB, 10 | miss, -24.8 / 23.8 dB, 2 | 2 of 20 |
| No prefilter, design loading (D_b <= 24 only) | 24 | miss, 18.2 / 23.2 dB, 0 | miss, 11.2 / 22.0 dB, 0 | miss, 3.6 / 22.1 dB, 0 | 0 of 10 |

With the design's loading (delta = 2**30, scaled by the passband gain) the
second-order prefilter is far too slow and no segment of any case passes. With a
loading of r_0 / 4 + 65,536 it moves much faster, and the step up passes in 13
of 20 cases (8 in the first campaign), but the start passes only in c19, the
step down in none, and no case meets all three targets. The fourth-order filter
with the design's loading is the best variant. The cases that meet every target
are c09, c13, c15 and c18, and c02 and c05 of the first campaign now miss the
step down (floors 26.7 and 29.9 dB).

Start floors of the short-delay cases, 24 taps:

| Case | D_b | Load | Bias bound | First campaign | Float, design loading | Float, r_0 / 4 | Second order, r_0 / 4 | Fourth order, design loading |
|---|---|---|---|---|---|---|---|---|
| c00 | 8 | 0.5 | 22.6 | 15.1 | 18.2 | -16.6 | -16.0 | 15.4 |
| c01 | 12 | 1.0 | 25.3 | 24.1 | 24.1 | 23.4 | 27.6 | 29.6 |
| c04 | 8 | 0.5 | 22.6 | 19.6 | 19.6 | -23.5 | -20.5 | 20.4 |
| c06 | 24 | 1.0 | 29.5 | 28.0 | 28.0 | 25.6 | 29.1 | 30.5 |
| c07 | 8 | 1.0 | 22.6 | 22.9 | 23.0 | 21.1 | 27.3 | 28.9 |
| c10 | 8 | 1.0 | 22.6 | 23.4 | 23.4 | 22.0 | 28.5 | 30.0 |
| c11 | 12 | 1.0 | 25.3 | 24.8 | 24.7 | 24.0 | 28.2 | 29.7 |
| c14 | 8 | 1.0 | 22.6 | 24.2 | 24.2 | 20.4 | 27.1 | 29.3 |
| c16 | 24 | 0.5 | 28.7 | 19.8 | 19.9 | -8.6 | -17.3 | 20.2 |
| c17 | 8 | 1.0 | 22.6 | 23.0 | 22.5 | 21.3 | 27.0 | 27.7 |

The floating-point path with the design's loading gives the floors of the
first campaign to within 0.5 dB in nine of these ten cases (c00 differs by
3.1 dB, and the guard model differs from the one of the first campaign). With
the second-order prefilter, the fully loaded cases at D_b of 8 and 12 gain 2.9
to 5.1 dB over the first campaign and 4.2 to 6.7 dB over the same path and
loading without the prefilter, 2 to 6 dB above the bias bound. With the
fourth-order prefilter and the design's loading they gain 4.7 to 6.6 dB over the
first campaign, and c06 and c10 reach 30 dB. The half-loaded cases stay at 15 to
20 dB, as in the first campaign.

## What limits it

- The fourth-order filter has no margin left. Its bound at D_b of 8 and 12 is
  29.9 to 31.5 dB, and the start floors sit at or just under it. After a step the
  fully loaded short-delay cases do worse than at the start (16.6 to 29.0 dB after
  the step down), and the step down of the long-delay cases passes in 4 of 10
  against 7 of 10 in the first campaign, because the dip still slows the
  reconvergence. A deeper dip buys bound and costs speed, as the second-order
  filter shows, and on this signal no low-order prefilter we tried gave both.
  The fourth-order search ran at one dip limit (6 dB) only.
- The deep dip of the second-order filter slows the update. The edges of the
  occupied band carry full leakage but reach the update about 20 dB down, so they converge about a hundred times
  slower than the middle of the band. With the design's loading the median
  floor after 20 ms is 9.8 dB. After the step down the ERLE of every fully
  loaded case is still rising by 3.7 to 9.7 dB over the last 6.4 ms of the
  segment (mean of the last 16 windows against the 16 windows 4.3 ms earlier),
  so that segment is limited by speed.
- The lighter loading that buys the speed back costs floor. At the start the
  ERLE of the fully loaded cases levels off at 27.8 to 30.6 dB and rises by at
  most 1.4 dB over the same span. Without the prefilter the same loading already
  takes 2 to 4 dB off the start floor of the long-delay cases against the first
  campaign (c03 34.1 to 31.0 dB, c13 33.0 to 28.9 dB), and the prefilter takes
  up to 1.4 dB more. This is the adaptation noise of the wanted signal at the
  larger effective step.
- Neither k_mu nor a lighter loading moves the balance. In exploratory runs of
  c07 (the same path, start segment only, not kept), k_mu = 3 and 2 with the
  design's loading held 24.3 and 20.6 dB at 20 ms, and k_mu = 5 and 6 with
  r_0 / 4 loading held 26.7 and 28.9 dB. Loadings of r_0 / 8 and r_0 / 16 held
  28.1 and 27.0 dB.
- With the lighter loading the half-loaded cases at short delays diverge (c00,
  c04 and c16, floors down to -22 dB with the prefilter and -25 dB without),
  and the half-loaded c08 and c12 lose 10 dB or more after the step down. The empty
  resource blocks deepen the nulls of the reference, which is the instability
  of a small step on a spectrum with nulls of
  `runs/model/projection-step-divergence.md`.

## What the RTL would need

Not sized in detail, because the remedy misses. The prefilters on x and e are
shifts and adds and need no multiplier. The tap update needs a second regressor
line of the filtered x. The solver needs the autocorrelation of the filtered x
at lags 0 to 3 for p (14 real products per sample as a sliding sum), and the
correction term of the canceller needs the cross-correlation of x with the
filtered x at lags 1 to 5. That is a weighted sum of r_xx at neighbouring lags,
so it needs r_xx up to lag 7 for the second-order filter (8 more real products)
and up to lag 9 for the fourth-order one (16). The 22 or 30 products exceed the
nine spare slots of the planned solver by 13 or 21, which is three or four more
multipliers per path, 160 or 164 of 156 at 24 taps. It does not fit the budget.

## Not run

Prefilters of order above four, other dip limits for the fourth order, an
adapted prefilter, other channel bandwidths, other transmit levels and SNRs, and the fixed-point arithmetic of a prefiltered
update were not run. The floating-point control with the design's loading ran
only the ten cases with D_b of 24 or less, and both controls ran 24 taps only.
