# Closed-loop bias limits the ERLE at short bulk delays

Model at 6df65f8, guard model 5037401, `python3 -m model.bias` and the pilot
`python3 -m model.campaign --out build/model/pilot --taps 24 --only c00 c01 c02 c03 c04 c05 c06 c07`
(k_mu = 7, delta = 2**28, guard ramp step 128).

## Cause

The canceller adapts on e(n) = s(n) + l(n) - f(n) - c(n), with the transmitted
signal as its reference. In a closed loop tx is G e, so it carries the wanted
signal s of D_b + k samples earlier. Whatever part of s(n) a 24-tap filter can
predict from s(n - D_b - k) is therefore "cancelled" as well, and the taps move
away from the feedback path by that predictor. The residual l - f - c then holds
the predictable part of s. Its power relative to the leakage sets an ERLE bound
of loop gain (10 dB) minus 10 log10 of the predictable share.

OFDM with 600 of 1,024 subcarriers is band limited, so it is predictable at
short lags. `model.bias` fits the best 24-tap predictor at each delay (80,000
samples, 30 dB SNR):

| Load | D_b 8 | D_b 12 | D_b 24 | D_b 40 | D_b 60 | D_b 120 |
|---|---|---|---|---|---|---|
| 1.0 | 5.45% / 22.6 dB | 2.93% / 25.3 dB | 1.11% / 29.5 dB | 0.53% / 32.8 dB | 0.27% / 35.7 dB | 0.07% / 41.5 dB |
| 0.5 | 5.51% / 22.6 dB | 3.04% / 25.2 dB | 1.35% / 28.7 dB | 0.65% / 31.9 dB | 0.31% / 35.1 dB | 0.11% / 39.6 dB |

## What the closed loop shows

The ERLE floor of the pilot cases (lowest of the last eight windows before the
step) follows the bound:

| Case | D_b | Load | Bound | Floor at 20 ms |
|---|---|---|---|---|
| c07 | 8 | 1.0 | 22.6 dB | 22.6 dB |
| c04 | 8 | 0.5 | 22.6 dB | 19.1 dB |
| c01 | 12 | 1.0 | 25.3 dB | 24.1 dB |
| c06 | 24 | 1.0 | 29.5 dB | 27.7 dB |
| c02 | 40 | 1.0 | 32.8 dB | 30.0 dB |
| c03 | 120 | 1.0 | 41.5 dB | 34.2 dB |

Below D_b = 24 the 30 dB target cannot be met by any step size or delta, since
the bound holds for the converged Wiener solution. Smaller steps only lower the
adaptation noise that sits on top of it. The bias is not a fault of the fixed
point: the floating-point predictor gives the same figure as the bit-exact loop
at D_b = 8.

## Not tried

Known remedies change the architecture and were not tried: a probe signal added
to tx and correlated with e, a small frequency shift in the forward path, or
prewhitening of e and x before the update. A longer loop delay is not available,
because the pin-to-pin latency limit of 0.5 us is itself about 8 samples.
