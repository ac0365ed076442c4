# Field campaign at 26 taps

`make model-field` runs the 20 cases of the second campaign at 26 taps only,
on both draws of the wanted signal (signal seeds 2000 and 3000), with the
schedule word 0x5CBA and the serial sweep that the field image builds, and
then the restart of the ten long-delay cases at 26 taps on seed 2000. Until
now the restart at 26 taps had run on the look-ahead sweep only.

We ran it on the working tree of 706829b with `MODEL_JOBS=3`, beside other
work, in 3,991 s. The model and guard sources did not change during the run,
but the three results files name 706829b, 676c3ce and 192c6b0, because each
campaign takes the name of HEAD when it starts and commits of other files came
in between. The target exits 2 because the campaign has misses.

## Results

Both draws together, as `model.campaign --report` prints them:

    26 taps, start: settling worst miss, median miss, floor worst -4.5 dB, median 28.8 dB, 18 of 40 pass
    26 taps, up: settling worst miss, median 4.00 ms, floor worst 3.7 dB, median 35.2 dB, 26 of 40 pass
    26 taps, down: settling worst miss, median miss, floor worst -4.4 dB, median 27.9 dB, 19 of 40 pass

The restart on seed 2000:

    26 taps, start: settling worst miss, median 5.27 ms, floor worst 18.8 dB, median 34.6 dB, 9 of 10 pass
    26 taps, restart: settling worst 17.20 ms, median 4.13 ms, floor worst 30.7 dB, median 35.5 dB, 10 of 10 pass

| Runs | 24 taps, serial (release run) | 26 taps, serial |
|---|---|---|
| start segments passed | 18 of 40 | 18 of 40 |
| step up passed | 26 of 40 | 26 of 40 |
| step down passed | 19 of 40 | 19 of 40 |
| restarts within 20 ms | 10 of 10, worst 9.20 ms | 10 of 10, worst 17.20 ms (c12) |

Every case with a bulk delay of 24 or less misses on both draws, c12
(D_b = 40) misses on both and c15 (D_b = 480) on the draw of seed 3000, so 17
of the 20 runs with a bulk delay of 40 or more meet all three segments, as at
24 taps. The start segment of c15 in the restart run misses as well (floor
18.8 dB), and its restart passes at 6.13 ms. The restart of c12 is the slowest
at 17.20 ms with a floor of 30.7 dB, against 9.20 ms for the worst restart at
24 taps, so the margin to the 20 ms target is smaller at 26 taps.

## Not run

- The restart on the draw of seed 3000.
- Cases at D_b = 9. The campaign's bulk delays include 8 (c00, c04, c07, c10,
  c14 and c17), which the field image will clamp to 9 once its minimum changes.
