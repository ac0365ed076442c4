Projection solver
=================

The solver of one path (``solver_core``) runs in clk_slv and produces the
handoff entry of every sample from the reference x(m) alone, as in the Solver
section of the canceller arithmetic document, with the Gauss-Seidel sweep
evaluated as the look-ahead loop below. ``solver_path`` wraps it with the
16-entry feed FIFO from clk_cxl (``async_fifo``) and the 16-entry handoff RAM
that the canceller reads in clk_cxl. The RAM keeps pi_0..3, rh_2..5 and g in
nine DP16KD, and E and the high tag bits in distributed RAM. ``TAPS`` sets the window length
L (24 in the release image, 26 in the field image).

``solver_path`` builds this core only when its ``LOOKAHEAD`` parameter is 1.
The image builds the serial core (serial solver core document), because this
one needs about 3,000 LUT4 more per path, which the device cannot hold beside
the other units. This core stays bit-exact with the look-ahead sweep of the
model (``make solver-sim-lookahead``).

Schedule
--------

A sample is taken from the feed FIFO when the FIFO is not empty and the last
sample was taken at least six cycles before. A token shift register then marks
offset t after the take as ``tok[t]``, and every operation of the sample
happens at a fixed offset. Each resource (multiplier, register, adder) is used
by one sample within a window of at most six offsets, so two samples six or
more cycles apart never meet on a resource. A value that a sample needs
longer than six cycles after it is written is copied forward at a fixed
offset or read from a delay line.

History words shift once per sample at a fixed offset p. A reader at offset q
with p - 5 <= q <= p sees the previous sample as the newest entry, and one with
p < q <= p + 6 sees its own sample, whatever the spacing of the samples. Every
history read in the RTL stays inside this range. The x history is the
exception. It is a ring of six words read at ``past[0]``. x(m) replaces
x(m-6) there when the sample is taken, and the ring turns in tok[0..4], so
``past[0]`` holds x(m-k) in tok[k] and the ring is in order again for the next
sample.

The normalized lags rh_now enter a free-running delay line (``rh_line``, 21
stages) in every cycle, so lag k of a sample sits in stage t - 6 - k in
tok[t]. The rho0 products, g and the entry read it there.

===========  ===============================================================
tok          Operation
===========  ===============================================================
-1           x(m) and its index are registered
0..5         lag k operands enter the correlation multipliers, store entry
             {slot, k} is read
1..6         products P_k(m)
2..7         r_k(m) = r_k(m-1) + P_k(m) - P_k(m-L), store entry rewritten
3            Q = r_0 + delta
4            E by leading-one position, E history shifts
5            mantissa M and seed address (from the real-part lag shifter
             of E(m-k)), dE
6            seed y0 and its trailing zeros, Newton product M[16:0] * y0
             enters correlation multiplier 1
7            d = hs - 2^17, which lies in -255..256
8            y0 * (d + 256) on gated carry-chain rows, y0 * 511 on the last
9            u(m), u history shifts
5..10        rh_1..5 (shift, then round and saturate)
7..10        lags 1..3 scaled by E(m-k) for sig
8..13        sig_1, sig_2, rho0_2, rho0_3, rho0_1, sig_3 enter the
             normalization multipliers (three cycles)
10..16       sc_12, sc_13, sc_23, sc_02, sc_03, sc_01 (two cycles each)
14..20       la_12, la_13, la_23 (coefficient multipliers, then the la adder)
17..22       pt_1, pt_0, pt_2, pt_3 = sat(lsh(pi(m-1), dE), 18)
18..26       sweep, pi_1 in tok[22], pi_0 in [23], pi_2 in [24], pi_3 in [26]
19..27       g on two LUT multipliers, sums complete at the end of tok[27]
28           entry written into the handoff RAM at the end of tok[28]
===========  ===============================================================

Look-ahead loop
---------------

The serial sweep of the arithmetic document holds a product and a row sum in
one cycle. The multiplier takes 3.05 ns from its input register to its
product and the route to the carry-save level 1.41 ns, before the carry chain
and the saturation start, so the serial RTL closed clk_slv at 93.1 to 104.2
MHz alone against the 123 MHz aim. The look-ahead loop gives every product of
the loop a cycle of its own:

* In a multiplier cycle the operands leave fabric registers, pass the
  saturation and the choice of operand in LUTs, and enter a MULT18X18D
  without input registers, whose output register takes the product
  (``dsp_mult18_reg``, ``REGS=OUTPUT`` in the Trellis timing data).
* In the adder cycle that follows, the row sum of that product and a
  registered partial sum is formed on one carry-save level and one carry
  chain with its two bound chains (``solver_step``). The register takes the
  full sum, its sign, sum[30:14] and the two bound signs.

A step then takes two cycles and a sample holds three steps. The serial
sweep needs four dependent steps and the rescale of pi_3 in the same six
cycles, so the sweep is rewritten twice, both times exactly:

* The block exponent moves from the state words into the coefficients. Every
  coefficient that multiplies a state word of the last sample is scaled by
  2^dE once per sample, off the loop, and the loop multiplies pi_j(m-1) as
  it left the adder. No shift is left on the loop.
* Row 0 is put into rows 1 and 2. Row 1 starts from the partial sum v1 of row
  0 after its pi_1(m-1) term, row 2 from the partial sum v2 after its
  pi_2(m-1) term, and the state words that row 0 would still add come in
  through look-ahead coefficients. Neither row waits for pi_0, which feeds
  only row 3 and the entry.

The loop of sample m is then la_13 pi_3(m-1) into pi_1, rho_21 pi_1 into pi_2
and rho_32 pi_2 into pi_3(m), three steps in six cycles. The model carries
this sweep bit for bit as ``SolverCore`` and ``FastSolver`` with their default
``sweep="lookahead"``. ``sweep="serial"`` keeps the sweep of the arithmetic
document for comparison.

Equations
~~~~~~~~~

The matrix, U, dE and g are those of the canceller arithmetic document, and
pi_j(m-1) are the words of the last entry. For the six upper elements that
multiply a state word of the last sample, and the three look-ahead
coefficients::

    sc_ij  = sat(rsh(rho_ij, -dE), 18)                                ij = 01, 02, 03, 12, 13, 23
    la_12  = sat(rnd(sc_12 * 2**14 - rho_10 * sc_02, 14), 18)
    la_13  = sat(rnd(sc_13 * 2**14 - rho_10 * sc_03, 14), 18)
    la_23  = sat(rnd(sc_23 * 2**14 - rho_20 * sc_03, 14), 18)

rsh rounds half up when dE < 0 and shifts left when dE > 0, where the
saturation then acts. rho_10 = conj(sig_1(m)) and rho_20 = conj(sig_2(m)).
The sweep::

    v1     = U - sc_01 * pi_1(m-1)
    v2     = v1 - sc_02 * pi_2(m-1)
    w1     = sat(rnd(v1, 14), 18)
    w2     = sat(rnd(v2, 14), 18)
    pi_0   = sat(rnd(v2 - sc_03 * pi_3(m-1), 14), 18)
    pi_1   = sat(rnd( - rho_10 * w1 - la_12 * pi_2(m-1) - la_13 * pi_3(m-1), 14), 18)
    pi_2   = sat(rnd( - rho_20 * w2 - la_23 * pi_3(m-1) - rho_21 * pi_1,    14), 18)
    pi_3   = sat(rnd( - rho_30 * pi_0 - rho_31 * pi_1 - rho_32 * pi_2,      14), 18)

g keeps its definition with pt_j = sat(lsh(pi_j(m-1), dE), 18). It is off
the loop, and pt keeps the floor of the arithmetic document.

Fewer look-ahead coefficients do not schedule. pi_2(m-1) leaves the loop one
step before pi_3(m-1), so with la_13 alone (row 1 from v2, row 2 from pi_0)
the multiplier cycle after pi_3(m-1) would hold rho_10 w2, la_13 pi_3(m-1)
and sc_03 pi_3(m-1), three complex products on two groups, and rows 1 and 2
would each add two products in one adder cycle. ``python3
tb/unit/solver/sweep_schedules.py --check`` places the twelve products on
two complex multiplier groups over six cycles, with one product per adder
cycle and row and two row adders. It finds no schedule for the serial sweep,
for la_13 alone, for la_13 with la_23 and for la_12 with la_13, and exactly
one for the three coefficients above, the schedule of the sweep below. With a third group
(``--groups 3``) the counts differ and the check fails, as it must.

The same sweep
~~~~~~~~~~~~~~

Without rounding and saturation, with pt_j = pi_j(m-1) 2^dE the rescaled
state of the serial sweep:

* sc_ij pi_j(m-1) = rho_ij pt_j, so v2 - sc_03 pi_3(m-1) is row 0 of the
  serial sweep and the new pi_0 is the serial pi_0.
* Row 1 of the serial sweep is -rho_10 pi_0 - rho_12 pt_2 - rho_13 pt_3. With
  pi_0 = v1 - sc_02 pi_2(m-1) - sc_03 pi_3(m-1) it becomes -rho_10 v1 -
  (sc_12 - rho_10 sc_02) pi_2(m-1) - (sc_13 - rho_10 sc_03) pi_3(m-1), which
  is the new row 1.
* Row 2 is -rho_20 pi_0 - rho_21 pi_1 - rho_23 pt_3. With pi_0 = v2 - sc_03
  pi_3(m-1) it becomes -rho_20 v2 - (sc_23 - rho_20 sc_03) pi_3(m-1) - rho_21
  pi_1, the new row 2, with the pi_1 of this sample.
* Row 3 is unchanged.

Every row still uses the newest value of every word before it, in the order
0, 1, 2, 3, so the look-ahead loop is the same Gauss-Seidel sweep from p(m-1),
evaluated in another order. The model test
``test_lookahead_sweep_equals_the_serial_sweep_in_exact_arithmetic`` runs
both sweeps with the ``Exact`` operators over a filling window, a 40 dB fall
and a rise, so dE takes both signs, and finds every pi equal. A look-ahead
coefficient one unit off makes it fail.

In fixed point the two sweeps differ where they round and saturate:

* The serial sweep floors pt_j, so a right shift of a small negative word
  gives -1, and saturates it at 18 bits. The look-ahead sweep rounds sc_ij
  and saturates it at 18 bits, 8 in Q3.14. Against the exact sweep from the
  same state, on the burst-end stream of the solver vectors, the serial sweep
  is off by up to 9.7 LSB of pi after an exponent fall and the look-ahead
  sweep by up to 1.6 LSB on that stream (``test_lookahead_sweep_is_within_three_lsb_of_the_exact_sweep``
  and its counterpart on the serial sweep, which must fail).
* Rows 1 and 2 see row 0 through w1, w2 and three rounded coefficients
  instead of through the rounded pi_0. On colored noise this costs a little,
  2.35 LSB at worst against the exact sweep where the serial sweep reaches
  1.71 LSB.
* Where E rises by many bits in one sample, at the first samples after
  silence, the serial sweep saturates pt at 32 and the look-ahead sweep sc at
  8. The state of the last sample is then far from the solution in both, and
  the two converge together over about 20 samples.

Words and rounding
~~~~~~~~~~~~~~~~~~

=====================  =====  ========  ==========================================
Word                   Width  Format    Rounding
=====================  =====  ========  ==========================================
sc_ij                  18     Q3.14     half up for dE < 0, saturated at 18 bits
la_12, la_13, la_23    18     Q3.14     once, half up, saturated at 18 bits
v1, v2, part1..3       38     Q.26      none, exact
w1, w2                 18     Q5.12     half up at bit 14, saturated
pi_0..3                18     Q5.12     half up at bit 14, saturated, as before
look-ahead sum         38     Q.28      none, exact (sc * 2^14 - product)
=====================  =====  ========  ==========================================

A complex product of the sweep is at most 2^35 per part, and every row sums
at most three of them and U < 2^27, so 38 bits hold every row sum exactly.
The look-ahead sum is at most 2^35 + 2^31 per part.

The scaler takes dE clamped to -18..18, as the amount 18 - dE in 0..36. That
changes no sc, because a rounded right shift by 18 of an 18-bit word is zero
and a left shift by 18 saturates every nonzero word. The clamp at -17 of the
serial rescale would not do for sc: a rounded right shift by 17 still gives
+-1 for ``|rho| >= 2^16``. pt is floored, where -17 and -18 give the same word.

w1 and w2 hold the partial sums of row 0, which can reach about three times
the range of pi_0 when the pi words are near full scale with alternating
signs, as a strongly colored window gives with a small delta. They then
saturate where the serial sweep has no saturation, and pi_1..3 leave the
serial sweep by thousands of LSB (see Known limits). With delta = 2^30 no w
came near its limit on OFDM at -15 dBFS.

The error of the look-ahead sweep against the exact sweep from the same state
grows with the state words, because the look-ahead coefficients are rounded
once. Where nothing saturates, the term of that rounding in pi_1 is bounded
by ``(2^-15 + e_sc (1 + |rho_10|_1)) (|pi_2(m-1)|_1 + |pi_3(m-1)|_1)`` LSB, with
``|z|_1 = |re| + |im|`` in LSB and e_sc = 2^-15 for dE < 0 and zero otherwise,
and pi_2 carries the same form with ``|pi_3(m-1)|_1`` and rho_21 times the error
of pi_1. The 1.6 LSB of the burst-end stream below is therefore a figure of
that stream. Other streams reach 4.2 to 8.5 LSB without any saturation.

Sweep
~~~~~

The sweep runs on two complex multiplier groups, X and Y, four MULT18X18D
each, and two row adders, one per group. Each line is a multiplier cycle, and
the adders of the next line take its products.

=====  ===========================  ===========================  ============  ============
tok    Group Y product              Group X product              Y adder       X adder
=====  ===========================  ===========================  ============  ============
18     sc_01 pi_1(m-1)
19     la_12 pi_2(m-1)                                           v1
20     sc_02 pi_2(m-1)              rho_10 w1                    part1
21     la_23 pi_3(m-1)              la_13 pi_3(m-1)              v2            part1
22     sc_03 pi_3(m-1)              rho_20 w2                    part2         pi_1
23     rho_31 pi_1                  rho_21 pi_1                  pi_0          part2
24                                  rho_30 pi_0                  part3         pi_2
25                                  rho_32 pi_2                                part3
26                                                                             pi_3
=====  ===========================  ===========================  ============  ============

* Each row adds one product per adder cycle. Rows 1 to 3 start in adder Y
  and end in X, whose partial sum register takes the sum of Y in tok[20],
  [22] and [24] and its own sum otherwise. Row 0 stays in Y, which keeps v1
  and v2 in a register of their own.
* A step forms part + ~first + (second ^ flip), which is the row sum less
  1 + flip. The partial sum that starts a row carries these constants for all
  of its steps and 2^13 for the rounding, so every sum that is read as a word
  is exact: 8196 and 8197 (real, imaginary) for row 1, 8197 and 8196 for
  row 2, 8198 and 8195 for row 3, and U + 8193, 8194 for v1. v1 and v2 take
  their 1 and 2 again when they start the next step of row 0. Conjugated
  coefficients (below the diagonal) set flip on the real part and clear it
  on the imaginary part, so no negation follows a multiplier.
* A word of this sample enters a multiplier from the adder flags, through the
  saturation LUT, in the cycle after its adder. The state port of X chooses
  between the flags of X and of Y, and that of Y between the flags of X and
  the state registers.
* pi_1, pi_0, pi_2 and pi_3 are written into state registers in tok[23],
  [24], [25] and [27], cleared by a path reset. pi_2(m-1) and pi_3(m-1) come
  from the flags of X when the last sample was taken exactly six cycles
  before (tok[19] with tok[25], tok[21] with tok[27]), and from the state
  registers otherwise. pi_1(m-1) and the second reads of pi_2(m-1) and
  pi_3(m-1) always come from the state registers. The rescale for g takes
  its words the same way.
* X loads its six coefficients into a shift chain in tok[19]. Y takes a
  register loaded a cycle ahead, except la_23, which is complete at the end
  of tok[20] and enters through a LUT that ORs it in.

Coefficients
~~~~~~~~~~~~

The normalization multipliers load sig_1 and sig_2 first, from the lag
shifter of E(m-k), then the three rho0 that need u(m), and sig_3 last from
lag 3 held since tok[10]. The coefficients are then ready as the sweep needs
them.

=========  ================================================================
tok        Coefficients of sample m
=========  ================================================================
8, 9       sig_1, sig_2 into the normalization multipliers
10..12     rho0_2, rho0_3, rho0_1 into the normalization multipliers,
           and the scaler shifts rho0_1(m-1), rho0_2(m-1), rho0_1(m-2)
13         sig_3 into the normalization multipliers, out in tok[16]
13..15     rho0_2, rho0_3, rho0_1 out and into the scaler
11..16     sc_12, sc_13, sc_23, sc_02, sc_03, sc_01 registered
14, 15     conj(sig_1) sc_02 on the coefficient multipliers (real part
           products, then imaginary), la_12 in tok[15..16]
16, 17     conj(sig_1) sc_03, la_13 complete at the end of tok[18]
18, 19     conj(sig_2) sc_03, la_23 complete at the end of tok[20]
=========  ================================================================

* The scaler takes two cycles. The first shifts {rho, 19'b0} right by the
  amount, keeps the half bit h and compares the word with the limits of a
  left shift through a mask of the bits that a shift by dE moves out. The
  second saturates and adds h. The history words are registered a cycle
  ahead, and rho0_1(m-1) comes from the normalization output itself when the
  last sample was six cycles before.
* sc_02 is complete at the end of tok[14], a cycle after la_12 needs it. The
  real part products of la_12 take the saturated word t of the first cycle
  instead, and the partial sum of that la adder cycle takes conj(sig_1) h off
  (for the real part, h_re sig_1,re + h_im sig_1,im), which is exact.
* The la adder is a ``solver_step`` with sc * 2^14 + 2^13 and the constants
  of the step in its partial sum.
* Histories shift once per sample: sig_1 in tok[13] (three deep), sig_2 in
  tok[16] (two deep), rho0_2 in tok[13] and rho0_1 in tok[15] (two deep).
  sig_1, sig_2 and sig_3 of the sample are registered when they leave the
  normalization. Every reader stays inside the window of its history, and
  every coefficient register is read at most six cycles after it is written.
  The copies cost 468 flip-flops beyond the words themselves: the three
  sig_1 and two sig_2 history stages, rho0 histories of three complex words
  and the chain of X.

Loop coefficient
~~~~~~~~~~~~~~~~

g = sum rh_(j+1) pt_j is formed as twelve Karatsuba products on two LUT
multipliers (``solver_kmul``, 19 x 18 bits), with coefficient c = rh_(j+1)
and state s = pt_j: K1 = s_re (c_re + c_im), K2 = c_re (s_im - s_re),
K3 = c_im (s_re + s_im), re = K1 - K3 and im = K1 + K2. Each product reaches
its own sum three cycles after its operands, and no cycle gives two products
to one sum.

=====  ==============  ==============
tok    Multiplier a    Multiplier b
=====  ==============  ==============
19     K1, j = 1       K2, j = 1
20     K1, j = 0       K3, j = 1
21     K1, j = 2       K2, j = 0
22     K3, j = 0       K2, j = 2
23     K1, j = 3       K3, j = 2
24     K2, j = 3       K3, j = 3
=====  ==============  ==============

The sums of K1, K2 and K3 are complete at the end of tok[27], with the
rounding constant in the K1 sum. The entry forms re and im, rounds and
saturates them on its way into the handoff RAM in tok[28]. pt_3 is shifted
in tok[22], from the flags of X in tok[21] when the last sample was six
cycles before, so its products start in tok[23].

Multipliers
-----------

The solver uses 15 MULT18X18D at 24 taps and 13 at 26 taps, as before the
look-ahead loop. The device has 156 and the design uses all of them in the
field image, so the twelve real products of the look-ahead coefficients come
from the two MULT18X18D that formed g, and g moves to two LUT multipliers.
g is off the loop, while the look-ahead coefficients are on the latency path
from u(m) to the sweep, where a LUT multiplier would add cycles.

=============  =======  =======  ==================================================
Group          24 taps  26 taps  Products per sample
=============  =======  =======  ==================================================
correlation    3        3        P_0..5 as Karatsuba (16-bit operands, so the sums
                                 fit 18 bits), M[16:0] * y0 in the slot that P_0
                                 leaves free
sweep X        4        4        six complex products, tok[20..25]
sweep Y        4        4        six complex products, tok[18..23]
look-ahead     2        2        la_12, la_13, la_23, 12 real products
normalization  2        LUT      sig_1..3, rho0_1..3, 12 real products
g              LUT      LUT      12 Karatsuba products on two ``solver_kmul``
MULT18X18D     15       13
LUT products   2        4        g (19 x 18), and the normalization at 26 taps
                                 (18 x 17, ``solver_lmul``)
=============  =======  =======  ==================================================

The real products per sample rise from 90 to 102. The Newton step needs
M * y0 and y0 * hs. M has its top bit set, so M * y0 = y0 * 2^17 + M[16:0] *
y0, which fits one multiplier slot left free by P_0. Lag 0 uses the same
Karatsuba operands as the other lags with x(m) as the lag, where the real part
is exactly x_re^2 + x_im^2 and the imaginary part is zero. Over all 2^17
mantissas hs - 2^17 lies in -255..256 and u stays below 2^17, so y0 * hs = y0
* 2^17 + y0 * d needs only a 17 x 10-bit product in LUTs. The last of its
rows adds y0 * 511, which is y0 * 2^17 less the y0 * 256 of the offset, so u
is the top part of the row sum in tok[9].

The ceiling of M[16:0] y0 / 2^17 needs to know whether the low 17 product
bits are zero. That holds exactly when the trailing zeros of the two operands
add up to 17 or more, which is decided from the operands in tok[6]. The seed
table keeps the trailing zeros of every seed beside it, because the block RAM
output leaves no time to count them.

Gated carry-chain cells
-----------------------

The LUT products and the window sums are built from CCU2C cells whose LUTs
do more than the plain adder that synthesis maps. A CCU2C half passes the
carry on when its LUT output (the propagate) is high, and otherwise generates
the value of the same LUT with inputs C and D low. For a sum X(A, B) + Y(C, D)
with Y(0, 0) = 0 that value is X, which is the correct carry whenever the two
addends agree. The gates of the addends therefore cost no LUT of their own:

* ``solver_and_add`` adds (a & m) + (c & n). With c = 2a it forms two rows of
  a product at once, a * b[2k] + 2a * b[2k+1]. ``solver_lmul``,
  ``solver_kmul`` and the Newton step build their rows with it.
* ``solver_acc_add`` forms (keep ? acc : start) + (value ^ minus) + minus. A
  lowest extra position adds 1 + minus, whose carry is the + 1 of a
  subtraction. It takes the leaving product off the window sums and adds
  y0 * 511 to the last Newton row.
* ``solver_step`` is one LUT4 per bit for the sum and one for the carry of a
  carry-save level, placed as LUT4 cells because the mapper otherwise splits
  them to share the inverted product bits, then one chain for the sum and
  two for its bounds (``solver_bound``), sum - 2^31 and sum + 2^31, whose
  signs say whether the rounded word saturates. The constant enters only
  bits 31..37, through a second carry-save level that settles while the
  carry ripples up the low bits.

``make solver-cells`` checks these cells and the LUT forms of ``solver_lmul``
and ``solver_kmul`` against their arithmetic (see Verification).

The lag and mantissa shifters take E <= 39, which holds because Q has 40
bits. With e[4] set, e[5] is then clear, so the top bits of their 32 step
need no choice.

Loop timing
-----------

The loop paths are a multiplier cycle (fabric register, state port LUTs,
MULT18X18D A or B setup to its output register) and an adder cycle
(MULT18X18D clock to P, carry-save LUT4, chain and bound chains, the choice
of the partial sum register). Off the loop, three paths have no spare cycle:
the first scaler cycle (choice of word, shift and limit compare), la_23 from
its adder into the Y coefficient port, and u(m) from the last Newton rows.
The measured figures are in Resources and timing.

Latency and the handoff crossing
--------------------------------

The handoff RAM is written in clk_slv and read in clk_cxl without a
synchronizer. The bound below replaces it. The distributed part is read at
entry_index into the entry register. The nine block RAMs register
entry_index on the same clk_cxl edge and drive their bits of ``entry``
straight from their outputs, so the whole entry changes one cycle after
entry_index as before. The low four tag bits of a written entry equal its
address and are rebuilt from entry_index.

* A feed write at a clk_cxl edge is seen through the two-flop Gray pointer
  synchronizer and the sample is registered at most 3 clk_slv cycles later,
  4 if the first flop resolves late.
* The six-cycle spacing can hold a sample back by the jitter of that
  synchronizer, one cycle, and the delay does not accumulate.
* From the take to the RAM write the pipeline is 29 cycles.
* The feed to RAM write latency is therefore at most 34 clk_slv cycles
  (369 ns), against the 6 samples (36 cycles, 391 ns) that the feed offset
  K = 7 leaves.

The canceller feeds x(n+8) in phase 3 of sample n and reads the entry of
sample m in phase 3 of sample m-2, which loads the entry register at the
end of that phase, 48 clk_cxl cycles (391 ns) after the feed write. The
entry is then stable for at least 22 ns before it is read (54 ns with the
serial loop), more than the routed RAM-to-register delay (see the run
records). Entry m mod 16 is next written for sample m+16, which is fed during
sample m+8 and written at least 29 clk_slv cycles later, long after sample m
has been read. The testbench feeds and reads at those phases, measures the
latency of every entry (at most 31.9 clk_slv cycles in the unit cases at the
canceller's phases) and asserts that every entry read carries the tag of its
index.

An entry not written since the last path reset returns the inverted low index
byte as its tag, from a valid bit per entry that the reset clears.

delta is taken into a clk_cxl register while the path is in reset, when the
FIFO is empty, and the solver reads it in tok[3] of every sample. It is
therefore stable for at least seven clk_slv cycles before its first use after
a reset. The testbench asserts that it never changes while a sample is in the
solver.

Reset
-----

A path reset clears the window sums, the x history, the E, u, rho0 and sig
histories, the state registers pi_0..3, the sample tokens and the handoff
valid bits at once. The first sample after a reset therefore starts from
p(m-1) = 0 and E(m-1) = 0, as the model does. Its sc and la words may
saturate, but they multiply zero state words only. The adder flags and
partial sums are not cleared. After a reset no sample was taken six cycles
before, so no port takes the flags of an earlier sample. The
product store is RAM without a reset. A fill counter masks its entries until
L samples have been written after the reset, which gives the same sums as
clearing it with L writes. The store slot counter restarts at zero.

Verification
------------

``make solver-sim`` (``solver-sim-field`` for 26 taps) generates vectors from
the bit-exact model (``sweep="lookahead"``) and replays them through
``solver_path`` in Icarus Verilog, with clk_cxl and clk_slv at their exact
4:3 ratio. The cases are:

=========  ================================================================
Case       Content
=========  ================================================================
model      the solver vectors of ``python3 -m model.vectors``, two segments
           with a path reset between them
stream     colored noise, full-scale random, extreme values, a tone, a quiet
           tail
burst      bursts that stop to silence and to one-LSB values
tail       loud stretches and single loud samples, each followed by a
           one-LSB tail with delta = 1, so dE falls to -18 and below
reset      three path resets in mid-stream with new delta values
gaps       missing feed samples, so samples start more than six cycles apart
phase      the reset case at another clock phase, with the feed in phase 0
           and the read in phase 7, so the first feed after each reset
           comes in the first clk_cxl cycle after it
midreset   the reset case with every reset 16 clk_slv cycles after the last
           slot, which must find the last sample inside the sweep
jitter     the gaps case with some feeds one to four clk_cxl cycles late,
           which must take some samples exactly seven cycles apart
corrupt    one expected entry with a flipped bit, which must fail
=========  ================================================================

Every entry is compared bit-exactly with the model, every read checks its
tag, and after each reset one unwritten entry must read with a wrong tag. The
testbench also counts the spacing of the samples and the saturating cases
that the vectors reach (rh spill, saturated pt, pi, sc and la, dE <= -17).
The rho0 and sig saturations cannot act, because rh is at most 2^17 in
magnitude and u is below 2^17, so they are not counted. Vectors from the
serial sweep fail the compare on the first stream case.

``make solver-cells`` simulates the placed forms of ``solver_and_add``,
``solver_acc_add`` (with and without the + minus), ``solver_step`` (with
``solver_bound`` and its full sum), and the LUT forms of ``solver_lmul`` and
``solver_kmul`` on the cell models of the installed yosys, with 10,000 random
vectors and the extreme operands, and compares them with their arithmetic. A
second run with one spoiled expected value must fail. The cells of the serial
core's ports and row sums are swept as the serial solver document describes. The behavioural forms
that ``solver-sim`` uses are the same expressions as the arithmetic of this
check.

Resources and timing
--------------------

Synthesis of ``solver_path`` alone (``make solver-ooc`` and
``solver-ooc-field``, yosys synth_ecp5 -nowidelut) at 485560f:

===============  =========  =========  ==========================================
Cell             24 taps    26 taps    Notes
===============  =========  =========  ==========================================
LUT4             4,905      4,907
CCU2C            1,420      1,732      carry chains, two LUT4 positions each
TRELLIS_DPR16X4  67         67         handoff RAM and feed FIFO, six positions each
TRELLIS_FF       5,297      5,592
DP16KD           6          6          product store (2), seed table (1), handoff (3)
MULT18X18D       15         13
===============  =========  =========  ==========================================

At 24 taps that is 7,745 LUT4 positions (8,657 TRELLIS_COMB in nextpnr),
against 4,971 (5,229) for the serial loop at 14eba30, and 9,407 TRELLIS_COMB
at 26 taps against 5,972. The growth of about 3,400 logic cells per solver is
four to five times the estimate of 600 to 900 positions. Over four paths it
is about 13,700 logic cells, which does not fit the field image (92% of the
logic cells with the serial loop) and is not expected to fit the release
image either. ``make solver-area`` at 485560f charges the most positions to
the pt rescale, the look-ahead adder and its partial sum, the Karatsuba
operand choice and the three g sums, the coefficient chain of X and the
scaler, each 140 to 300 positions, besides the five ``solver_step`` cells
(about 215 positions each) and the two ``solver_kmul`` (about 280 each).
Most of these are behavioural choices of operands that the placed cells of
the serial loop had folded into carry-chain LUTs. The area is listed as a
known issue.

Out of context at 485560f (``make solver-ooc SLV_SEED=1..4``) the solver
closes clk_slv at 128.52, 130.43 and 128.34 MHz on seeds 2 to 4 and at 122.76
MHz on seed 1, against the aim of 123 MHz, and the field image at 125.98 MHz
on seed 1. No path of the sweep is a worst path. The worst paths are the
mantissa shifter into the seed table address (7.67 to 8.15 ns), which is
unchanged from the serial RTL, and the pt rescale. The run record of the
solver's out-of-context timing has the paths and the fixes on the way.

Known limits
------------

* delta = 0 is outside the arithmetic (Q could be zero). The RTL then
  returns E = 0 and a seed for a zero mantissa; it is not tested.
* ``solver_mult`` and the DSP form of ``solver_lmul`` use the shared
  ``dsp_mult18`` cell, and the sweep and look-ahead multipliers
  ``dsp_mult18_reg``. Their behavioural forms in simulation stand for the
  MULT18X18D with input registers (and the output register in
  ``solver_lmul``) and with the output register alone. ``solver-sim``
  runs the DSP form of ``solver_lmul`` at 24 taps and the LUT form at 26
  taps. The solver's netlist is simulated only inside the whole design, by
  the netlist smoke test with the MULT18X18D stand-in of
  ``tb/top/gate_models.v``. The placed CCU2C and LUT4 cells are checked alone
  (``make solver-cells``).
* w1 and w2 saturate at 18 bits where the serial sweep has no saturation.
  On strongly colored input with delta = 4096 (pole 0.95 and 0.99) and on a
  tone, silence, tone stream with delta = 1, pi then leaves the exact sweep
  from the same state by 2,259 to 36,434 LSB, where the serial sweep stays
  within 2.2 LSB. Both sweeps are equally far from the solution of each
  sample on those runs, and the effect on ERLE was not run. No w came near
  its limit with delta = 2^30. One integer bit more in w (Q6.11) removes the
  large errors and raises the burst-end error to 3.8 LSB, over the 3 LSB bar
  of its model test. The release keeps Q5.12.
* Without any saturation the look-ahead sweep is off the exact sweep by up to
  1.6 LSB on the burst-end stream of its model test and by 4.2 to 8.5 LSB on
  four other streams (a solver vector segment, colored noise, a tone after
  silence), within the bound of Words and rounding.
* Every word of the entry below E comes from the block RAM outputs, 4.25 ns
  after the clk_cxl edge (``DP16KD:REGMODE_B=NOREG`` in the Trellis timing
  data) instead of 0.4 ns from a flip-flop. These words feed only the capture
  registers of the canceller in phase 4, and that path is timed only in the
  whole design (``runs/flow/place-and-route-2.rst`` for pi_0..2). E and the
  tag stay in distributed RAM, because the canceller takes them through its
  shift and tag logic in the cycle they arrive. The 216 bits of pi_3, rh_2..5
  and g moved from 54 distributed RAMs to six block RAMs to save logic cells
  in the field image.
* ``TAPS`` may lie from 4 to 31, and only 24 and 26 are built and tested.
  Below the order P = 4 the window holds fewer samples than the projection
  has rows, and the matrix is held only by delta. The product store keeps 32
  slots of eight lags and its slot counter compares with TAPS[4:0], which
  reads zero at 32, so we stop at 31. The mantissa path relies on Q < 2^37
  (r_0 < 32 * 2^31 and delta < 2^32), which holds over the whole range.
  Other values stop the elaboration of ``solver_core`` on a module that does
  not exist (``solver_taps_outside_4_to_31``).
* Samples are taken at least six clk_slv cycles apart, which is exactly the
  feed rate because clk_slv and clk_cxl come from one PLL. With unrelated
  clocks the feed FIFO would fill.
* The entry is written 29 cycles after the take, three more than with the
  serial loop, and is stable for at least 22 ns before the canceller reads
  it, against 54 ns before.
* The look-ahead solver takes about 3,400 more logic cells than the serial
  one (see Resources and timing), so four of them do not fit the field
  image.
