Bit-exact model
===============

The model in ``model/`` is the reference for the canceller and solver RTL. It
implements the canceller arithmetic document on Python integers, so every word it
produces is the word the hardware must produce. The targets of the requirements
are measured on it.

Cores and path
--------------

``SolverCore`` takes x(m) one per sample and returns the handoff entry of sample
m (E, pi_0..3, rh_2..5, g). ``CancellerCore`` holds the regressor ring, the taps
and the FAP state of one path. For sample n it takes d(n), the entry of sample
n, G(n), mute, a(n), k_mu, D_b and clear, and returns tx(n), e(n), x(n), f(n),
c(n) and the solver feed x(n+K). ``Path`` joins the two as the hardware does:

* the canceller reads x(n) = ring[n - D_b] and, in the same sample, feeds
  ring[n + K - D_b] to the solver, with K = 7 and D_b clamped to 9..480
  (8..480 in release 1.0);
* the ring holds tx, and a read of an index that was never written, or that was
  written before the last reset or clear, returns zero;
* the entry that the solver produces from the feed of sample n is used by the
  canceller in sample n + K.

A path reset restarts the sample index at zero and clears the ring, the taps, the
FAP state and the solver (sums, product store, x history and the history words).
The solver is fed from sample K on, so samples 0 to K - 1 after a reset read
entries that were never written. The model uses an all-zero entry there. The
outputs do not depend on it, because a = 0 and eta = 0 during the hold that
follows every reset.

A clear (mode change) acts before its own sample. It zeroes the taps, eta, the
exponent history, e(n-1), a(n-1), the regressor shift line, and makes every ring
index below the current one read as zero. The solver is not reset by a clear and
sees zeros from the ring until new samples are written. A bulk-delay change takes
effect in the sample where it is applied, for both the filter read and the feed.

The same code runs with the ``Exact`` operators, which replace every rounding and
saturation with exact rational arithmetic. ``model/tests/test_core.py`` uses it to
show that f(n) + c(n) equals the unstaled FAP output x(n)^T w(n-1), with w(n-1)
rebuilt from the auxiliary taps and eta_0..2(n-1).

``FastPath`` in ``model/fast.py`` runs the same arithmetic with the tap loops on
int64 vectors and the solver products written out. It is about twice as fast and
is checked against ``Path`` word for word in ``model/tests/test_fast.py``. The
closed-loop campaign uses it.

Unit test vectors
-----------------

``python3 -m model.vectors <folder> [--seed S] [--taps 24 26]`` writes, for each
tap count, the files below. Every value is hexadecimal, columns are separated by
one space, and a complex word packs the real part above the imaginary part
({re, im}, two's complement). A 16-bit word is therefore 8 digits, an 18-bit word
9 digits and a 24-bit word 12 digits. The files are deterministic from the seed.

``solver_t<L>.hex``, one line per solver input:

======  ======  ===================================================
Column  Digits  Meaning
======  ======  ===================================================
1       4       sample index m, zero after each reset
2       1       1 when the solver is reset before this sample
3       8       delta in effect
4       8       x(m)
5       85      expected entry, packed as ``rtl/common/entry.vh``
======  ======  ===================================================

The stream has two segments. The first is a colored burst followed by the same
signal 40 dB lower, which is the burst-end case of the arithmetic document. The
second, after a reset with delta = 1, has full-scale random samples, a quiet
stretch, zeros and a restart.

``canceller_t<L>.hex``, one line per sample, from a closed loop with a 6-tap
integer feedback path:

======  ======  ===================================================
Column  Digits  Meaning
======  ======  ===================================================
1       4       sample index n
2       8       d(n)
3       85      entry of sample n (an all-zero entry with tag n
                while the solver has not been fed)
4       4       G(n), Q8.8
5       1       mute
6       1       a(n)
7       1       k_mu
8       3       D_b as written, before the clamp
9       1       clear
10      8       expected tx(n)
11      9       expected e(n)
12      8       expected x(n)
13      9       expected f(n)
14      9       expected c(n)
15      8       expected feed x(n+K)
======  ======  ===================================================

The run starts muted and frozen, unmutes after D_b + 32 samples and adapts after
another D_b + 32. Half way it changes D_b to 3 (clamped to 8) with a clear, and it
changes the gain and k_mu later. About one sample in a hundred has a = 0.

``canceller_w_t<L>.hex`` has one line every 64 samples (``--w-every``): the index
n and then w_0(n) .. w_(L-1)(n) as 24-bit complex words.

``check_solver`` and ``check_canceller`` in ``model/vectors.py`` replay a file
through the cores and list the lines that differ.

Open-loop replay
----------------

``python3 -m model.replay --rx d.hex --events events.txt --out tx.hex [--taps 26]
[--control control.hex] [--full]`` gives the expected tx(n) of one path from its
logged receive stream. It is called once per path.

The receive file has one d(n) per line as 8 hex digits {I, Q}. The event file has
one event per line, ``<position> <name> [<value>]``, where position is the line of
the receive file (from 0) before which the event acts and ``#`` starts a comment:

============  ==========================================================
Name          Effect
============  ==========================================================
reset         path reset (value, if given, is the new delta)
delta         delta for the next reset
bulk_delay    D_b. Without a control file, a change after position 0 is
              a mode change and also asserts clear in that sample.
mu_shift      k_mu
gain          G, Q8.8
mute          0 or 1
adapt         0 or 1
clear         clear in this sample only
============  ==========================================================

Settings hold until the next event. The defaults are delta = 65536, D_b = 9,
k_mu = 3, G = 0x100, not muted and adapting. ``--control`` gives gain, mute,
adapt and clear per sample (hex, four columns) as the canceller saw them, and
then only its clear column and clear events assert clear. The output has one tx(n) per line. With ``--full`` each line is the index
and tx, e, x, f and c, in the formats of the canceller vectors. A malformed line
in any input stops the replay with its file and line number.

Test signals and feedback paths
-------------------------------

``model/signals.py`` generates the wanted signal as OFDM in the 10 MHz
numerology: 15.36 MS/s, a 1,024-point FFT with 600 occupied subcarriers around
an empty DC bin, and the normal cyclic prefix of 160 and 144 Ts, which is 80
samples on the first symbol of each 0.5 ms slot and 72 on the other six. Every
symbol draws QPSK, 16-QAM or 64-QAM at random. The spectrum is colored further by
a power tilt across the band (``tilt_db``) and by leaving resource blocks of 12
subcarriers empty at random (``load``). Every draw comes from one seeded numpy
generator per case.

A feedback path has up to 24 taps in one of six profiles, scaled so that the sum
of the squared taps equals the isolation:

===========  ==================================================================
Profile      Taps
===========  ==================================================================
direct       one main tap and three taps 26 dB down
exponential  24 taps decaying by 1.5 dB each, random phases
two_ray      main tap at 1, a neighbour 10 dB down, a late echo 6 dB down
dense        24 Gaussian taps decaying by 0.8 dB each
sparse       four taps at random positions and levels
fractional   a windowed sinc centred between taps 3 and 4, plus a weak tail
===========  ==================================================================

Closed loop
-----------

``model/loop.py`` closes the loop around one path::

    d(n) = sat16(round(s(n) + v(n) + a * sum_k h_k tx(n - D_b - k)))

The physical loop delay equals the bulk delay, the factor a models a step of the
feedback path, and v is white noise 30 dB below the wanted signal s. The gain
target is the isolation plus 10 dB, so the uncancelled loop gain is +10 dB. The
wanted level is set so that tx is at -15 dBFS rms at the target gain. Receive and
transmit saturate at 16 bits. The controls (G, mute, adapt, clear, D_b) come from
the guard model ``model/guard.py`` as committed at the revision that the run
names. ``FixedRamp`` (the path sequence and a fixed gain ramp without trips) is
kept for development only.

ERLE and targets
----------------

The leakage l(n) = a sum_k h_k tx(n - D_b - k) and the estimate f(n) + c(n) are
both known in the model. ERLE is measured over consecutive windows of 2,048
samples (0.133 ms)::

    ERLE = 10 log10( sum |l(n)|^2 / sum |l(n) - f(n) - c(n)|^2 )

A window in which the path is muted has no leakage and counts as a miss. The
settling time of a segment is measured from its start to the start of the first
window after which every window up to the end of the segment holds 30 dB.

==============================  ================================================
Target                          Measured as
==============================  ================================================
ERLE >= 30 dB within 20 ms      settling time of samples 0 .. 307,199 (20 ms)
                                from reset, mute hold and ramp included
6 dB step up, 10 ms             a = 2 at sample 307,200, settling time of the
                                next 153,600 samples (10 ms)
6 dB step down, 10 ms           a = 1 again at sample 460,800, settling time of
                                the next 153,600 samples
==============================  ================================================

``make model-targets`` runs the campaign of ``model/campaign.py``: 20 cases of
profile, isolation (20 to 35 dB), bulk delay (9 to 480 samples, the minimum 9 in
six of them), tilt and load, each for 24 and 26 taps, in eight processes. It
writes ``results.json`` and a table with the settling times, the lowest ERLE of
the last eight windows of every segment ("floor"), the clipped transmit samples
and the muted samples, and it fails when any case misses a target. Run records
are kept in ``runs/model/``.

The campaign runs with k_mu = 6, delta = 2**30 and a guard ramp step of 128,
with the other guard settings at the defaults of ``cfg_words``. The start gain
is the target less 20 dB. The choice of delta and k_mu is recorded in
``runs/model/projection-step-divergence.md``.

Closed-loop bias
----------------

Because tx carries the wanted signal, the taps also learn to predict s(n) from
s(n - D_b - k), and the residual keeps that predicted part. ``python3 -m
model.bias`` estimates the resulting ERLE bound for the test signal at each bulk
delay. It is below 30 dB for D_b up to about 24 samples, so the cases with short
bulk delays cannot meet the target (``runs/model/closed-loop-bias.md``).

Prefiltered update
------------------

``model/prewhiten.py`` is an experiment on the closed-loop bias and is not part
of the design. Its ``FloatPath`` has the interface of ``Path`` and runs the
affine projection update in floating point, with the filter output x(n)^T w(n-1)
and p from the exact regularized 4 x 4 system. As an option, e and x are
filtered by a fixed second-order filter before the correlation and the update,
while the filter itself still runs on x, so the output is untouched::

    A(z) = 1 + 7/16 z^-1 + 27/32 z^-2

Its zeros sit just inside the edges of the occupied band. The coefficients were
chosen by the ERLE bound of the converged taps (``python3 -m model.prewhiten
--bound`` and ``--design``). It rises from 22.4 to 22.8 dB at D_b = 8 to at
least 34.6 dB at every bulk delay. These figures were taken with D_b = 8, 12
and 24. Since the clamp moved to 9 the script evaluates 9, 12 and 24. The model
tests hold the bound of the prefilter above 30 dB at those delays, and the
design search was not rerun. A one-step predictor of the wanted signal, as
in the usual prediction-error method, does not lift the bound to 30 dB at any
order up to 16.

The filter leaves a dip of 20 dB at the band edges, so the update converges
slowly there. A fourth-order filter (``EDGE4_PREFILTER``, from a run of the
``--design-order4`` search on another signal draw) gives up some bound (at least
29.9 dB) for a dip of 6.4 dB.

``python3 -m model.prewhiten --out <folder> [--prefilter edge|edge4|off]
[--load-shift N] [--delta D]`` runs the campaign cases on this path in at most
six processes. With the fourth-order filter and the design's loading, 4 of the
20 cases meet all three targets for 24 and for 26 taps (6 in the first
campaign), the start passes in 11 (9 before), and the start floor of the fully
loaded cases with D_b of 24 or less rises from 22.9 to 28.0 dB to 27.7 to
30.5 dB. Every short-delay case still misses a step segment. This third attempt
at the short-delay targets therefore misses (``runs/model/prefiltered-update.md``).

Results
-------

The first full campaign (``runs/model/targets-first-campaign.md``, guard model
at ed959c0) meets all three targets in 6 of the 20 cases, for 24 and for 26
taps alike:

==========  ===================  =====================  ====================
Taps        Start, 20 ms         Step up, 10 ms         Step down, 10 ms
==========  ===================  =====================  ====================
24          9 of 20 pass         8 of 20 pass           7 of 20 pass
26          9 of 20 pass         8 of 20 pass           7 of 20 pass
==========  ===================  =====================  ====================

Every case with D_b of 24 or less misses, with floors from 15 to 28 dB, because
of the closed-loop bias. Of the ten cases with D_b of 40 or more, six pass, three
miss one step segment (floors from 19.1 to 29.8 dB) and one (half of the resource blocks
empty, D_b = 40) holds 24.4 dB. The worst settling times of the passing cases
are 14.80 ms from start and 8.93 ms after a step.

An experiment with a loading proportional to r_0 (Q = 2 r_0 + delta, not the
arithmetic of the design) settled every passing case within 6.53 ms of start and
7.47 ms of a step, and 8 of the 10 longer-delay cases met every target with
k_mu = 7 (``runs/model/proportional-loading.md``).
