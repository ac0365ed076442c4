Projection solver
=================

The solver of one path (``solver_core``) runs in clk_slv and produces the
handoff entry of every sample from the reference x(m) alone, as in the Solver
section of the canceller arithmetic document. ``solver_path`` wraps it with the
16-entry feed FIFO from clk_cxl (``async_fifo``) and the 16-entry handoff RAM
that the canceller reads in clk_cxl. The RAM keeps pi_0..2 in three DP16KD and
the rest of the entry in distributed RAM. ``TAPS`` sets the window length L (24
in the release image, 26 in the field image).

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
* The mantissa path relies on Q < 2^37 (r_0 < 32 * 2^31 and delta < 2^32),
  so ``TAPS`` must stay at 32 or less.
* Samples are taken at least six clk_slv cycles apart, which is exactly the
  feed rate because clk_slv and clk_cxl come from one PLL. With unrelated
  clocks the feed FIFO would fill.
