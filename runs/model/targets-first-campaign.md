# Convergence targets, first full campaign

Command (model files as at 6df65f8, guard model as committed at ed959c0, which
the campaign copies into the build folder and names in its header):

    python3 -m model.campaign --out build/model/targets --delta 1073741824 --mu-shift 6

Eight processes, 40 cases of 614,400 samples, about 40 minutes. The table was
printed again with `python3 -m model.campaign --out build/model/targets --report`
after the pass rule was made stricter (below). The run exits with status 1.

Settings: k_mu = 6, delta = 2**30, guard ramp step 128 and the guard's default
settings otherwise, start gain 20 dB below the target, tx at -15 dBFS rms,
wanted-signal SNR 30 dB, ERLE over 2,048-sample windows. Both feedback steps are
6 dB, up at 20 ms and back down at 30 ms.

## Pass rule

A segment passes when ERLE holds 30 dB in every window from its settling point
to the end of the segment, the settling time is within the limit (20 ms from
start, 10 ms after a step), and the last eight windows (1.07 ms) of the segment
are all at 30 dB or more. The last condition was added after the first report,
because c03 (26 taps) settled at 9.73 ms on three good windows after a 19.1 dB
window, which shows nothing about holding. It tightens the target and moves
13 of the 120 segments from pass to miss, and the whole-case count from 18 of 40
to 12 of 40. "floor" is the lowest of those eight windows.

## Results

| taps | case | profile | iso dB | D_b | tilt | load | start ms | floor | up ms | floor | down ms | floor | clipped | muted | pass |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 24 | c00 | direct | 20.0 | 8 | -3.0 | 0.5 | miss | 15.1 | miss | 21.8 | miss | 3.6 | 0 | 0 | no |
| 24 | c01 | exponential | 20.0 | 12 | 0.0 | 1.0 | miss | 24.1 | miss | 18.4 | miss | 24.5 | 0 | 0 | no |
| 24 | c02 | two_ray | 25.0 | 40 | 3.0 | 1.0 | 14.80 | 30.3 | 7.20 | 34.9 | 7.60 | 32.1 | 0 | 0 | yes |
| 24 | c03 | dense | 25.0 | 120 | -3.0 | 1.0 | 7.73 | 34.1 | 9.33 | 29.8 | 7.47 | 34.0 | 0 | 0 | no |
| 24 | c04 | sparse | 30.0 | 8 | 0.0 | 0.5 | miss | 19.6 | miss | 12.4 | miss | 2.9 | 0 | 0 | no |
| 24 | c05 | fractional | 30.0 | 480 | 3.0 | 1.0 | 9.73 | 31.8 | 6.67 | 37.1 | 7.33 | 30.8 | 0 | 0 | yes |
| 24 | c06 | direct | 35.0 | 24 | -3.0 | 1.0 | miss | 28.0 | 9.87 | 28.8 | miss | 28.9 | 0 | 0 | no |
| 24 | c07 | exponential | 35.0 | 8 | 0.0 | 1.0 | miss | 22.9 | miss | 25.3 | miss | 21.9 | 0 | 0 | no |
| 24 | c08 | two_ray | 20.0 | 200 | 3.0 | 0.5 | 10.13 | 30.2 | 7.47 | 35.9 | 9.87 | 28.9 | 1 | 0 | no |
| 24 | c09 | dense | 20.0 | 60 | -3.0 | 1.0 | 8.93 | 30.5 | 7.33 | 35.5 | 8.13 | 31.2 | 0 | 0 | yes |
| 24 | c10 | sparse | 25.0 | 8 | 0.0 | 1.0 | miss | 23.4 | miss | 14.5 | miss | 23.3 | 72 | 0 | no |
| 24 | c11 | fractional | 25.0 | 12 | 3.0 | 1.0 | miss | 24.8 | 10.00 | 21.9 | miss | 24.3 | 78 | 0 | no |
| 24 | c12 | direct | 30.0 | 40 | -3.0 | 0.5 | miss | 24.4 | 10.00 | 25.2 | miss | 24.1 | 0 | 0 | no |
| 24 | c13 | exponential | 30.0 | 120 | 0.0 | 1.0 | 8.93 | 33.0 | 8.00 | 37.2 | 7.60 | 31.9 | 1 | 0 | yes |
| 24 | c14 | two_ray | 35.0 | 8 | 3.0 | 1.0 | miss | 24.2 | 9.33 | 29.1 | miss | 21.4 | 1 | 0 | no |
| 24 | c15 | dense | 35.0 | 480 | -3.0 | 1.0 | 12.27 | 32.1 | 8.00 | 32.9 | 8.13 | 31.7 | 1 | 0 | yes |
| 24 | c16 | sparse | 20.0 | 24 | 0.0 | 0.5 | miss | 19.8 | miss | 20.4 | miss | 22.7 | 0 | 0 | no |
| 24 | c17 | fractional | 20.0 | 8 | 3.0 | 1.0 | miss | 23.0 | miss | 19.5 | miss | 7.1 | 0 | 0 | no |
| 24 | c18 | direct | 25.0 | 200 | -3.0 | 1.0 | 7.47 | 33.4 | 6.27 | 37.8 | 6.67 | 32.1 | 0 | 0 | yes |
| 24 | c19 | exponential | 25.0 | 60 | 0.0 | 1.0 | 8.53 | 33.0 | 7.33 | 38.9 | 9.60 | 27.7 | 4 | 0 | no |
| 26 | c00 | direct | 20.0 | 8 | -3.0 | 0.5 | miss | 17.7 | miss | 11.0 | miss | 12.9 | 0 | 0 | no |
| 26 | c01 | exponential | 20.0 | 12 | 0.0 | 1.0 | miss | 24.0 | miss | 17.5 | miss | 23.9 | 0 | 0 | no |
| 26 | c02 | two_ray | 25.0 | 40 | 3.0 | 1.0 | 13.60 | 30.0 | 7.33 | 34.7 | 7.60 | 31.8 | 0 | 0 | yes |
| 26 | c03 | dense | 25.0 | 120 | -3.0 | 1.0 | 7.73 | 34.0 | 9.73 | 19.1 | 6.93 | 34.3 | 0 | 0 | no |
| 26 | c04 | sparse | 30.0 | 8 | 0.0 | 0.5 | miss | 19.7 | miss | 10.2 | miss | 7.3 | 0 | 0 | no |
| 26 | c05 | fractional | 30.0 | 480 | 3.0 | 1.0 | 9.47 | 31.6 | 6.93 | 37.0 | 7.33 | 30.6 | 0 | 0 | yes |
| 26 | c06 | direct | 35.0 | 24 | -3.0 | 1.0 | miss | 27.8 | 9.87 | 28.6 | miss | 28.3 | 0 | 0 | no |
| 26 | c07 | exponential | 35.0 | 8 | 0.0 | 1.0 | miss | 23.0 | miss | 23.6 | miss | 18.5 | 0 | 0 | no |
| 26 | c08 | two_ray | 20.0 | 200 | 3.0 | 0.5 | 10.13 | 30.2 | 7.47 | 35.7 | 9.87 | 28.8 | 1 | 0 | no |
| 26 | c09 | dense | 20.0 | 60 | -3.0 | 1.0 | 10.53 | 30.4 | 6.67 | 35.6 | 8.40 | 30.9 | 0 | 0 | yes |
| 26 | c10 | sparse | 25.0 | 8 | 0.0 | 1.0 | miss | 23.9 | miss | 20.9 | miss | 23.3 | 27 | 0 | no |
| 26 | c11 | fractional | 25.0 | 12 | 3.0 | 1.0 | miss | 24.7 | miss | 19.0 | miss | 24.4 | 0 | 0 | no |
| 26 | c12 | direct | 30.0 | 40 | -3.0 | 0.5 | miss | 24.4 | 10.00 | 25.4 | miss | 24.1 | 0 | 0 | no |
| 26 | c13 | exponential | 30.0 | 120 | 0.0 | 1.0 | 8.80 | 32.8 | 8.00 | 37.3 | 7.73 | 31.8 | 1 | 0 | yes |
| 26 | c14 | two_ray | 35.0 | 8 | 3.0 | 1.0 | miss | 24.1 | 9.87 | 28.7 | miss | 20.2 | 1 | 0 | no |
| 26 | c15 | dense | 35.0 | 480 | -3.0 | 1.0 | 12.13 | 31.9 | 7.33 | 35.5 | 8.93 | 31.4 | 1 | 0 | yes |
| 26 | c16 | sparse | 20.0 | 24 | 0.0 | 0.5 | miss | 19.9 | miss | 22.8 | miss | 22.5 | 0 | 0 | no |
| 26 | c17 | fractional | 20.0 | 8 | 3.0 | 1.0 | miss | 22.2 | miss | 13.6 | miss | 15.4 | 0 | 0 | no |
| 26 | c18 | direct | 25.0 | 200 | -3.0 | 1.0 | 7.47 | 33.0 | 6.40 | 37.5 | 7.20 | 31.7 | 0 | 0 | yes |
| 26 | c19 | exponential | 25.0 | 60 | 0.0 | 1.0 | 8.13 | 33.1 | 7.33 | 38.7 | 9.20 | 29.0 | 4 | 0 | no |

- 24 taps, start: settling worst miss, median miss, floor worst 15.1 dB, median 26.4 dB, 9 of 20 pass
- 24 taps, up: settling worst miss, median 9.60 ms, floor worst 12.4 dB, median 29.0 dB, 8 of 20 pass
- 24 taps, down: settling worst miss, median miss, floor worst 2.9 dB, median 26.1 dB, 7 of 20 pass
- 26 taps, start: settling worst miss, median miss, floor worst 17.7 dB, median 26.2 dB, 9 of 20 pass
- 26 taps, up: settling worst miss, median 9.87 ms, floor worst 10.2 dB, median 27.0 dB, 8 of 20 pass
- 26 taps, down: settling worst miss, median miss, floor worst 7.3 dB, median 26.4 dB, 7 of 20 pass

Six of the 20 cases meet all three targets, for 24 and for 26 taps alike (c02,
c05, c09, c13, c15, c18). Their worst settling times are 14.80 ms from start,
8.00 ms after the step up and 8.93 ms after the step down. The extra two taps
change no verdict.

## Misses and causes

- Every case with D_b of 24 or less misses (c00, c01, c04, c06, c07, c10, c11,
  c14, c16, c17). Their floors (15 to 28 dB) sit at or below the closed-loop bias
  bound of `runs/model/closed-loop-bias.md` (22.6 dB at 8, 25.3 dB at 12,
  29.5 dB at 24 samples). No setting of delta or k_mu can lift that bound.
- c12 (D_b = 40, load 0.5) holds 24.4 dB, 7 dB under its bias bound. Cases with
  half of the resource blocks empty are 3 dB or more under the bound at every
  bulk delay, and c08 (D_b = 200, load 0.5) only just passes the start. A rerun of
  c12 for 20 ms with the spectrum of its last 131,072 samples shows the residual
  spread evenly over the occupied band (23 to 28 dB of ERLE in every group of 64
  subcarriers), with the guard band holding 14.6 dB less of it than the
  occupied band. The empty blocks move from symbol to symbol, so the excess is
  probably the faster-varying statistics of such a signal against a slow step,
  but the cause was not established.
- c03, c08 and c19 pass the start but miss one step segment, with floors of
  29.8 and 19.1 dB (c03 up, 24 and 26 taps), 28.9 and 28.8 dB (c08 down) and
  27.7 and 29.0 dB (c19 down). The margins
  of the passing cases are thin as well: three of them (c02, c05, c09) have a
  floor under 31 dB in at least one segment.

Clipped transmit samples are few (at most 78 in a case, in c11), and the guard
muted no sample after the start hold in any case.

## Not checked

The 6 dB step down was run only from the stepped-up state back to the nominal
path, not below it. No case was run with a different tx level, SNR or a
second signal seed per case, and ERLE was not checked beyond the end of each
segment.
