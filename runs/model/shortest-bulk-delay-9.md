# Campaign cases at the shortest bulk delay of 9

The lower clamp of BULK_DELAY moved from 8 to 9 (e433002), so the six
campaign cases that ran at the minimum (c00, c04, c07, c10, c14 and c17) now
run at D_b = 9. We reran only those six, with the release settings of
`make model-release`: schedule word 0x5CBA, serial sweep, 24 and 26 taps, both
signal draws, three processes per draw.

    python3 -m model.campaign --out build/model/bulk9/s2000 --jobs 3 --schedule 0x5cba --sweep serial --signal-seed 2000 --only c00 c04 c07 c10 c14 c17
    python3 -m model.campaign --out build/model/bulk9/s3000 --jobs 3 --schedule 0x5cba --sweep serial --signal-seed 3000 --only c00 c04 c07 c10 c14 c17

The seed 2000 run names model e433002 and the seed 3000 run 461987e. No model
file differs between the two. For the D_b = 8 figures we ran the same two
commands on a clean export of 9bf18b2, which still clamps at 8 and runs these
cases at 8. That export was committed into a scratch repository so that the
campaign could name its model and copy its guard text, and the results name
that commit (c40d344). Its tree is the tree of 9bf18b2. The guard text is the
same in all four runs. Each run of 12 cases took 8 to 11 minutes.

## Results

Floors in dB (lowest of the last eight windows), start / step up / step down,
clipped transmit samples over the three segments and the settling time of the
step up in ms:

24 taps:

| Case | Load | Draw | Floors, D_b 8 | Floors, D_b 9 | Clipped 8 / 9 | Up, 8 / 9 |
|---|---|---|---|---|---|---|
| c00 | 0.5 | 2000 | -2.5 / 21.1 / -3.0 | 21.2 / 26.9 / 21.7 | 0 / 1 | miss / miss |
| c00 | 0.5 | 3000 | 3.1 / 28.4 / 10.4 | 21.0 / 8.3 / 21.3 | 0 / 0 | 10.00 / miss |
| c04 | 0.5 | 2000 | -0.2 / 5.2 / -1.0 | 20.1 / 3.2 / -0.7 | 0 / 1 | miss / miss |
| c04 | 0.5 | 3000 | 1.8 / 5.1 / 21.1 | -0.9 / 7.2 / 22.3 | 0 / 0 | miss / miss |
| c07 | 1.0 | 2000 | 22.9 / 28.6 / 22.8 | 22.4 / 28.3 / 22.2 | 4 / 0 | miss / miss |
| c07 | 1.0 | 3000 | 23.8 / 28.3 / 22.4 | 23.1 / 27.5 / 17.1 | 0 / 1 | miss / miss |
| c10 | 1.0 | 2000 | 23.5 / 29.1 / 23.5 | 23.7 / 29.2 / 22.9 | 2 / 3 | miss / miss |
| c10 | 1.0 | 3000 | 23.5 / 29.9 / 23.7 | 23.4 / 29.9 / 23.3 | 0 / 0 | 9.33 / 9.33 |
| c14 | 1.0 | 2000 | 24.0 / 29.9 / 23.0 | 23.4 / 14.2 / 23.3 | 0 / 6 | 9.87 / miss |
| c14 | 1.0 | 3000 | 24.2 / 30.0 / 23.4 | 23.8 / 20.1 / 23.0 | 0 / 15 | 8.53 / miss |
| c17 | 1.0 | 2000 | 23.0 / 28.7 / 22.3 | 22.4 / 27.5 / 22.8 | 0 / 0 | miss / miss |
| c17 | 1.0 | 3000 | 22.6 / 29.0 / 22.1 | 21.6 / 27.7 / 22.3 | 2 / 4 | miss / miss |

26 taps:

| Case | Load | Draw | Floors, D_b 8 | Floors, D_b 9 | Clipped 8 / 9 | Up, 8 / 9 |
|---|---|---|---|---|---|---|
| c00 | 0.5 | 2000 | 21.4 / 26.6 / 22.2 | -1.7 / 23.4 / -1.9 | 3 / 0 | miss / miss |
| c00 | 0.5 | 3000 | 2.6 / 27.7 / -3.2 | 20.9 / 20.1 / -0.8 | 0 / 0 | miss / miss |
| c04 | 0.5 | 2000 | -1.0 / 3.7 / -4.4 | -1.7 / 3.8 / -2.4 | 0 / 0 | miss / miss |
| c04 | 0.5 | 3000 | -4.5 / 4.9 / -1.3 | -0.9 / 28.0 / 22.3 | 0 / 0 | miss / miss |
| c07 | 1.0 | 2000 | 22.5 / 27.8 / 22.6 | 22.2 / 27.8 / 22.4 | 4 / 0 | miss / miss |
| c07 | 1.0 | 3000 | 23.6 / 27.0 / 22.4 | 22.8 / 20.8 / 17.9 | 0 / 1 | miss / miss |
| c10 | 1.0 | 2000 | 23.7 / 29.4 / 22.5 | 23.0 / 28.8 / 22.8 | 2 / 3 | miss / miss |
| c10 | 1.0 | 3000 | 23.4 / 30.1 / 23.4 | 23.1 / 29.0 / 22.9 | 0 / 0 | 8.67 / 10.00 |
| c14 | 1.0 | 2000 | 23.7 / 29.6 / 22.9 | 23.7 / 29.5 / 23.0 | 0 / 0 | 9.87 / 9.87 |
| c14 | 1.0 | 3000 | 24.0 / 29.6 / 23.3 | 23.9 / 29.1 / 23.7 | 1 / 1 | 9.60 / 9.60 |
| c17 | 1.0 | 2000 | 22.8 / 28.3 / 22.1 | 9.2 / 27.9 / 22.6 | 0 / 0 | miss / miss |
| c17 | 1.0 | 3000 | 22.2 / 28.6 / 22.3 | 21.4 / 28.5 / 22.0 | 8 / 3 | miss / miss |

The summary lines of the seed 2000 run at D_b = 9::

    24 taps, start: settling worst miss, median miss, floor worst 20.1 dB, median 22.4 dB, 0 of 6 pass
    26 taps, start: settling worst miss, median miss, floor worst -1.7 dB, median 15.7 dB, 0 of 6 pass

## What changed

No run passes at either delay, 0 of 24 at D_b = 8 and 0 of 24 at D_b = 9, so
every case keeps its verdict and the convergence targets stay missed at the
shortest bulk delay. The start never settles within 20 ms at either delay.

- In the full-load cases (c07, c10, c14, c17) the start floor at D_b = 9 is
  21.4 to 23.9 dB against 22.2 to 24.2 dB at 8, with a median change of
  -0.55 dB over the 16 runs. The closed-loop bias bound of `python3 -m
  model.bias --delays 8 9 12` (model 7cceaba) rises from 22.6 dB at D_b = 8 to
  23.2 dB at 9 at full load, and the floors stay near it. One run dips further, c17 at 26 taps on
  draw 2000 (9.2 dB in one window, 21.7 dB held over the last eight).
- The half-loaded cases c00 and c04 fall to about 0 dB in some segments at
  both delays, on other draws and segments at 9 than at 8. This is the
  FOLLOW collapse after a guard cut that the second campaign describes.
- c14 at 24 taps takes the 6 dB step up worse at D_b = 9 on both draws, with
  floors of 14.2 and 20.1 dB against 29.9 and 30.0 dB and 6 and 15 clipped
  samples against none. The least-squares filter over the same windows
  reaches 32.4 and 25.7 dB, so the path lags the step. We did not look for the
  cause. At 26 taps c14 takes the step as at D_b = 8.
- Over all 24 runs 39 transmit samples clipped at D_b = 9 against 26 at 8.
  c00 clipped none on draw 3000 at 24 taps at either delay, where the second
  campaign's look-ahead run had clipped 157.

## Not run

- The other 14 cases of the campaign and the restart, whose bulk delays did
  not change.
- The look-ahead sweep, which the image does not use.
