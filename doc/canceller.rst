Canceller
=========

The canceller of one path runs in clk_cxl, eight cycles per sample. It keeps
the regressor ring, filters the reference with taps three samples old, forms
the correction from the solver's handoff entry, subtracts both from d(n),
applies the gain and updates the taps. Every step follows the canceller
section of the arithmetic document bit for bit. The ports are those of the
design document. ``TAPS`` is 24 in the release image and 26 in the field image.

Sample timing
-------------

We call the cycle in which ``tick`` is high phase 0 of sample n. The tick must
come exactly every eight cycles while the path runs. Each step of sample n is
keyed to its own tick through a 24-stage delay line of the tick, so a step
that runs into the next sample (phase 8 and later) belongs to sample n.

The work of sample n+1 starts before d(n+1) arrives, so some inputs are read
earlier than the model sample they belong to:

==============  ===============================  ======================
Input           Read                             Used for model sample
==============  ===============================  ======================
rx_sample       with the tick of n               n
gain, mute      with the tick of n               n
adapt           with the tick of n               n
clear           with the tick of n               n + 1
mu_shift        with the tick of n               n + 1
bulk_delay      in the cycle before the tick     n + 2
==============  ===============================  ======================

Before the first tick after a reset ``bulk_delay`` is read on every cycle,
and that value also serves samples 0 and 1. The first tick also supplies
``mu_shift`` to sample 0. A clear with the tick of n therefore
empties the ring for sample n+1 onwards and clears w, eta, e and the moved
state before sample n+1, exactly as ``clear=1`` on model sample n+1.

Subtract and regenerate
-----------------------

f(n) and c(n) are ready in registers before the tick. In phase 0 we form
e(n) = sat(d(n) - f(n) - c(n), 18) and load it straight into the two gain
multipliers. The product is registered in phase 1 and rounded and saturated
into tx_reg in phase 2. When the path is muted or e(n) saturated, a word set
with the tick replaces it behind tx_reg, for the ring write, ``tx_sample``
and the solver feed in phase 3. ``tx_strobe`` rises in
phase 4, so the tick-to-strobe latency is CXL_LATENCY = 4 cycles, half of
the sample period allowed for subtract and regenerate. ``residual``,
``reference`` and ``index`` come with it.

Schedule
--------

The table gives, for sample n, the phase in which each step loads its
registers. Multiplier rows give the phase of the operands, and the product
is registered one cycle later. Phases 8 and up fall into the following
samples.

=====  =======================================  ============================================
Phase  Loop and gain multipliers                Other steps
=====  =======================================  ============================================
0      G e(n) (gain)                            e(n), ring read of x(n+2)
1      e pi_3(n)                                ring read of the feed x(n+8), E(n) + k_mu
2      e g(n+1)                                 tx(n), reference words, entry_index = n+2
3      e pi_0(n)                                ring write tx(n), feed_valid, eta_3(n)
4      e pi_1(n)                                tx_strobe, entry(n+2) and d2 captured
5      e pi_2(n)                                eta_0(n), shifter takes eta_3 by d2
6      (free)                                   eta_1(n), shifter takes eta_0 by d2
7      et_3 rh_5 for c(n+2)                     eta_2(n), shifter takes eta_1 by d2
8      et_0 rh_2                                shifter takes eta_2 by d1
9-12   et_1 rh_3, et_2 rh_4 (gain)              shifter takes eta_2 by d2 at 9, eta_0 and
                                                eta_1 by d1 at 10 and 11
10-17                                           update writes tap 8 l + phase - 10 of lane l
11-18                                           filter reads the same tap for f(n+3)
10-14                                           C(n+2) collected and summed
15                                              c(n+2) shifted and saturated
23                                              f(n+3) rounded and saturated
=====  =======================================  ============================================

The three loop multipliers carry one complex product per cycle in 7 of the 8
phases. The gain multipliers carry G e and the two et rh products that do not
fit there, as four real products each. That is 21 loop products, 8 et rh
products and the two gain products, 31 of the 40 slots of five multipliers.

Multipliers
-----------

Complex products take three real products (Karatsuba) everywhere except
et_1 rh_3 and et_2 rh_4, which take four on the gain multipliers. With 18-bit
operands on both sides a Karatsuba sum needs 19 bits, so the multiplier takes
the sum halved and the dropped bit is added back as a correction term, which
keeps every product exact. Every multiplier holds its operands in the
MULT18X18D input registers (``canceller_mult`` on the shared
``dsp_mult18`` cell). The filter, update and gain
multipliers also keep the product in the MULT18X18D output register. The
three loop multipliers leave it unregistered, because their carry-save
level follows in the same cycle.

===============  =====================  ===========  =========================
Group            Multipliers (24 / 26)  Slots used   Products per sample
===============  =====================  ===========  =========================
Filter           9 / 10                 72 / 80      3 per tap, 4 in the tail
Tap update       9 / 10                 72 / 80      3 per tap, 4 in the tail
Error loop       3                      21 of 24     e pi_j, e g, two et rh products
Gain             2                      10 of 16     G e, two et rh products
Total            23 / 25
===============  =====================  ===========  =========================

The budget gives the error loop four multipliers with the gain in its spare
slots. That does not schedule, and the four-product form of et_1 rh_3 and
et_2 rh_4 now takes two more slots, which we spent for area (about 300 LUTs of
halved sums and correction terms). The gain needs two products in phase 0 and
e pi_3 three in phase 1, or the tap update ends too late for the filter. The
et rh products of c(n+2) can only start when the entry of n+2 has been read
at phase 3, which the 48-cycle solver budget fixes, and their et words
become ready one per cycle from phase 7. Phases 7 to 11 must then hold the
12 et rh products, e g and the gain and e pi_3 of the next sample, 20
products in the 20 slots of four multipliers, with the late et words left
no slot in time. We added a fifth multiplier. The five have 9 free slots,
where the guard's residual-power meter can go once it is moved into this
unit.

With Karatsuba et rh products four multipliers would be enough by count (29 of
32 slots), but not with the present pipeline depths. Phases 0 to 3 of every
sample must hold G e, e pi_3 and e g of that sample and the et rh products of
the previous correction whose et words are not ready by phase 7, at least 17
products for 16 slots. A four-multiplier schedule needs the correction
pipeline to take its last product at phase 12 instead of 11, which means
keeping the sums of C in carry-save form up to the final shift. The schedule
we sketched then puts G e and two of the e g products on phase 0 with e(n)
straight from the subtractor, e pi_0 on the fourth multiplier over phases 2 to
4, e pi_2 and e pi_1 on the loop multipliers at phases 5 and 6, and the et rh
products of c(n+1) at phases 2 to 4. It needs its own combine path for the
fourth multiplier and has not been built or timed. It would also take back the
Karatsuba form of et_1 rh_3 and et_2 rh_4 and its area.

At 26 taps the four paths use every multiplier of the device: 25 per
canceller, 13 per solver and one per guard. The solvers' normalization
products (``SCALE_DSP``) need two more per path, 164 in all. The
four-multiplier loop alone would free four, enough for one of the two
products per solver, and it would give back about as many LUTs as that
product saves (``runs/solver/area-3.rst``).

Regressor ring and line
-----------------------

The ring is one 512 x 32 EBR, written with tx(n) at index n in phase 3 and
read twice: x(n+2) = ring[n + 2 - D_b] in phase 0 and the solver feed
x(n+8) = ring[n + 8 - D_b] in phase 1. The read address is registered a
cycle ahead, and both read words land in plain registers before any logic,
because the EBR output arrives about 4 ns after the clock. The bulk delay
is clamped to 9..480, so the feed word was written in an earlier sample and
always comes from the ring. Release 1.0 clamps at 8, and there the feed at
D_b = 8 is tx(n) itself, taken from the gain stage through a select that the
field image no longer has. Instead of clearing the EBR we count the samples written since the last reset or clear, and a read
below that point returns zero, as the model's ring does.

The filter and the update read x from a line of 16-word distributed RAMs,
one per lane of eight taps, with x(m) at address m mod 16. Each lane has one
copy for the filter and one for the update, because a TRELLIS_DPR16X4 has a
single read port. The filter pass of sample n reads x(n+3-8g-i) in lane g
at phase 10+i, and the update pass reads x(n-3-8g-i) at phase 3+i. Lane 0
writes x(n+3) at phase 10 and takes it from the ring register on that
cycle. Every other lane writes, at phase 9, the word that the lane before it
reads last, which is its own first filter word of the next pass. The tail
of the field image has no line and no read port of its own (see Tail taps).

A clear with the tick of n empties the line after phase 3, and a reset
empties it too. Both rewrite the 16 words of every RAM with zero over the
next 16 cycles, and every read in that time returns zero. The words written
then are zero anyway, because the ring returns zero up to x(n+8). Three
registers keep x(n+2), x(n+1) and x(n) for the ``reference`` output.

Taps
----

The taps of each lane of eight are held in a rotating ring of eight 48-bit
registers that turns once per sample, in phases 10 to 17. In phase 10 + t the
update writes w_t(n) = sat(w_t(n-1) + dw_t, 24) into the ring, and the filter
reads that word one cycle later for f(n+3). One copy of the taps therefore
serves both, and the filter sees w(n-3) for f(n) as the arithmetic requires.
Taps 24 and 25 of the field image are described under Tail taps below.

The filter accumulates the three Karatsuba products separately and combines
them once per sample, with the rounding constant in the first sum. f fits 38
bits with its rounding, so these sums are taken modulo 2^38. The update step
rsh(v, s) with s = E + k_mu - 23 takes four cycles after the products. s is
clamped to 35, where every step is zero, so v fits 36 bits. The rounding half
2^(s-1) is added with the products, and (v + 2^(s-1)) 2^23 is shifted right
by s + 23 in a coarse stage of eight and a fine stage.

The step leaves the shifter as its low 25 bits with a fit flag and its sign,
and the tap adder saturates the tap toward that sign when the step does not
fit. Saturating dw to 25 bits instead of 26 changes no tap, because a step of
2^24 - 1 or more (or -2^24 or less) saturates any 24-bit tap as well. The
step fits 25 bits exactly when v fits s + 25 bits, so the fit is decided from
v, eight bits at a time.

Tail taps
---------

The field image adds taps 24 and 25 on one update and one filter
multiplier. Each multiplier takes four real products per tap, all eight
slots of the sample, because the Karatsuba form would need its operand
sums, a third lane-sum adder (k1) and two more carry chains for the step.

The tail takes its x words from the operand registers of the last lane.
The last update read of that lane leaves x(n-27) in its register at phase
3, and the last filter read leaves x(n-21) there at phase 10. These are the
words of tap 24 of sample n. Each is copied into a hold register in that
cycle, and one sample later the copy is the word of tap 25. The tail
therefore takes tap 25 first, from the hold register before it is
overwritten, and tap 24 four cycles later from the copy just made. Both
hold registers are cleared in every cycle in which the line is wiped, so
they always equal the line word they stand for. Two more read copies of the
last lane's line (16 TRELLIS_DPR16X4) did the same job before.

The update forms v_re = xr er + xi ei and v_im = -xi er + xr ei, tap 25 at
phases 4 to 7 and tap 24 at 8 to 11, with eta_3 taken from the port at phase
4 and from a held copy after. Each product is added to the one before it,
so v of the four parts is ready at phases 8, 10, 12 and 14. One serial step
shifter takes the parts in turn. It uses rsh(v, s) = floor(v 2^-s) + v[s-1]
and keeps one bit below the step, which enters the tap adder as its carry,
so the rounding half is never added to v. A step of floor(v 2^-s) that fits
25 bits can overflow to 2^24 with the carry, which saturates the tap as a
step that does not fit would.

The four 24-bit tap parts sit in a ring that turns at every write, at
phases 10, 12, 14 and 16. The part being updated is always at the bottom
and the part just written at the top, where the filter multiplier reads it
without a select. The ring holds tap 25 below tap 24. The filter puts
-xr wa and xi wa in k3 and k2 while w_re is at the top (phases 11 and 12
for tap 25, 15 and 16 for tap 24), and xr wb and xi wb in k2 and k3 while
w_im is (13 and 14, then 17 and 18). k1 takes no tail product. The negated
parts -xi and -xr are kept as x - 1 and inverted in the operand selects,
because a negation would put an inverter in front of its carry chain.

Error loop
----------

eta_j(n) = sat(moved + rnd(e pi_j, 12), 18) comes out of one adder, with the
rounding half and the moved word eta_(j-1)(n-1) folded into its addend. The
addend is registered a cycle ahead, except for moved eta_2, which leaves the
shifter in the cycle of its use.

One two-stage shifter makes both kinds of moved word, one per cycle in
phases 5 to 11 (see the schedule): the words for the next sample's eta (by
d1) and the words for the correction (et, by d2). eta_0 and eta_1 are kept in
a two-word shift register for their d1 moves at phases 10 and 11. The shifter
also registers et_re + et_im, so the Karatsuba sums of the et products on the
loop multipliers go from a register straight to the multipliers. et_1 and
et_2 stay at the shifter output for one cycle only, so their imaginary parts
are held for the second cycle of their gain products.

C(n+2) collects et_3 rh_5 and et_0 rh_2 from the loop, the real products of
et_1 rh_3 and et_2 rh_4 from the gain multipliers (one for the real and one
for the imaginary part per cycle) and 4 e(n+1) g(n+2), which also carries a
quarter of the rounding constant in its loop addend. C stays below 2^39 in
magnitude, so the sums are 40 bits. c(n+2) is shifted and saturated at phase
15, one cycle before e(n+2) needs it. A clear with the tick of n zeroes the rh
words of the entry at their capture, which leaves 4 e g in C(n+2), and one
with the tick of n+1 empties C(n+2).

Yosys turns a sum of three or more terms into a carry-save level (two LUTs
per bit) ahead of one carry chain, where a second chain costs one LUT per
bit. The correction and filter lane sums are therefore written as two-term
sums, with the first one sliced off a constant LSB so that yosys does not
merge them. The loop combine and d - f - c keep their carry-save level on
purpose, because a second chain there would lengthen the eta and e(n)
paths.

Solver feed and handoff
-----------------------

``feed_valid`` is high in phase 3 of sample n with x(n+8) and index n+8, and
once after reset with x(7) = 0 and index 7, which no sample would otherwise
send. ``entry_index`` shows n+2 from phase 3, and the entry is captured at
phase 4. The entry of sample m is thus read exactly 48 cycles (6 samples,
36 clk_slv cycles) after x(m) was fed.

Entries below index 7 were never produced and are taken as zero. For every
other entry the tag must equal the low byte of its index, or ``tag_error`` is
set and stays set until reset, and the entry is taken as zero.

Resources and timing
--------------------

The figures are those of commit d31d224 in ``runs/canceller/area.rst``
(yosys statistics of the flattened netlist from ``flow/ooc/canceller/run.sh``,
nextpnr out of context at 164 MHz, seeds 1 to 8). TRELLIS_COMB counts the
RAM write ports and the carry feed cells that nextpnr adds, which the
synthesis record now shows as cells.

=====================  ==========  ==========
Resource               24 taps     26 taps
=====================  ==========  ==========
LUT4                   3,813       4,206
CCU2C                  1,053       1,140
LUTs, two per CCU2C    5,919       6,486
TRELLIS_DPR16X4        48          48
TRELLIS_COMB (pnr)     6,565       7,156
TRELLIS_FF             4,954       5,464
EBR (DP16KD)           1           1
MULT18X18D             23          25
Fmax mean, seeds 1-8   168.9       168.9
Lowest seed            163.6 (1)   159.5 (3)
=====================  ==========  ==========

Short compares and clamps are written as bit tests or gates rather than
with relational operators. Yosys maps a compare of five bits or more to a
carry chain, and nextpnr adds a feed-in CCU2C to every chain, so a 6-bit
compare against a constant takes eight logic cells in place of one to
three LUT4.

The 24-tap canceller is within the 6,000 LUTs that the device needs, but
still above the estimate of about 5,000. The sixteen-way shift of C for a
four-bit ``mu_shift`` accounts for about 80 LUT4 of it. The two tail taps
add 567 LUTs (591 logic cells) for the serial step shifter, the tail ring
with its operand selects and the k2 and k3 lane sums of the tail products.

On the routed device the worst clk_cxl paths of a293973 ran from the
step-size schedule into the rounding constant and overflow mask of C
(12.17 ns) and from the guard's ``bulk_delay`` through the clamp into the ring
address (8.83 ns). Since bad9fd2 the schedule holds ``mu_shift`` in a
register, the canceller forms ``c_round`` and ``c_top`` from ``k_ahead`` in
the cycle after the tick (their first reads are at phases 10 and 15), and the
clamped bulk delay passes a register of its own. The guard writes
``bulk_delay`` on the edge that starts the tick cycle and holds it for eight
cycles, so that copy, one cycle old, is the same word when the ring address
takes it at phase 7. At 24 taps bad9fd2 reaches 166.0, 169.6, 170.5 and
164.6 MHz out of context on seeds 1 to 4.

Both tap counts meet 164 MHz out of context on seven of eight seeds. The
release RTL met it on all eight, with the same mean at 26 taps and 0.9 MHz
more at 24. The margin is small against the spread between seeds (about
15 MHz), and the worst endpoint moves between the f select, the eta
top-byte test, the gain rounding into tx_reg, d - f - c into the gain
multiplier input and the capture reset of the entry words, whose cycles
the schedule fixes.

Verification
------------

``make canceller-sim`` runs the unit testbench on eight cases. The first is
the model's own canceller vectors (``python3 -m model.vectors``: a closed
loop with a mode change to a clamped bulk delay, gain and step-size
changes and random adapt drops), converted by
``tb/unit/canceller/canceller_vectors.py``, which moves the clear, step size
and bulk-delay columns to the tick that carries them. The others are made by
the same script from the model: plain adaptation, mute in mid-stream, a
clear with a bulk-delay change, all three with a step-size change, and a
stress case with k_mu from 0 to 7, bursts from a few LSBs to full scale,
clipping gains and a clear every 300 samples. The stress case saturates tx,
e, eta and w and runs the tap step from s = -23 to 19. The clip case drives
d so that e saturates at gains from 0 to 65, and the slow case repeats the
stress case with k_mu from 8 to 15, which needs the fourth bit of
``mu_shift``.

The testbench compares tx, e and x at every strobe and the solver feed at
every ``feed_valid`` bit for bit, compares all taps at every snapshot of the
vectors (every 64 samples for the model's, 32 for the others), asserts that
every entry read carries the tag of its index and that ``tx_strobe`` comes
four cycles after the tick. The run then flips one bit of one expected tx
word and must see that sample fail. ``make canceller-sim-field`` runs the
same with 26 taps.

Not covered here:

- ticks that are not exactly eight cycles apart,
- a path reset in mid-stream (only the reset at the start is run),
- a saturated c, which no case reaches,
- the tag check against the real solver, since the testbench serves the
  entries itself.
