Canceller arithmetic
====================

Each path runs Gauss-Seidel fast affine projection (GSFAP) of order P = 4 on L
complex taps (L = 24 in the release image, 26 in the field image). We follow the
fast affine projection of "A Hardware-Efficient Implementation of the Fast Affine
Projection Algorithm" (Section 2) and the Gauss-Seidel solution of "GSFAP Adaptive
Filtering Using Log Arithmetic for Resource-Constrained Embedded Systems"
(Section 3 and Figure 1), in fixed point instead of logarithmic arithmetic.
Every operation below is exact integer arithmetic unless a rounding or saturation
is written, so the Python model and the RTL give the same bits. The product of two
integers is formed exactly, so a Karatsuba product and a four-multiplier product
give the same result.

Notation
--------

All values are two's complement integers. A complex value has a real and an
imaginary part of the same width.

=================  ============================================================
Operator           Meaning
=================  ============================================================
``rnd(v, s)``      ``floor((v + 2**(s-1)) / 2**s)`` for s >= 1, ``v`` for s = 0
``rsh(v, s)``      ``rnd(v, s)`` for s > 0, ``v * 2**(-s)`` for s <= 0
``lsh(v, s)``      ``v * 2**s`` for s >= 0, ``floor(v / 2**(-s))`` for s < 0
``sat(v, b)``      clamp to ``[-2**(b-1), 2**(b-1) - 1]``
``conj(z)``        complex conjugate
=================  ============================================================

Rounding is half up, and a right shift of a negative value floors. Complex
``rnd``, ``rsh``, ``lsh`` and ``sat`` act on each part.

Word formats
------------

The table names every stored word. ``Qa.b`` has a sign bit, a integer bits and b
fraction bits. A "sample unit" is one LSB of the 16-bit receive sample.

==========  =====  ============  ==============================================
Name        Width  Format        Meaning
==========  =====  ============  ==============================================
x, d, tx    16     sample units  reference, received and transmitted sample
e, f, c     18     sample units  residual, filter output, correction
r_k         40     exact         sliding-window correlation, lag k = 0..5
E           6      unsigned      block exponent, MSB position of Q = r_0 + delta
u           18     Q1.17 unsig.  2**E / Q, in (0.5, 1]
rh_k        18     Q3.14         r_k / 2**E
rho_ij      18     Q3.14         R_ij / R_ii, row-normalized matrix element
pi_i        18     Q5.12         p_i * 2**E, block-scaled GS solution
g           18     Q5.12         loop coefficient, sum of r_(i+1) p_i(n-1)
eta_i       18     sample units  eta_i * 2**E, block-scaled FAP state
w_j         24     Q0.23         tap, used at 17 bits as ``w_j >> 7`` (Q0.16)
G           16     Q8.8 unsig.   path gain
==========  =====  ============  ==============================================

Solver
------

The solver receives x(m) for every sample index m, K = 7 samples before the
canceller reaches sample m, and produces the handoff entry of sample m. The
products and the window sums are exact.

Correlation::

    P_k(m) = x(m) * conj(x(m-k))                     k = 0..5
    r_k(m) = r_k(m-1) + P_k(m) - P_k(m-L)
    Q(m)   = r_0(m) + delta                          delta >= 1, from its register
    E(m)   = floor(log2(Q(m)))

P_0 is real. P_k(m-L) is read back from a store of the L most recent products,
so the sums are exact and cannot drift. A path reset clears the sums, the store
and the x history together.

Reciprocal. The mantissa M holds 18 bits of Q with its MSB at bit 17. An 8-bit
seed table and one Newton step give u::

    M   = lsh(Q, 17 - E)
    i   = (M >> 9) - 256          0..255
    y0  = floor(2**26 / (2*i + 513))
    h   = 2**35 - M * y0
    u   = min((y0 * (h >> 17)) >> 17, 2**18 - 1)

Normalized lags. Row i of the matrix is divided by its own diagonal Q(m-i)::

    rh_k(m)   = sat(rsh(r_k(m), E(m) - 14), 18)                    k = 1..5
    rho0_k(m) = sat(rnd(rh_k(m) * u(m), 17), 18)                   k = 1..3
    sig_k(m)  = sat(rnd(sat(rsh(r_k(m), E(m-k) - 14), 18) * u(m-k), 17), 18)

The product of a complex value by u (real) scales each part.

Matrix. We build the projection matrix from stored past lags,
R_ij(m) = r_(j-i)(m-i) for i <= j and its conjugate below the diagonal, which is
the exact X^T X^* of the last P regressors and so is positive semidefinite. A
Toeplitz matrix of the current lags alone is not, and it loses definiteness when
a burst ends. Row-normalized, the off-diagonal elements are::

    row 0:  rho_01 = rho0_1(m)        rho_02 = rho0_2(m)        rho_03 = rho0_3(m)
    row 1:  rho_10 = conj(sig_1(m))   rho_12 = rho0_1(m-1)      rho_13 = rho0_2(m-1)
    row 2:  rho_20 = conj(sig_2(m))   rho_21 = conj(sig_1(m-1)) rho_23 = rho0_1(m-2)
    row 3:  rho_30 = conj(sig_3(m))   rho_31 = conj(sig_2(m-1)) rho_32 = conj(sig_1(m-2))

Only rho0_1..3 and sig_1..3 are new in each sample. The rest are the same words
one or two samples older.

Block exponent. The GS state pi(m-1) is rescaled to E(m) before the sweep::

    dE       = clamp(E(m) - E(m-1), -31, 31)
    pt_j     = sat(lsh(pi_j(m-1), dE), 18)             j = 0..3

Gauss-Seidel sweep. One sweep solves R(m) p(m) = [1 0 0 0]^T from p(m-1). Every
row sum is exact and rounded once. U = u(m) * 2**9 brings u to Q.26::

    pi_0(m) = sat(rnd(U - rho_01*pt_1 - rho_02*pt_2 - rho_03*pt_3,        14), 18)
    pi_1(m) = sat(rnd(  - rho_10*pi_0(m) - rho_12*pt_2 - rho_13*pt_3,     14), 18)
    pi_2(m) = sat(rnd(  - rho_20*pi_0(m) - rho_21*pi_1(m) - rho_23*pt_3,  14), 18)
    pi_3(m) = sat(rnd(  - rho_30*pi_0(m) - rho_31*pi_1(m) - rho_32*pi_2(m), 14), 18)

Loop coefficient::

    g(m) = sat(rnd(rh_1(m)*pt_0 + rh_2(m)*pt_1 + rh_3(m)*pt_2 + rh_4(m)*pt_3, 14), 18)

The handoff entry of sample m holds E(m), pi_0..3(m), rh_2..5(m) and g(m). The
solution is used in the sample it belongs to, so D_p = 0.

Reset values. After a path reset, the history words E, u, rho0_k and sig_k of
samples before the reset are zero, and so is pi. The solver is first fed x(K)
in sample 0, so the entries of samples 0 to K - 1 after a reset are never
written. The outputs of those samples do not depend on the entry, because
a = 0 and eta = 0 throughout the hold after a reset. The model uses an all-zero
entry there.

Regularization. The canceller uses eps = e(n) p(n), which is the affine
projection error vector [e(n), 0, 0, 0]. This is exact only for mu = 1. For
mu < 1 the neglected terms are (1 - mu) times the earlier errors, and with a
strongly colored reference (OFDM with 600 of 1,024 subcarriers) and a small step
the taps diverge even in floating point with an exact p
(``model/tests/test_projection_step.py``). A delta of the order of r_0 at the
working level loads the diagonal and kept the update stable in every
closed-loop run of the model. For a transmit level of -15 dBFS rms (r_0 about
8 x 10^8 with 24 taps) the model uses delta = 2**30 with k_mu = 6. The run record
``runs/model/projection-step-divergence.md`` has the figures.

Canceller
---------

For sample n the canceller holds x(n) = tx(n - D_b) from its regressor ring, the
received d(n), and the entry of sample n. It keeps the taps w, the block-scaled
state eta of the last two samples with their exponents, e(n-1) and the adapt
flags a(n-1), a(n-2).

Filter on taps two samples old (D_w = 2)::

    f(n) = sat(rnd(sum_j (w_j(n-3) >> 7) * x(n-j), 16), 18)          j = 0..L-1

Correction. With w(n-3) in place of w(n-1), the FAP output needs r_4 and r_5 as
well. The term on e(n-1) is the only one-sample recursion::

    d2      = clamp(E(n) - E(n-2), -31, 31)
    et_j    = sat(lsh(eta_j(n-2), d2), 18)                           j = 0..3
    C       = 4 * a(n-1) * e(n-1) * g(n)
              + rh_2(n)*et_0 + rh_3(n)*et_1 + rh_4(n)*et_2 + rh_5(n)*et_3
    c(n)    = sat(rnd(C, 14 + k_mu), 18)                             mu = 2**-k_mu

Subtract and regenerate::

    e(n)  = sat(d(n) - f(n) - c(n), 18)
    tx(n) = 0 when muted, else sat(rnd(G(n) * e(n), 8), 16)

State update::

    d1      = clamp(E(n) - E(n-1), -31, 31)
    eps_j   = a(n) * rnd(e(n) * pi_j(n), 12)                          j = 0..3
    eta_0(n) = sat(eps_0, 18)
    eta_j(n) = sat(sat(lsh(eta_(j-1)(n-1), d1), 18) + eps_j, 18)      j = 1..3

Tap update, with the shift set by the block exponent::

    s       = E(n) + k_mu - 23
    dw_j    = sat(rsh(conj(x(n-3-j)) * eta_3(n), s), 26)
    w_j(n)  = sat(w_j(n-1) + dw_j, 24)

The saturation of dw_j to 26 bits changes no result, because any larger step
saturates w as well. tx(n) is written into the regressor ring at index n.

In exact arithmetic, f(n) + c(n) equals the FAP output x(n)^T w(n-1). The model
checks this identity with the roundings removed.

Adapt flag
----------

a(n) = 0 freezes adaptation. eps is then zero, so w keeps its value after the
state already in eta has been applied. a(n) is 1 only while adaptation is enabled
by its register and the path is past its hold after a start, reset, slip, rejoin
or bulk-delay change (see the path sequence in the design document).
