# Small step sizes diverged on OFDM until delta loaded the diagonal

Model at a501869 to 5fedef5, guard model 5037401. The open-loop and closed-loop
tables come from exploratory scripts around `model.loop.run_loop` that are not
kept, and the floating-point table is reproduced by the test named below.

## What failed

The first closed-loop runs with k_mu = 3..7 and delta = 2**16 never reached
30 dB, and with the guard in the loop the ERLE went negative while the gain was
still at its start value (loop gain -10 dB). An open-loop run of the fixed-point
path (reference independent of the wanted signal, 25 dB isolation, exponential
profile, D_b = 8) isolated the cause:

| Reference | k_mu | delta | ERLE after 60,000 samples |
|---|---|---|---|
| white | 5 | 2**16 | 27 dB |
| OFDM | 2 | 2**16 | 43 dB |
| OFDM | 5 | 2**16 | -44 dB (diverged) |

The same happens in floating point with an exact p, so it is neither the
Gauss-Seidel sweep nor a word width. The canceller arithmetic uses
eps(n) = e(n) p(n), which is the affine projection error vector [e(n), 0, 0, 0].
That is exact for mu = 1 only. For mu < 1 the neglected entries are (1 - mu)
times the earlier errors, and the update direction X* p then has eigenvalues
with a negative real part on a reference whose spectrum has deep nulls (600 of
1,024 subcarriers). A small step lets that mode grow.

## Fix

Loading the diagonal through delta pulls p towards e_0 / (r_0 + delta), which
is stable at any step. No word width or rule changed. The register value is
stated in the canceller arithmetic document.

`python3 -m pytest -q model/tests/test_projection_step.py` (floating point,
exact p, OFDM, 16,000 samples, cancellation over the last 4,000):

| mu | loading delta / (L P_x) | Cancellation |
|---|---|---|
| 1/32 | 0 | -30.8 dB (diverged) |
| 1/32 | 0.1 | 18.9 dB |
| 1/32 | 0.3 | 19.6 dB |
| 1 | 0 | converged (no noise in this test) |

Closed loop with the guard, case c02 of the campaign pattern (two_ray, 25 dB,
D_b = 40), 300,000 samples, exploratory runs:

| k_mu | delta | Last 20 windows | Settling |
|---|---|---|---|
| 7 | 2**26 | 29.7 dB | not settled |
| 7 | 2**28 | 31.2 dB | 10.7 ms |

The loading also trades floor against speed. Cases c02 (two_ray, 25 dB,
D_b = 40) and c03 (dense, 25 dB, D_b = 120) of the campaign, full 20 ms start
plus both 6 dB steps, settling times in ms (pilot and `build/model/tune*`, each
`python3 -m model.campaign --taps 24 --jobs 2 --delta D --mu-shift K --only ...`):

| delta | k_mu | c02 start / up / down | c03 start / up / down |
|---|---|---|---|
| 2**28 | 7 | 19.60 / 5.60 / 8.80 | 8.13 / 6.00 / 6.27 |
| 2**28 | 6 | 20.00 / 3.60 / miss | |
| 2**29 | 6 | 19.60 / 5.33 / 8.27 | |
| 2**29 | 7 | 13.60 / 8.27 / 9.07 | |
| 2**30 | 5 | 20.00 / 4.93 / 10.00 | 7.60 / 5.33 / 4.27 |
| 2**30 | 6 | 14.80 / 7.20 / 7.60 | |
| 2**30 | 7 | 15.73 / miss / 7.73 | 13.20 / miss / 7.73 |
| 2**31 | 5 | 19.60 / 7.33 / 9.60 | 7.73 / 8.00 / 7.87 |
| 2**31 | 6 | 15.73 / miss / miss | 12.80 / miss / 7.33 |

Too much loading or too small a step misses the step-up segment, too little
leaves the floor near 29 dB. We chose delta = 2**30 (about 1.3 r_0 at -15 dBFS)
with k_mu = 6 for the campaign.

Tap words of 32 bits (Q0.31) instead of 24 gave the same figures to 0.1 dB in
both rows, so the tap width is not a limit.

## Open

The margins are thin: the best setting settles c02 in 14.8 ms with a floor
of 30.3 dB, and single windows of 2,048 samples scatter by about 1 dB.


The loading is absolute, so the right delta depends on the transmit level. At
a level 20 dB lower the update is ten times slower, and at a level 10 dB higher
the loading falls to 3% of r_0, which still held in the floating-point test but
was not run in the closed loop. A loading proportional to r_0 would remove the
dependence and is listed as a known issue.
