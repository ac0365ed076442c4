# A loading proportional to r_0 settles faster and holds more ERLE

Model at f66fce3, guard model as committed at 8ac844f for the first command and
2783c97 for the second (the same file). Against ed959c0, which the full campaign
used, the guard's magnitude estimates changed to one's complement, so the
comparison below carries that small change as well. Commands:

    python3 -m model.campaign --out build/model/loaded --taps 24 --delta 65536 --mu-shift 6 --load-shift 0 --only c02 c03 c05 c08 c09 c12 c13 c15 c18 c19 c06 c07
    python3 -m model.campaign --out build/model/loaded_k7 --taps 24 --delta 65536 --mu-shift 7 --load-shift 0 --only c02 c03 c05 c08 c09 c12 c13 c15 c18 c19 c06 c07

This is an experiment. `--load-shift 0` makes the fast solver use
Q = 2 r_0 + delta instead of r_0 + delta, which the canceller arithmetic
document does not have, so these figures are not the figures of the design.

## Why

With a fixed delta = 2**30 the loading is about 1.3 r_0 at the target gain but
about 130 r_0 at the start gain, 20 dB lower, and after every guard cut. The
update is then a hundred times slower exactly when the taps are far off. A
loading proportional to r_0 gives the same relative step at every level.

## Result

Settling times in ms (start / step up / step down, pass in brackets) and the
lowest floor of the three segments, 24 taps. The first column is the full
campaign of `runs/model/targets-first-campaign.md`.

| Case | D_b | delta 2**30, k_mu 6 | low | r_0 load, k_mu 6 | low | r_0 load, k_mu 7 | low |
|---|---|---|---|---|---|---|---|
| c02 | 40 | 14.80 / 7.20 / 7.60 (yes) | 30.3 | 19.60 / 3.33 / 8.80 (no) | 29.6 | 6.53 / 3.87 / 6.80 (yes) | 30.9 |
| c03 | 120 | 7.73 / 9.33 / 7.47 (no) | 29.8 | 2.80 / 4.27 / 4.00 (yes) | 33.4 | 3.07 / 4.67 / 4.13 (yes) | 35.2 |
| c05 | 480 | 9.73 / 6.67 / 7.33 (yes) | 30.8 | 8.27 / 3.33 / 7.33 (yes) | 30.1 | 4.53 / 3.87 / 4.80 (yes) | 32.7 |
| c08 | 200 | 10.13 / 7.47 / 9.87 (no) | 28.9 | 19.73 / 2.53 / miss (no) | 14.8 | 10.13 / 3.07 / miss (no) | 17.5 |
| c09 | 60 | 8.93 / 7.33 / 8.13 (yes) | 30.5 | 19.73 / 2.80 / 8.80 (yes) | 30.0 | 4.80 / 3.73 / 7.47 (yes) | 31.0 |
| c12 | 40 | miss / 10.00 / miss (no) | 24.1 | miss / 9.47 / miss (no) | 23.7 | miss / 5.07 / miss (no) | 25.1 |
| c13 | 120 | 8.93 / 8.00 / 7.60 (yes) | 31.9 | 4.00 / 3.33 / 4.67 (yes) | 31.8 | 4.00 / 4.27 / 4.80 (yes) | 33.2 |
| c15 | 480 | 12.27 / 8.00 / 8.13 (yes) | 31.7 | 5.87 / 3.60 / 6.53 (yes) | 31.2 | 6.27 / 4.40 / 6.93 (yes) | 33.2 |
| c18 | 200 | 7.47 / 6.27 / 6.67 (yes) | 32.1 | 6.00 / 2.80 / 3.20 (yes) | 32.0 | 4.93 / 3.47 / 3.87 (yes) | 33.6 |
| c19 | 60 | 8.53 / 7.33 / 9.60 (no) | 27.7 | 3.07 / 3.33 / 4.00 (yes) | 32.1 | 3.20 / 3.87 / 4.00 (yes) | 32.8 |
| c06 | 24 | miss / 9.87 / miss (no) | 28.0 | miss / miss / miss (no) | 21.5 | miss / 6.53 / miss (no) | 28.2 |
| c07 | 8 | miss / miss / miss (no) | 21.9 | miss / miss / miss (no) | 22.2 | miss / miss / miss (no) | 9.8 |

With the proportional loading and k_mu = 7, 8 of the 10 cases with D_b of 40 or
more meet every target (6 with the fixed delta). The worst settling of the
passing cases is 6.53 ms from start, 4.67 ms after the step up and 7.47 ms
after the step down, against 14.80, 8.00 and 8.13 ms, and their lowest floor is
30.9 dB against 30.3 dB. The faster recovery is what leaves room for the halved
step. The short-delay cases stay at the closed-loop bias bound, and c12
(D_b = 40, half loaded) and the step down of c08 (D_b = 200, half loaded) still
miss.

## Not done

The change was not made, because it is an arithmetic rule (one shift and one
adder in the solver's Q) and it was measured after the time set for such
changes. It is listed as a known issue with these figures. Not run: 26 taps,
the other eight cases, other transmit levels and other loading factors than
r_0 >> 0.
