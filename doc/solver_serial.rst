Serial solver core
==================

The image builds ``solver_serial``, the solver core with the serial
Gauss-Seidel step, in which one clk_slv cycle holds a product and a row sum.
``solver_path`` selects it while its ``LOOKAHEAD`` parameter is 0. It produces
the handoff entry of every sample from the reference x(m) alone, as in the
Solver section of the canceller arithmetic document, and shares the feed FIFO,
the handoff RAM and the entry format with the look-ahead core of the
projection solver document. Its schedule, multipliers and loop are described
here. The look-ahead core closes the loop at 123 MHz alone but needs about
3,000 LUT4 more per path, and the whole design with it needs 84,876 of 83,640
logic cells, so the image does not use it.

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

The LUT form costs about 370 logic cells per product against the
MULT18X18D form. ``SCALE_DSP`` at 26 taps would need 164 multipliers, eight
more than the device has, because the cancellers take 25 each instead of
the planned 24. The four-multiplier error loop of the canceller notes
would free four of them, one product per solver, and the guard's multiplier
moved into the canceller's free slots the other four
(``runs/solver/area-3.rst``).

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

``make solver-cells`` compares these cells, ``solver_row_sum``, the LUT form
of ``solver_lmul``, ``solver_step`` and the two port cells with their
arithmetic on the cell models of the installed yosys. Each bit of the ports
and each CCU2C pair of ``solver_or_add`` and of the row sum gets every input
value that the cell allows, except over_high and over_low together, which
the two limits never give. The other cells get random vectors. Flipping any
one INIT entry that these inputs select must fail the check.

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
once per sample in LUTs (bit j of the upper one is set when the amount is
at least j + 2), the thresholds are compared on carry chains, and the
rescaled value enters port a of the multipliers through a
``solver_shift_port`` cell. Both
directions are one right shift of {source, 18'd0} by that amount.
The held operands of port a are two registers, each zero while the rescaled
pt is taken, which the spare input of the port LUT ORs in. Products that
start from a rescaled pt swap their operands for this. All of them are
unconjugated, where the exchange of the two cross products does not change
the sum.

Resources
---------

Out of context (``flow/ooc/solver/run.sh``, flattened, commit 21fa39d) one
``solver_path`` takes:

=====================  ==========  ==========
Resource               24 taps     26 taps
=====================  ==========  ==========
LUT4                   2,941       2,958
CCU2C                  812         1,121
LUTs, two per CCU2C    4,565       5,200
TRELLIS_DPR16X4        67          67
TRELLIS_COMB (pnr)     5,221       5,976
TRELLIS_FF             4,683       4,978
DP16KD                 6           6
MULT18X18D             15          13
=====================  ==========  ==========

The 26-tap column is larger by the two LUT forms of ``solver_lmul``. Each
has 16 carry chains, and nextpnr adds a feed-in cell to every chain, which
is why TRELLIS_COMB grows more than the LUT count. clk_slv reaches 95.8 to
104.0 MHz alone over eight seeds at 24 taps (``runs/solver/area-3.rst``),
below the aim of 123 MHz.
