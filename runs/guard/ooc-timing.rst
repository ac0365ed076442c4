Guard out of context
====================

``make guard-ooc`` synthesizes the guard alone (``synth_ecp5 -nowidelut``)
and places and routes it with nextpnr-ecp5 out of context at 164 MHz, a
third above clk_cxl, seed 1, static placer. No run met 122.88 MHz, so the
guard does not close timing yet.

=====================================================  ==========  ==========
Change                                                 LUT4        Fmax (MHz)
=====================================================  ==========  ==========
first RTL, decision in one cycle, dB converters        8,900       40.1
decision over three phases, settings in log units      8,289       59.5
multiplier as an adder tree, two levels per stage      8,313       55.2
bulk-delay compares at tx_strobe                       8,531       56.5
log unit split after the leading-one search            8,591       62.1
readout shift moved to the RAM read                    8,651       61.1
no scaled residual in cycle 0, plain steady compare    8,226       73.6
meter sums fed a cycle early, two adders per update    8,459       73.2
leading ones in groups of eight, scale shift register  8,638       75.0
one's-complement magnitudes                            8,566       81.0
ramp sums in phase 1                                   8,594       83.4
both gain outcomes ready before the check              8,619       82.8
=====================================================  ==========  ==========

LUT4 is the "Total LUT4s" line of nextpnr, which counts each CCU2C as two.
The figures move by a few percent from placement alone, so the middle rows
mostly show that those changes did not address the critical path.

The last run of this first round reports::

    Info:     Total LUT4s:      8619/83640    10%
    Info:           MULT18X18D:       0/    156     0%
    Info:           TRELLIS_FF:    3063/  83640     3%
    ERROR: Max frequency for clock 'clk': 82.83 MHz (FAIL at 164.02 MHz)

and yosys counts 5,761 LUT4, 1,177 CCU2C, 84 TRELLIS_DPR16X4 (the lag sums and
the reference history) and no multiplier block. One 13 x 13 LUT multiplier
alone is about 490 LUT4 equivalents and one log unit about 220, so the two of
each take about 1,400. The rest is the decision, the meters and their
operand and log multiplexers.

Second round, area and timing
-----------------------------

The first round left four guards at about 34,000 of the device's 83,640 LUTs,
so the whole design could not fit. We restructured the guard step by step,
with the model unchanged, and ran ``make guard-sim`` (all five cases and the
corrupted-vector check pass) and ``make guard-ooc`` after every step. The
commits are those that carry each change.

=========  ==================================================  ======  =====
Commit     Change                                              LUT4    Fmax
=========  ==================================================  ======  =====
9e8deb5    first round, last row above                         8,619   82.8
21efbc1    multiplier A on a MULT18X18D, readout peak as an    7,847   82.4
           OR, 13-bit readout windows, prepared floor for the
           correlation check
b4610f4    cuts as floor((2 L(G) - X)/2) from phase 1          7,731   86.2
a0c0b37    log unit selects the leading byte in cycle 1        7,612   93.4
554ebf7    multiplier operands as one-hot AND-OR selects       7,502   93.7
2e71ba6    bank read in cycle 5, window shift in cycle 6       7,526   101.4
b859e7f    one right shifter per scaled part                   7,178   97.7
7635d6a    Karatsuba lag product on A, B narrowed to 12 x 12   7,104   94.7
428b43e    correlation cut shifted in phase 3                  7,170   107.6
e4db5de    estimate restart one cycle after the decision       7,149   107.2
220e801    2^ROUNDS - 1 held in a register                     7,182   108.8
8148b56    lag sum read in cycle 7, added in cycle 8           7,130   113.9
=========  ==================================================  ======  =====

Fmax is in MHz, seed 1. The same netlist moves by up to 10 % with the seed
(with seeds 1 to 3, 428b43e gives 107.6, 111.8 and 101.5 MHz, e4db5de 107.2,
99.4 and 102.1 MHz and 8148b56 113.9, 106.4 and 111.0 MHz), so a step of a
few MHz between rows is placement, not design.

Cause and fix
-------------

The paths that failed were each a chain of carry chains or multiplexer
levels in one cycle:

- the multiplier operands passed a priority chain of eight multiplexers, and
  the LUT RAM read of the finished bank, its 35-bit shift and that chain sat
  in one cycle;
- every cut gain took the subtraction of the half excess, a clamp compare,
  the mantissa addition and the exponent shift in phase 2;
- the check in phase 3 added RHO before its compare, and its outcome fanned
  out to every restart register of the estimate;
- the accumulation read the LUT RAM, selected the valid sum and added the
  product in one cycle, and the block end shifted and decremented ROUNDS
  before its compare.

The fixes keep each cycle to one carry chain and a few LUT levels. The
numerator 2 L(G) - X of each cut is formed in phase 1, and the floor of the
halved numerator equals L(G) - ceil(X/2) exactly. The correlation cut is
shifted in phase 3, in parallel with the check. The correlation floor
L(e) + L(y) - RHO is prepared when its logs arrive, or in phase 2 after a gap
in the strobes. The restart of the estimate moved to the cycle after the
decision, because nothing of the estimate is read or written in that cycle.
The lag sum is read in cycle 7, a cycle before its addition, and
2^ROUNDS - 1 is kept in a register.

Reading the reference history in cycle 4 for cycles 5 and 6 passed the unit
cases but gave 110.0, 105.3 and 113.8 MHz at 7,207 LUT4, no better than
8148b56 within the seed spread, so we left it out.

Area came from sharing or narrowing what only looked wide. The readout peak
is used only through its bit length, which an OR of the one's-complement
parts gives without three 36-bit compares. The second readout pass squares
13 bits of each shifted part, so it selects a window instead of shifting 35
bits. One right shift of 8 v by s + 3 replaces the two-way shift of the four
scaled parts (760 to 410 LUT4 in synthesis of the four alone), and the log
unit shifts by the bit inside the leading byte only (238 to 138 LUT4). The
MULT18X18D takes the 13-bit operands, so the LUT multiplier is 12 x 12.

The last run reports::

    Info:     Total LUT4s:      7130/83640     8%
    Info:           MULT18X18D:       1/    156     0%
    Info:           TRELLIS_FF:    3080/  83640     3%
    ERROR: Max frequency for clock 'clk': 113.91 MHz (FAIL at 164.02 MHz)

and yosys counts 4,640 LUT4, 993 CCU2C, 84 TRELLIS_DPR16X4 and one
MULT18X18D. By the cell names in the report, its longest path starts at the
reference history in LUT RAM and ends at an operand register of multiplier B,
through the lag read and the operand select. We did not trace it further.

Against the target
------------------

The requirements give four guards 3,600 LUTs and four multipliers, one per
guard, and the design must come down to about 2,000 LUT4 per guard to fit
the device with room to route. At 7,130 LUT4 equivalents the guard is still
about 3.6 times that, and at 114 MHz it misses both its 164 MHz aim and
clk_cxl. We neither padded nor cut the design to match.

Synthesis of the guard with its submodules kept apart (at e4db5de) shows
where the rest sits: the 12 x 12 LUT multiplier takes 312 LUT4 and 54 CCU2C,
each log unit about 160 LUT4 with its leading-one search, and the body of the
guard 4,080 LUT4 and 922 CCU2C. The body holds a dedicated adder or compare
for every meter and every trip (the fast meters alone hold about twenty
adders of 24 to 34 bits), the decision state of phase 1 and both outcomes of
phase 2, and four exponent units. Getting to 2,000 needs the structure the
first round already named: one arithmetic unit and one log unit driven by a
per-sample schedule, with the meters and the decision state in LUT RAM.

The remaining timing has a similar cause. With the settings sampled at
tx_strobe and the controls due three cycles later, the trips, the ramp and
the check share three cycles. Applying the decision to sample n+2, which
changes the model and the expectations of the sequence tests, or sampling
the settings a sample earlier, would give the decision the eight cycles of a
sample.

What was not checked
--------------------

- The branch that prepares the correlation floor and the share test after a
  gap in the strobes is not reached by the unit testbench, whose strobes are
  exactly eight cycles apart.
- The move of the estimate restart to the cycle after the decision relies on
  no estimate register being read or written in that cycle. The unit cases
  reach restarts by events, cuts and trips to mute and pass, but no assertion
  checks the cycle.
- Timing is for the guard alone. The full design has not been placed with
  this guard.
