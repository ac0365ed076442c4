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
  ring[n + K - D_b] to the solver, with K = 7 and D_b clamped to 8..480;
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
bulk_delay    D_b. A change after position 0 is a mode change and also
              asserts clear in that sample.
mu_shift      k_mu
gain          G, Q8.8
mute          0 or 1
adapt         0 or 1
clear         clear in this sample only
============  ==========================================================

Settings hold until the next event. The defaults are delta = 65536, D_b = 8,
k_mu = 3, G = 0x100, not muted and adapting. ``--control`` gives gain, mute,
adapt and clear per sample (hex, four columns) and overrides the events for
those. The output has one tx(n) per line. With ``--full`` each line is the index
and tx, e, x, f and c, in the formats of the canceller vectors. A malformed line
in any input stops the replay with its file and line number.
