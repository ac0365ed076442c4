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

Third round, area
-----------------

The whole design did not fit the device, and the guard was the unit furthest
over its estimate, so this round aimed at 2,500 LUT4 per guard in
``make guard-ooc`` first and at timing no worse than before. The model and
the ports are unchanged. Every row below passed ``make guard-sim`` (five
cases, the corrupted vector and, from 07f8593 on, the block RAM access
check) before it was committed, and every row ran seeds 1 to 3 side by
side. ``make lint`` and the top-level ``make sim`` ran on a clean export of
the tree at ed4a8d0, 19345ab and 1ffe661, and all 13 top-level cases passed
each time.

=========  ==================================================  =====  ===================
Commit     Change                                              LUT4   Fmax, seeds 1 to 3
=========  ==================================================  =====  ===================
8daea81    start of the round (last guard change 8148b56)      7,135  112.5, 109.8, 106.2
03ec937    lag sums and reference history in two DP16KD        6,505  113.9, 122.3, 101.4
73f9e70    one log unit for all eight logarithms               6,377  118.9, 116.2, 120.1
7a3835e    one exponent for the saturation and transmit cuts   6,236  107.2, 112.1, 107.1
8649ecf    saturation and clamps on top bits, not compares     6,165  115.6, 113.8, 106.0
8df1e42    no per-lag valid flags                              5,944  108.7, 112.8, 116.7
e51d100    meter leaks formed a sample ahead                   5,838  107.1, 105.1, 104.6
aaa3ded    lag products summed before the lag sum              5,751  113.5, 113.2, 107.1
4724643    estimate data registers off the path reset          5,589  110.9, 109.2, 107.5
07f8593    block RAM read-during-write a don't-care            5,547  113.6, 116.0, 113.4
25cb07d    radix-4 Booth rows in the LUT multiplier            5,469  109.3, 115.1, 107.7
1a93d70    readout bit length registered, constants folded     5,456  111.1, 112.7, 115.6
ed4a8d0    two scale shifters over cycles 0 and 1              5,264  112.2, 111.3, 116.2
19345ab    one exponent for every non-correlation cut and the  5,233  118.7, 110.1, 121.7
           ramp cap, picked in cycle 1
8b3b9eb    correlation magnitude as a + max(0, b/2 - a/8)      5,181  120.9, 119.3, 125.6
1ffe661    ramp with three compares                            5,168  123.8, 117.4, 124.4
=========  ==================================================  =====  ===================

The commit messages of 73f9e70 and 7a3835e quote 6,320 LUT4 and 118.3 MHz
for 73f9e70. That run read a file in which three log registers had lost
their declaration, which yosys accepted as one-bit wires, so the netlist was
wrong. The table gives the run of the committed file.

The last run, ``make guard-ooc`` at 1ffe661 with seed 1, reports::

    Info:     Total LUT4s:      5168/83640     6%
    Info:               DP16KD:       2/    208     0%
    Info:           MULT18X18D:       1/    156     0%
    Info:           TRELLIS_FF:    3179/  83640     3%
    ERROR: Max frequency for clock 'clk': 123.78 MHz (FAIL at 164.02 MHz)

and yosys counts 3,108 LUT4, 1,030 CCU2C, 2 DP16KD, one MULT18X18D and no
LUT RAM.

Cause and fix
~~~~~~~~~~~~~

Most of the area came from structures that were wider in LUTs than their
function:

- the 84 TRELLIS_DPR16X4 and their read multiplexers, which the two DP16KD
  replace with registered reads in cycles 3, 4 and 6;
- every sum of three operands, which yosys builds as a full-adder layer in
  LUTs (two LUT4 per bit) ahead of the carry chain. The leaks of the meters,
  P2 + P3 and P2 - P3 and the constant terms of the rise and the loop gain
  are now registered a cycle or a sample ahead, so the sum that follows has
  two operands;
- synchronous clears of registers that also had the path reset, which cost
  a LUT per bit. The estimate data registers are cleared by the restart of
  the first sample after a reset before any of them is read, so they no
  longer take the path reset;
- the 70 bypass multiplexers yosys put behind the block RAM to keep its
  read-during-write order, which no read needs;
- constant compares, each a carry chain, and 48 valid flags with indexed
  set and clear.

Sharing took the rest: one log unit instead of two, one exponent for the
isolation, saturation and transmit cuts and the ramp cap instead of three,
and two shifters instead of four for the residual and the estimate. The
scale shifters needed a new product schedule, in which the estimate is
scaled in cycle 1 and its first products go to A and B together in cycle 2.
The shared exponent needed the cut to be picked in cycle 1. An isolation cut
needs an estimate that has already waited its step, and a readout that ends
in cycle 2 can only start the wait, so the pick made in cycle 1 is the one
phase 2 takes. The unit testbench asserts this for every cut, and a run
with the isolation pick forced low must report it. The LUT multiplier went from twelve AND rows to six radix-4
Booth rows. The correlation magnitude max(a, a - a/8 + b/2) is now formed as
a + max(0, b/2 - a/8), and the ramp asks only whether the gain is above its
cap, because a gain at the cap stays there through the upward branch.

Synthesis of the design at 1a93d70 with one part removed at a time gives the
size of what is left: the four scale shifters took about 410 LUT4 (two
remain), the correlation trip with its second outcome about 640, and the
operand multiplexers of multiplier B about 150.

Fmax rose from 112.5, 109.8 and 106.2 MHz at 8daea81 to 123.8, 117.4 and
124.4 MHz at 1ffe661, which meets clk_cxl (122.88 MHz) in two of the three
seeds and misses the 164 MHz aim in all. The longest paths of the last runs
are the shared exponent in cycle 2, from the picked log value through the
mantissa subtraction and the shift, and the phase-2 decision into the gain.

What failed and what was not kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- One exponent for the isolation, saturation and transmit cuts, with the
  ramp cap kept as a log value and converted in cycle 4, passed the unit
  cases at 6,226 LUT4 but gave 95.2 MHz (seed 1), because the choice of the
  cut came ahead of the exponent in cycle 2. It was not committed.
- Adding the margin to both the rise and CUT_MIN before the choice of the
  larger, to take a carry chain out of cycle 1, cost 49 LUT4 and gave 111.8,
  117.1 and 126.4 MHz, no better within the seed spread. It was not kept.
- One CUT_MAX compare for the picked cut instead of three, with the
  correlation floor and the share test formed once for both of their
  branches, saved 21 LUT4 at 120.7, 119.4 and 120.7 MHz. The saving was too
  small for another round of checks, so it was not kept.
- A saturation test of the scale shifters on the sign bits of the input,
  so that the shifters build only 12 output bits, added 29 LUT4 and was not
  kept. Sharing the operand multiplexer of B between its two inputs and a
  stored bulk-delay index one lower saved 3 LUT4 and were not kept.

Against the target
~~~~~~~~~~~~~~~~~~

At 5,168 LUT4 the guard is 2.1 times the 2,500 aim, so four guards take
about 20,700 LUT4 instead of 10,000. The goal is not reached. We did not
build the time-shared arithmetic unit that the earlier rounds named. On this
device a two-operand adder costs one LUT4 per bit in a carry chain, while
the eight-way operand multiplexer in front of a shared adder costs about
three, so sharing the meter adders pays only with their operands and
results in LUT RAM, which is a rewrite of the meters and the decision that
did not fit in this round. The largest remaining parts are the decision of
phases 1 to 3 with both correlation outcomes, the two scale shifters, the
two readout window shifters, the Booth multiplier, the log unit with its
input multiplexer, the two exponents and the operand multiplexers.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The Booth multiplier was compared alone with the product of 200,000
  random operand pairs, with -2048 and 2047 forced in some of them, by a
  throwaway testbench that is not in the tree. In the guard it is covered
  only by the unit cases.
- The unit testbench drives strobes exactly eight cycles apart, so the
  block RAM access check sees no gap in the strobes. The seven-cycle run
  only shows that the check fires.
- If ROUNDS is lowered below the current round of a block, the model never
  ends the block, while the 10-bit round counter wraps after 1,024 rounds.
  Since the valid flags are gone, that wrap also drops the lag sums of the
  block. Neither behaviour matches the model and no case reaches it.
- The estimate data registers start unknown after a reset until the
  restart in cycle 4 of the first sample. A four-state simulation that
  looks at them in between will see X.
- Timing is for the guard alone. The full design has not been placed with
  this guard.

Fourth round, logic cells
-------------------------

The whole design at 63f091f did not place at 95% of the logic cells, so
this round counts nextpnr's TRELLIS_COMB, the logic cells after packing,
instead of LUT4. The aim was 1,000 fewer cells per guard than at 1ffe661.
Every step ran ``make guard-sim`` (all cases and the three bad-input checks
as expected) and ``make guard-ooc`` with seeds 1 to 3 side by side.

=========  ===============================================  ============  ==========================
Commit     Change                                           TRELLIS_COMB  Fmax seeds 1 / 2 / 3 (MHz)
=========  ===============================================  ============  ==========================
1ffe661    third round, last row above                      5,604         123.8 / 117.4 / 124.4
01deafc    Booth rows as one's complements, two-operand      5,493         122.4 / 111.1 / 107.8
           cut words and correlation floor, no copy of
           the estimate values in the correlation outcome
45d7cf0    12-bit copies rounded by an increment of the     5,433         126.6 / 124.1 / 122.2
           top twelve bits
=========  ===============================================  ============  ==========================

The last run, ``make guard-ooc`` at 45d7cf0 with seed 1, reports::

    Info:     Total LUT4s:      5019/83640     6%
    Info:               DP16KD:       2/    208     0%
    Info:           MULT18X18D:       1/    156     0%
    Info:           TRELLIS_FF:    3231/  83640     3%
    Info:         TRELLIS_COMB:    5433/  83640     6%
    ERROR: Max frequency for clock 'clk': 126.63 MHz (FAIL at 164.02 MHz)

and yosys counts 3,025 LUT4 and 997 CCU2C. The critical paths of 01deafc on
seeds 2 and 3 run from the lag counter through the block end into the lag
and bank registers. Apart from the block length mask, which is a register
on that path, this round did not touch that logic, and 45d7cf0 gives 124.1
and 122.2 MHz on the same seeds. We read the low seeds as placement spread
and did not chase them.

Cause and fix
~~~~~~~~~~~~~

Each carry chain costs more than its own CCU2C. At 1ffe661 the netlist has
108 chains and nextpnr adds 217 CCU2C to them: a feed-in to every chain,
whether its carry-in is 1 (58 chains) or 0 (50 chains), and 109 feed-outs,
of which 99 drive nothing. Those 99 come from chains whose carry-out net
stays in the yosys netlist without a reader. A test copy of the netlist
with those connections removed packs into 5,406 cells at 1ffe661 and into
5,245 at 45d7cf0, about 190 fewer, with no change to the design. This is a
step for the whole-design flow and was not made here.

The RTL steps take out chains and the LUT layers of three-operand sums:

- five of the six Booth rows are one's complements, with their +1 in the
  zero bits below the last row, so five negation chains are gone;
- the margin and the transmit limit are subtracted from 2 L(G) at
  tx_strobe from the settings words, so the three cut words of phase 1
  have two operands, and L(e) - RHO and L(e) - SHARE are formed in cycle 9,
  so the correlation floor and the share test of cycle 10 have two;
- the correlation outcome never changes the estimate values or the cap
  load, so its copies and their multiplexers in phase 3 are gone, and the
  isolation excess reuses the sum that the isolation pick already forms;
- the block length mask and the readout shift each need one chain less;
- the four 12-bit copies of x and tx are rounded by one increment, held
  back at the positive limit. A testbench run by hand, not in the tree,
  compared the new function with the old one for all 65,536 inputs and
  found no difference.

What failed and what was not kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- One readout shifter for both parts, the imaginary part taken from the
  block RAM output in cycle 5, packed into 5,397 cells at 01deafc but gave
  102.3, 100.8 and 101.5 MHz. The path starts at the DP16KD output (4.26 ns
  clock to out) and runs through the shifter. It was not committed.
- One select for a register that multiplier A or B takes in two slots
  added 17 cells in the pack count. Comparing the ramp gain and the steady
  test only on the bits above the zero low bits of the cap and the bound
  saved about 20. Neither was kept.

Against the goal
~~~~~~~~~~~~~~~~

At 5,433 cells the guard is 171 below 1ffe661, not the 1,000 asked for, so
four guards save about 680 cells. Removing the unused carry-outs in the
flow would save about 190 more per guard. The other candidates we found
need a new schedule: the three-operand sum of the readout squares, the
final sum of the Booth multiplier, the eight-way log input multiplexer, and
the two scale shifters, which cannot be shared because all four scaled
values are needed by cycle 2.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The Booth change is checked alone by the multiplier check that
  ``make guard-sim`` now runs (``runs/guard/unit-sim.rst``). A copy of the
  multiplier with one +1 dropped, run by hand, gave 129,407 wrong products
  of 300,000.
- The cut words now read the margin and limit, and the correlation floor
  and share test read RHO and SHARE, one cycle earlier than before. They
  match only while strobes are at least eight cycles apart, which the block
  RAM check already requires. The unit cases run at exactly eight cycles.
- The whole design has not been placed with this guard.

Fifth round, logic cells and flip-flops
---------------------------------------

The whole design at 11ace6a packs into 88% of the logic cells but does not
route, so this round aimed at 3,000 logic cells per guard, 2,500 if possible,
with fewer flip-flops. The model and the ports are unchanged. Every row
passed ``make guard-sim`` before it was committed. Every row with figures
ran ``make guard-ooc`` with seeds 1 to 3 side by side, or the same yosys and
nextpnr commands on the same files before the commit.

=========  ==============================================  =====  =====  =====================
Commit     Change                                          Cells  FFs    Fmax, seeds 1/2/3
=========  ==============================================  =====  =====  =====================
45d7cf0    fourth round, last row above                    5,433  3,231  126.6 / 124.1 / 122.2
10bf53d    12-bit readout windows, largest step first;     5,333  3,115  122.9 / 118.6 / 119.8
           lag sum zeroed by the block RAM output reset
           and added straight from that output
dfc2172    both transmit squares in cycle 0, one sum each  5,181  3,029  not placed
           meter; correlation floor formed once
15c050b    isolation and saturation tests a phase ahead,   5,124  3,025  120.9 / 125.5 / 117.5
           block end a cycle ahead
e8aaf80    three copies of the phase register              5,116  3,043  121.5 / 120.8 / 125.9
cf0fd6e    readout peak on bits 34..11, no ramp            5,066  3,031  126.7 / 123.8 / 123.5
           saturation
31b6516    cut word registered in cycle 1, correlation     5,067  3,008  125.1 / 125.4 / 127.5
           numerator and CUT_MAX test a phase ahead
e57e813    gain kept from gain_acc, history words carry    4,980  2,984  127.1 / 123.4 / 126.0
           the lag sum's upper bits
=========  ==============================================  =====  =====  =====================

Cells is TRELLIS_COMB after packing, which counts each CCU2C as two cells plus
the feed cells of its chain. Fmax is in MHz. 975ee29 widens one constant for
the top-level lint, and its netlist differs from e57e813 only in source
positions. ``make guard-ooc`` at 975ee29 gives the same figures and reports::

    Info:               DP16KD:       2/    208     0%
    Info:           MULT18X18D:       1/    156     0%
    Info:           TRELLIS_FF:    2984/  83640     3%
    Info:         TRELLIS_COMB:    4980/  83640     5%
    ERROR: Max frequency for clock 'clk': 127.08 MHz (FAIL at 164.02 MHz)

Cause and fix
~~~~~~~~~~~~~

Area came from logic that only repeated a register or kept bits nobody reads:

- the readout word register and its 70-bit select, the 70 AND gates that read
  an unwritten lag sum as zero (now the block RAM output reset), and the 46
  zero bits written above each history word;
- three sums where one suffices: the transmit meters now add one registered
  tr^2 + ti^2, and the correlation floor and share test are formed once in
  cycle 2, with cycle 1 forming L(e) - RHO again after a gap in the strobes;
- the low eleven bits of the readout peak, the saturation of the upward ramp,
  a copy of gain_acc for the decision, and an unread copy of the loop gain.

The critical paths of the runs were the shared exponent behind a four-way
select of cut words, the correlation numerator with its clamp and mantissa in
cycle 2, the block end compare on the lag counter and phase bits that fanned
out to up to 490 loads. The cut word is now picked and registered in cycle 1,
the correlation numerator and the CUT_MAX tests are formed a phase ahead, the
block end a cycle ahead, and three copies of the phase register split the
loads. The log unit's first cycle, from a phase bit through the eight-way
input select and the leading-byte search, is now the longest path on some
seeds.

What failed and what was not kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The registered cut word alone packed into 5,021 cells but gave 119.3,
  128.1 and 122.8 MHz. Its critical path was the correlation numerator in
  cycle 2, so it was committed only with the numerator change.
- The correlation excess tested against CUT_MAX as three parallel compares
  in cycle 1 gave 5,084 cells and 121.3, 117.1 and 117.2 MHz. Not kept.
- The guard-ooc recipe does not run ``flow/carry.py``. With it, the netlist
  of the last run packs into 4,800 cells (90 unused carry-outs).

Against the target
~~~~~~~~~~~~~~~~~~

At 4,980 cells the guard misses the 3,000 of this round and the 2,500 goal,
and four guards save about 1,800 cells against 45d7cf0. The changes that
would reach the goal need a schedule that the contracts do not allow today:

- with the settings sampled one sample ahead, or the decision acting on
  sample n + 2, the decision gets eight cycles instead of three, so the trip
  tests, the ramp and the correlation outcome could share one adder and one
  compare with their operands in LUT RAM;
- the meters could then share adders over the eight cycles in the same way,
  because their results would no longer all be due in the cycle that starts
  the next decision.

Both are changes of the guard's port timing or of the model, which other
units depend on, so they were not made.

``make lint`` and the top-level ``make sim`` on a clean export of 975ee29
passed, with all 13 cases. The lint failed from 31b6516 to 409aa9c on the
width of the CUT_MAX term, which 975ee29 corrects.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The gap run uses strobes exactly eleven cycles apart. Spacings of 9 and
  12 cycles were run by hand on the sequence, limits and settings cases of
  the last row and passed, but are not in the testbench.
- The copy of the phase register with a synchronous reset is cleared only
  by a path reset that spans a clock edge. The reset synchronizer that drives
  the path reset holds it for at least one edge, but no test asserts that.
- The whole design with this guard was placed and routed afterwards; its
  timing is in ``runs/flow/place-and-route-2.rst``.
