Projection solver
=================

The solver of one path (``solver_core``) runs in clk_slv and produces the
handoff entry of every sample from the reference x(m) alone, as in the Solver
section of the canceller arithmetic document. ``solver_path`` wraps it with the
16-entry feed FIFO from clk_cxl (``async_fifo``) and the 16-entry handoff RAM
that the canceller reads in clk_cxl. The RAM keeps pi_0..2 in three DP16KD and
the rest of the entry in distributed RAM. ``TAPS`` sets the window length L (24
in the release image, 26 in the field image).

The sections up to Loop timing describe the serial loop that the RTL builds,
in which one cycle holds a product and a row sum. The section Look-ahead loop
describes the loop that replaces it, with two cycles per step, and the
arithmetic that the model carries for it.

Schedule
--------

A sample is taken from the feed FIFO when the FIFO is not empty and the last
sample was taken at least six cycles before. A token shift register then marks
offset t after the take as ``tok[t]``, and every operation of the sample
happens at a fixed offset. Each resource (multiplier, register, adder) is used
by one sample within a window of at most six offsets, so two samples six or
more cycles apart never meet on a resource. Values that a sample needs longer
than six cycles are copied forward in per-sample registers (``exponent_b`` to
``_d``, ``index_a`` to ``_d``) or read from a delay line at a fixed stage.

History words shift once per sample at a fixed offset p. A reader at offset q
with p - 5 <= q <= p sees the previous sample as the newest entry, and one with
p < q <= p + 6 sees its own sample, whatever the spacing of the samples. Every
history read in the RTL stays inside this range. The x history is the
exception. It is a ring of six words read at ``past[0]``. x(m) replaces
x(m-6) there when the sample is taken, and the ring turns in tok[0..4], so
``past[0]`` holds x(m-k) in tok[k] and the ring is in order again for the next
sample.

Operands that several offsets take in turn come from shift chains where that
is cheaper than a multiplexer. The normalized lags rh_now enter a free-running
delay line (``rh_line``, 17 stages) in every cycle, so lag k of a sample sits
in stage t - 6 - k in tok[t]. The rho0 products read stage 4, g reads stages
8, 10 and 12 and the entry reads stages 13 to 16. pt_0..3 come from a chain
(``pt_q0`` to ``pt_q4``) for g and the sweep.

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
6            seed y0, Newton product M[16:0] * y0 enters correlation
             multiplier 1
7            d = hs - 2^17, which lies in -255..256
8..9         y0 * (d + 256) on gated carry-chain rows
10           u = y0 + floor(y0 * d / 2^17), u history shifts
5..10        rh_1..5 (shift, then round and saturate)
7..10        lags 1..3 scaled by E(m-k) for sig
8..13        sig_1..3, then rho0_1..3 enter the normalization multipliers
             (three cycles)
14..17       pt_0..3 = sat(lsh(pi(m-1), dE), 18), into the pt chain
15..21       off-loop products of the sweep, partial row sums
18           step A, pi_0(m)
20, 21, 22   steps B, C and D, pi_1..3(m)
15..20       g products enter the coefficient multipliers
17..23       g sums, im after tok[20], re after tok[22]
24           entry registered, written into the handoff RAM at the end of
             tok[25]
===========  ===============================================================

The sweep of sample m and the rescale for sample m+1 close the recursion in
six cycles: A in tok[18], the free cycle tok[19], B, C and D in tok[20..22],
and the rescale of pi_3 in tok[23], which is tok[17] of the next sample when
samples are six cycles apart.

Multipliers
-----------

The solver uses 15 MULT18X18D at 24 taps and 13 at 26 taps. The 13 of the
first four groups are busy in all six cycles of a sample.

=============  =====  ====================================================
Group          Count  Products per sample
=============  =====  ====================================================
correlation    3      P_0..5 as Karatsuba (16-bit operands, so the sums
                      fit 18 bits), M[16:0] * y0 in the slot that P_0
                      leaves free
loop           4      rho_12 pt_2, rho_03 pt_3 (step A), rho_20 pi_0,
                      rho_10 pi_0 (B), rho_21 pi_1 (C), rho_32 pi_2 (D)
fresh          4      rho_01 pt_1, rho_02 pt_2, rho_13 pt_3, rho_30 pi_0,
                      rho_23 pt_3, rho_31 pi_1
coefficient    2      g: four complex products as 12 Karatsuba products,
                      K1 and K2 for j = 0..3, then K3 for j = 0..3
normalization  2      sig_1..3 and rho0_1..3, real and imaginary part,
                      at 24 taps only
=============  =====  ====================================================

With coefficient c = rh_(j+1) and state s = pt_j, the g products are
K1 = s_re (c_re + c_im), K2 = c_re (s_im - s_re) and K3 = c_im (s_re + s_im).
Multiplier a forms K1 for j = 0..3 and then K3 for j = 0, 1, and multiplier b
forms K2 and then K3 for j = 2, 3, so each port has at most two sources. Two
accumulators collect K1 - K3 (j = 0, 1) and K2 - K3 (j = 2, 3), whose sum is
im = K1 + K2 after tok[20] and re = K1 - K3 after tok[22].

Karatsuba for every off-loop product would need 69 of the 78 slots, but that
does not schedule: rho_20 pi_0, rho_30 pi_0 and rho_31 pi_1 must be
complete one cycle after pi_0 or pi_1 appears, and a Karatsuba pre-sum of pi
would sit on the loop. We therefore give the sweep two full complex
multipliers (loop and fresh) that take the loop adder directly, and fill
their free cycles with the products of pt. The Karatsuba sums of g are 19
bits wide, so the multiplier takes s >> 1 and the dropped bit is added back
as s[0] * y.

The Newton step needs M * y0 and y0 * hs. M has its top bit set, so
M * y0 = y0 * 2^17 + M[16:0] * y0, which fits one multiplier slot left free
by P_0. Lag 0 uses the same Karatsuba operands as the other lags with x(m) as
the lag, where the real part is exactly x_re^2 + x_im^2 and the imaginary
part is zero, so the second multiplier is not needed in tok[0]. Over all 2^17 mantissas hs - 2^17 lies in -255..256 and u stays below
2^17, so y0 * hs = y0 * 2^17 + y0 * d needs only a 17 x 10-bit product in LUTs,
the clamp of u at 2^18 - 1 never acts, and u is kept at 17 bits.

The normalization (sig_1..3 and rho0_1..3, 12 real products) runs on two
three-cycle multipliers (``solver_lmul``), one per part. At 24 taps the
device has one spare pair of MULT18X18D per solver, so ``SCALE_DSP`` (set
when ``TAPS`` is 24 or less) builds them on MULT18X18D with input and output
registers and rounds the product in a fabric register. The 26-tap image
uses every MULT18X18D of the device and keeps the LUT form described below.
Both forms give round(a * u / 2^17) three cycles after the operands, so the
schedule is the same.

Gated carry-chain cells
-----------------------

The LUT products and the g sums are built from CCU2C cells whose LUTs do
more than the plain adder that synthesis maps. A CCU2C half passes the carry
on when its LUT output (the propagate) is high, and otherwise generates the
value of the same LUT with inputs C and D low. For a sum X(A, B) + Y(C, D)
with Y(0, 0) = 0 that value is X, which is the correct carry whenever the two
addends agree. The gates of the addends therefore cost no LUT of their own:

* ``solver_and_add`` adds (a & m) + (c & n). With c = 2a it forms two rows of
  a product at once, a * b[2k] + 2a * b[2k+1]. The LUT form of ``solver_lmul``
  sums eight such rows in a tree and adds the row of b[16] together with the
  rounding constant, and the Newton step uses five rows for y0 * (d + 256).
* ``solver_acc_add`` forms (keep ? acc : start) + (value ^ minus) + minus, the
  accumulator step of the g sums. A lowest extra position adds 1 + minus,
  whose carry is the + 1 of a subtraction. The same cell takes the leaving
  product off the window sums and y0 * 256 off the last Newton row.
* ``solver_or_add`` forms (a | b) + (value ^ minus). The partial row sums of
  the sweep (``solver_row_sum``) are two such inverting chains per part, and
  the first one ORs two gated halves of its base, so the choice of base
  costs one LUT level less.

``make solver-cells`` checks these cells, ``solver_row_sum``, the LUT form of
``solver_lmul`` and the placed LUT cells of the loop step and the ports
against their arithmetic (see Verification).

The lag and mantissa shifters take E <= 39, which holds because Q has 40
bits. With e[4] set, e[5] is then clear, so the top bits of their 32 step
need no choice.

The row sums and the loop adder are 38 bits wide (``SUM_W``). A complex
product of the sweep is at most 2^35 in magnitude per part, and a row sums
at most three of them and U < 2^27, so every row sum is exact.

Loop timing
-----------

The loop state sits in the input registers of the loop multipliers. One step
is the multiplier (3.05 ns from its input register clock to P), a carry-save
level, one carry chain, and the saturation into the next input register:

* The carry-save level is one LUT4 per bit for the sum and one for the
  carry, taking the partial row sum, both products and the conjugation
  straight from the multipliers. These are placed as LUT4 cells
  (``solver_step``), because the mapper otherwise splits them to share the
  inverted product bits.
* Beside the chain of the sum, two chains compute sum - 2^31 and sum + 2^31
  (``solver_bound``). The constant enters only bits 31..37, through a second
  carry-save level that settles while the carry ripples up the low bits.
  Their signs say whether the rounded word saturates. One pair serves every
  destination of a part (both multiplier ports, the rescale source and the
  pi registers). A pair for each destination was tried and bought no timing
  once the rest of the solver had shrunk (see the area run record).
* Each bit of the next operand is two LUT4 and a PFUMX in one slice
  (``solver_port``): the saturated sum on one side, the other operands of
  that port on the other, chosen by a registered take signal. The LUT on the
  other side also gates the last of those operands, so the choice in front
  of it has one source less. The loop and fresh ports take their other
  operands from one register each, loaded a cycle ahead and zero when not
  in use, and rho0_1..3 reach it straight from the normalization output.

Conjugated rho (rows below the diagonal) is handled by inverting product
terms inside the carry-save LUTs, with the constants folded into the
registered partial sums, so no negation follows a multiplier.

pi_1..3 of one sample are rescaled for the next sample in the cycle after
they are written, when samples are six cycles apart, so that path is as
tight as the loop. The rescale source register takes them from the loop
adder through a ``solver_port`` cell. dE is held from tok[5] as the shift
amount 18 - clamp(dE, -17, 18), which changes no pt, because a right shift
by 17 leaves only the sign and a left shift by 18 saturates every nonzero
value. The two saturation thresholds of a left shift are decoded from it
once per sample, the thresholds are compared on carry chains, and the
rescaled value enters port a of the multipliers through a
``solver_shift_port`` cell. Both
directions are one right shift of {source, 18'd0} by that amount.
The held operands of port a are two registers, each zero while the rescaled
pt is taken, which the spare input of the port LUT ORs in. Products that
start from a rescaled pt swap their operands for this. All of them are
unconjugated, where the exchange of the two cross products does not change
the sum.

Look-ahead loop
---------------

The serial step above holds a product and a row sum in one cycle, about 10
ns. The multiplier takes 3.05 ns from its input register to its product and
the route to the carry-save level 1.41 ns, before the carry chain and the
saturation start. The solver therefore closes clk_slv at 93.1 to 104.2 MHz
alone against the 123 MHz aim, and no floorplan gives back 2 ns. The
look-ahead loop below replaces it. It gives every product of the loop a cycle
of its own.

* In a multiplier cycle the operands leave fabric registers, pass one LUT
  level (the saturation and the choice of operand, the ``solver_port`` cell
  moved to this side of the register) and enter a MULT18X18D without input
  registers, whose output register takes the product (``REGS=OUTPUT`` in the
  Trellis timing data).
* In the adder cycle that follows, the row sum of that product and a
  registered partial sum is formed on the carry-save level and one carry
  chain with its two bound chains. The register takes the sign, sum[30:14]
  and the two bound signs, which are the inputs of ``solver_port`` today.

A step then takes two cycles and a sample holds three steps. The serial
sweep needs four dependent steps and the rescale of pi_3 in the same six
cycles, so we rewrite the sweep twice, both times exactly:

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
this sweep as ``SolverCore(..., sweep="lookahead")`` and ``FastSolver``, bit
for bit. Its default stays the serial sweep of the RTL in the tree, so that
the unit and top-level testbenches keep comparing against it until the RTL of
this loop replaces it.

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
the loop, and its rescale stays as it is.

Fewer look-ahead coefficients do not schedule. pi_2(m-1) leaves the loop one
step before pi_3(m-1), so with la_13 alone (row 1 from v2, row 2 from pi_0)
the multiplier cycle after pi_3(m-1) would hold rho_10 w2, la_13 pi_3(m-1)
and sc_03 pi_3(m-1), three complex products on two groups, and rows 1 and 2
would each add two products in one adder cycle. ``python3
tb/unit/solver/sweep_schedules.py --check`` places the twelve products on
two complex multiplier groups over six cycles, with one product per adder
cycle and row and two row adders. It finds no schedule for the serial sweep,
for la_13 alone, for la_13 with la_23 and for la_12 with la_13, and exactly
one for the three coefficients above, the schedule below. With a third group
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

In fixed point the two sweeps differ only where they round and saturate:

* The serial sweep floors pt_j, so a right shift of a small negative word
  gives -1, and saturates it at 18 bits. The look-ahead sweep rounds sc_ij
  and saturates it at 18 bits, 8 in Q3.14. Against the exact sweep from the
  same state, on the burst-end stream of the solver vectors, the serial sweep
  is off by up to 9.7 LSB of pi after an exponent fall and the look-ahead
  sweep by up to 1.6 LSB (``test_lookahead_sweep_is_within_three_lsb_of_the_exact_sweep``
  and its counterpart on the serial sweep, which must fail).
* Rows 1 and 2 see row 0 through w1, w2 and three rounded coefficients
  instead of through the rounded pi_0. On colored noise this costs a little,
  2.35 LSB at worst against the exact sweep where the serial sweep reaches
  1.71 LSB.
* Where E rises by many bits in one sample, at the first samples after
  silence, the serial sweep saturates pt at 32 and the look-ahead sweep sc at
  8. The state of the last sample is then far from the solution in both, and
  the two converge together over about 20 samples.

The run record of the look-ahead sweep has the figures of
the burst-end, projection-step and campaign runs on both sweeps.

Schedule
~~~~~~~~

The front of the pipeline is unchanged up to u, except that the last two
additions of the Newton step share one cycle, so u(m) is registered in tok[9]
and the normalization can take it in tok[10]. The coefficients are then ready
as the loop needs them. The normalization multipliers load sig_1 and sig_3
first, then the three rho0 that need u(m), and sig_2 last, so that every sig
still finds its u(m-k) in the three history registers.

=========  ================================================================
tok        Coefficients of sample m
=========  ================================================================
8, 9       sig_1, sig_3 into the normalization multipliers
10..12     rho0_2, rho0_3, rho0_1 into the normalization multipliers,
           and the scaler forms sc_12, sc_13, sc_23 from rho0_1(m-1),
           rho0_2(m-1), rho0_1(m-2)
13         sig_2 into the normalization multipliers, out in tok[16]
13..15     rho0_2, rho0_3, rho0_1 out and into the scaler, sc_02, sc_03,
           sc_01 registered in tok[13..15]
14, 15     conj(sig_1) sc_02 on the coefficient multipliers (real part
           products, then imaginary), la_12 real part added in tok[15],
           imaginary part in tok[16]
16, 17     conj(sig_1) sc_03, la_13 complete at the end of tok[18]
18, 19     conj(sig_2) sc_03, la_23 complete at the end of tok[20]
=========  ================================================================

The sweep runs on two complex multiplier groups, X and Y, four MULT18X18D
each, and two row adders, one per group. pi_3(m-1) leaves adder X at the end
of tok[20]. Each line is a multiplier cycle and the adder cycle one later.

=====  ===========================  ===========================  ============================
tok    Group X product              Group Y product              Adders in the next cycle
=====  ===========================  ===========================  ============================
18     rho_30 pi_0 (m-1)            sc_01 pi_1(m-1)              X part3(m-1), Y v1
19     rho_32 pi_2 (m-1)            la_12 pi_2(m-1)              X pi_3(m-1), Y part1
20     rho_10 w1                    sc_02 pi_2(m-1)              X part1, Y v2
21     la_13 pi_3(m-1)              la_23 pi_3(m-1)              X pi_1, Y part2
22     rho_20 w2                    sc_03 pi_3(m-1)              X part2, Y pi_0
23     rho_21 pi_1                  rho_31 pi_1                  X pi_2, Y part3
24     rho_30 pi_0                  sc_01(m+1) pi_1              X part3, Y v1(m+1)
25     rho_32 pi_2                  la_12(m+1) pi_2              X pi_3, Y part1(m+1)
=====  ===========================  ===========================  ============================

* Each row adds one product per adder cycle. Row 1 starts in adder Y
  (tok[20]) and ends in X (tok[22]), rows 2 and 3 the same way, and row 0
  stays in Y, which holds v1 and v2 in a register of their own.
* Every state operand of group X comes from the adder cycle just before it,
  from X itself (pi_2, pi_3, pi_1 in tok[19], [21], [23]) or from Y (pi_0,
  w1, w2 in tok[18], [20], [22]), so the port of X is a choice of two through
  the saturation LUT. Group Y takes the word of X and holds it for a second
  cycle.
* The coefficient port of each group takes a register loaded a cycle ahead,
  as the held operands of the serial loop do. Conjugated coefficients are
  handled by inverting product terms inside the carry-save LUTs, as now.
* g takes pt_1, pt_0, pt_2 and pt_3 from the rescale in tok[17..21] and forms
  its twelve Karatsuba products on two LUT multipliers in tok[18..23], the
  pt_3 products last, so its sums are complete at the end of tok[26].
* pi_3(m) leaves adder X at the end of tok[26]. The entry is saturated in
  tok[27] and written into the handoff RAM at its end.

Three loops take all six cycles:

* pi_3(m-1) in tok[20], la_13 product in tok[21], pi_1 in tok[22], rho_21
  product in tok[23], pi_2 in tok[24], rho_32 product in tok[25], pi_3(m) in
  tok[26].
* pi_2(m-1) in tok[18], la_12 and sc_02 products in tok[19..20], row 1 and v2
  in tok[20..21], then rho_20 w2 and row 2 to pi_2(m) in tok[24].
* pi_1(m-1) in tok[16], held, sc_01 product in tok[18], v1 in tok[19], rho_10
  w1 in tok[20], pi_1(m) in tok[22].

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
at most three of them and U < 2^27, so 38 bits hold every row sum exactly,
as before. The look-ahead sum is at most 2^35 + 2^31 per part.

Multipliers
~~~~~~~~~~~

=====================  ==================  ==================  ============================
Group                  Before, 24 / 26     After, 24 / 26      Products per sample
=====================  ==================  ==================  ============================
correlation            3 / 3               3 / 3               unchanged, 18 slots
sweep                  8 / 8 (loop, fresh) 8 / 8 (X, Y)        12 complex, 48 slots
coefficient (g)        2 / 2               LUT                 g, 12 Karatsuba products
look-ahead             none                2 / 2               la_12, la_13, la_23, 12 real
normalization          2 / LUT             2 / LUT             unchanged, 12 real
MULT18X18D             15 / 13             15 / 13
LUT multipliers        0 / 2               2 / 4               18x17 (normalization),
                                                               19x18 (g)
=====================  ==================  ==================  ============================

The look-ahead coefficients need 12 real products per sample, and no
multiplier of the device is free. They take the two MULT18X18D of g, because
they are on the latency path from u(m) to the loop and a LUT multiplier
would add two cycles there. g is off the loop with four cycles to spare, so
it moves to two LUT multipliers of three cycles, which take its 19-bit
Karatsuba sums directly instead of s >> 1 and the correction of the dropped
bit. The normalization keeps its two forms. Per solver the multipliers stay
at 15 (24 taps) and 13 (26 taps), and the real products per sample rise
from 90 to 102.

Timing, area and latency
~~~~~~~~~~~~~~~~~~~~~~~~

These are estimates from the Trellis timing data of speed grade 8 and the
routed delays of the serial loop in the solver's out-of-context record. No
RTL of this loop exists yet.

===========================  =============================================  ========
Cycle                        Path                                           ns
===========================  =============================================  ========
multiplier                   register 0.40, route 1.1, LUT4 and PFUMX       5.6
                             0.31, route 1.2, MULT18X18D A or B setup to
                             its output register 2.64
adder                        MULT18X18D clock to P 0.58, route 1.24,        6.6
                             carry-save LUT4 0.18, route 1.15, chain and
                             bound 1.71, route 1.0, LUT4 0.18, route 0.6
===========================  =============================================  ========

Both leave about 1.5 ns or more of the 8.13 ns at 123 MHz, against 9.7 to
10.7 ns for the serial step. The operand choice of the adder registers (one of two
partial sums) is the LUT4 of the adder cycle.

Area. The sweep gains a second row adder with bound chains and the scaler,
the look-ahead adder and the coefficient registers, and g gains two LUT
multipliers of about 330 LUT4 positions each, while the shift ports of the
loop, the Karatsuba correction of g and the fresh row sums go. We expect the
solver to grow by 600 to 900 positions from its 4,971 at 24 taps. Over four
paths that is 2,400 to 3,600 positions, which would take the 26-tap image
from 92% to about 95% of the logic cells.

Latency. The pipeline from the take to the RAM write grows from 26 to 28
cycles. The feed to RAM write latency is then at most 33 clk_slv cycles (358
ns) against the 36 (391 ns) that the feed offset leaves, and an entry is
stable for at least 33 ns before the canceller reads it (54 ns now).

The RTL of this loop
~~~~~~~~~~~~~~~~~~~~

* ``dsp_mult18`` needs a form without input registers, with the output
  register, for the sweep and look-ahead multipliers.
* The port cells move to the multiplier side of the adder registers, and the
  rescale ports of the serial loop go. The scaler for sc_ij is one shifter
  per part with rounding and saturation, six words per sample.
* The Newton step forms u one cycle earlier, and g moves to LUT multipliers.
* ``make solver-cells`` covers the new placed cells, ``make solver-sim``
  replays vectors of ``sweep="lookahead"`` (the default of the model moves
  with the RTL), and the out-of-context runs show whether clk_slv closes at
  123 MHz.
* Elaboration fails for TAPS outside 4 to 31 (see Known limits).

Latency and the handoff crossing
--------------------------------

The handoff RAM is written in clk_slv and read in clk_cxl without a
synchronizer. The bound below replaces it. The distributed part is read at
entry_index into the entry register. The three block RAMs register
entry_index on the same clk_cxl edge and drive their bits of ``entry``
straight from their outputs, so the whole entry changes one cycle after
entry_index as before. The low four tag bits of a written entry equal its
address and are rebuilt from entry_index.

* A feed write at a clk_cxl edge is seen through the two-flop Gray pointer
  synchronizer and the sample is registered at most 3 clk_slv cycles later,
  4 if the first flop resolves late.
* The six-cycle spacing can hold a sample back by the jitter of that
  synchronizer, one cycle, and the delay does not accumulate.
* From the take to the RAM write the pipeline is 26 cycles.
* The feed to RAM write latency is therefore at most 31 clk_slv cycles
  (336 ns), against the 6 samples (36 cycles, 391 ns) that the feed offset
  K = 7 leaves.

The canceller feeds x(n+8) in phase 3 of sample n and reads the entry of
sample m in phase 3 of sample m-2, which loads the entry register at the
end of that phase, 48 clk_cxl cycles (391 ns) after the feed write. The
entry is then stable for at least 54 ns before it is read, far more than the
routed RAM-to-register delay (see the run records). Entry m mod 16 is next
written for sample m+16, which is fed during sample m+8 and written at least
26 clk_slv cycles later, long after sample m has been read. The testbench
feeds and reads at those phases, measures the latency of every entry (at
most 28.9 clk_slv cycles in the unit cases) and asserts that every entry
read carries the tag of its index.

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
histories, pi, the sample tokens and the handoff valid bits at once. The
product store is RAM without a reset. A fill counter masks its entries until
L samples have been written after the reset, which gives the same sums as
clearing it with L writes. The store slot counter restarts at zero.

Verification
------------

``make solver-sim`` (``solver-sim-field`` for 26 taps) generates vectors from
the bit-exact model and replays them through ``solver_path`` in Icarus
Verilog, with clk_cxl and clk_slv at their exact 4:3 ratio. The cases are:

=========  ================================================================
Case       Content
=========  ================================================================
model      the solver vectors of ``python3 -m model.vectors``, two segments
           with a path reset between them
stream     colored noise, full-scale random, extreme values, a tone, a quiet
           tail
burst      bursts that stop to silence and to one-LSB values
reset      three path resets in mid-stream with new delta values
gaps       missing feed samples, so samples start more than six cycles apart
phase      the reset case at another clock phase, with the feed in phase 0
           and the read in phase 7, so the first feed after each reset
           comes in the first clk_cxl cycle after it
corrupt    one expected entry with a flipped bit, which must fail
=========  ================================================================

Every entry is compared bit-exactly with the model, every read checks its
tag, and after each reset one unwritten entry must read with a wrong tag. The
testbench also counts the saturating cases that the vectors reach (rh
spill, saturated pt and pi, odd Karatsuba sums). The rho0 and sig
saturations cannot act, because rh is at most 2^17 in magnitude and u is
below 2^17, so they are not
counted.

``make solver-cells`` simulates the placed forms of ``solver_and_add``,
``solver_acc_add``, ``solver_or_add``, ``solver_row_sum``, ``solver_lmul``
(LUT form), ``solver_step`` (with ``solver_bound``), ``solver_port`` and
``solver_shift_port`` on the cell models of the installed yosys, with 10,000
random vectors and the extreme operands, and compares them with their
arithmetic. A second run with one spoiled expected value must fail. The
behavioural forms that ``solver-sim`` uses are the same expressions as the
arithmetic of this check. The two limit flags of ``solver_shift_port`` are
never set together, so the check draws them that way.

Resources and timing
--------------------

Synthesis of ``solver_path`` alone (``make solver-ooc`` and
``solver-ooc-field``, yosys synth_ecp5 -nowidelut) at commit 14eba30:

===============  =========  =========  ==========================================
Cell             24 taps    26 taps    Notes
===============  =========  =========  ==========================================
LUT4             2,941      2,942
CCU2C            814        1,125      carry chains, two LUT4 positions each
PFUMX            180        180        the placed multiplier port cells
TRELLIS_DPR16X4  67         67         handoff RAM and feed FIFO, six positions each
TRELLIS_FF       4,683      4,978
DP16KD           6          6          product store (2), seed table (1), handoff (3)
MULT18X18D       15         13
===============  =========  =========  ==========================================

At 24 taps that is 4,971 LUT4 positions (5,229 TRELLIS_COMB in nextpnr), down
from 5,592 (5,970) at 23a6427, 6,492 at 8beb414 and 9,669 at c18685a. The
26-tap image stays at 5,594 positions (5,972 TRELLIS_COMB). nextpnr adds about
two CCU2C to every carry chain, so each chain costs four logic cells beyond
its own positions. The 24-tap solver is still about 1.9 times the 2,600 LUTs
that the architecture estimated per solver and about 1.1 times the aim of
4,500 positions. The largest parts left are the four lag shifters, the loop
step with its bound chains, the handoff RAM and the Newton step. ``make
solver-area`` lists the positions per module and per register fed, and the two
area run records have the steps, what each gained and what is left. We report
the gap for the known-issues list.

Out of context at 14eba30 the solver closes clk_slv at 98.6 to 104.2 MHz on
nine of the seeds 1 to 12 and at 93.1 to 93.7 MHz on seeds 5, 9 and 11
(99.6 and 102.6 MHz with 26 taps, seeds 1 and 2), against 92.16 MHz. The
slow seeds spread the loop multipliers over two DSP rows. It misses the 123 MHz aim by about 2 ns because
of the single-cycle loop step (9.7 to 10.7 ns). The runs, their critical paths and what would be needed for
123 MHz are in the run records of the solver's out-of-context timing and
area.

Known limits
------------

* delta = 0 is outside the arithmetic (Q could be zero). The RTL then
  returns E = 0 and a seed for a zero mantissa; it is not tested.
* ``solver_mult`` and the DSP form of ``solver_lmul`` use the shared
  ``dsp_mult18`` cell, whose behavioural form in simulation stands for the
  MULT18X18D with input registers (and the output register in
  ``solver_lmul``). ``solver-sim``
  runs that form at 24 taps and the LUT form at 26 taps. The solver's
  netlist is simulated only inside the whole design, by the netlist smoke
  test with the MULT18X18D stand-in of ``tb/top/gate_models.v``. The placed
  CCU2C, LUT4 and PFUMX cells are checked alone (``make solver-cells``).
* pi_0..2 of the entry come from the block RAM outputs, 4.25 ns after the
  clk_cxl edge (``DP16KD:REGMODE_B=NOREG`` in the Trellis timing data)
  instead of 0.4 ns from a flip-flop. They feed only the capture registers
  of the canceller in phase 4, and that path is timed only in the whole
  design (``runs/flow/place-and-route-2.rst``). The rest of the entry stays in
  distributed RAM, because three block RAMs read 108 bits per cycle.
* ``TAPS`` may lie from 4 to 31, and only 24 and 26 are built and tested.
  Below the order P = 4 the window holds fewer samples than the projection
  has rows, and the matrix is held only by delta. The product store keeps 32
  slots of eight lags and its slot counter compares with TAPS[4:0], which
  reads zero at 32, so we stop at 31. The mantissa path relies on Q < 2^37
  (r_0 < 32 * 2^31 and delta < 2^32), which holds over the whole range.
  ``solver_core`` does not check the range at elaboration, and the RTL of the
  look-ahead loop adds the check.
* Samples are taken at least six clk_slv cycles apart, which is exactly the
  feed rate because clk_slv and clk_cxl come from one PLL. With unrelated
  clocks the feed FIFO would fill.
