Canceller area
==============

The whole-design synthesis gave each canceller about 8,600 LUT4 equivalents
and 7,400 flip-flops, against about 6,000 that the device needs with room to
route. We measured where they go with the hierarchy kept and cut the largest
structure that the schedule did not tie down::

    make canceller-stat       # sh flow/ooc/canceller/stat.sh, TAPS 24 and 26
    make canceller-ooc        # sh flow/ooc/canceller/run.sh build/canceller/ooc24-1 24 164 1
    make canceller-ooc-field  # the same with TAPS = 26

``canceller-stat`` runs ``synth_ecp5 -nowidelut -noflatten`` and ``stat``.
The out-of-context runs are those of ``ooc_timing.rst`` (flattened, nextpnr
at 164 MHz, static placer), with seeds 2 to 4 given as the fourth argument.

Where the area was
------------------

Commit 9b99d85, 24 taps, LUT4 equivalents counting two per CCU2C:

=====================  ======  ======  ==========  =======
Module                 LUT4    CCU2C   LUT4 eq.    FF
=====================  ======  ======  ==========  =======
canceller (top level)  1,841   666     3,173       3,412
canceller_taps         1,698   462     2,622       2,564
canceller_step (x3)    565     80      725 each    325 each
canceller_move (x2)    335     29      393 each    103 each
total                  5,904   1,426   8,756       7,157
=====================  ======  ======  ==========  =======

The regressor line held 30 words of 32 bits in flip-flops (960), and each of
the three lanes picked its filter and update operands from it through two
8:1 selects of 32 bits, about 950 LUT4 in all. The 36-bit product of every
filter, update and gain multiplier was copied into a fabric register (about
800 flip-flops). The three tap-step shifters and the two eta shifters take
about 3,000 LUT4 equivalents, and the top level keeps the 38- to 44-bit
error-loop and correction sums of the five-multiplier schedule.

Changes
-------

- Commit 9b34753 keeps the line in one 16-word distributed RAM per lane
  (TRELLIS_DPR16X4, one copy per read port), addressed in the order the
  filter and the update read it. Lane 0 writes x(n+3) at phase 10, and every
  other lane writes the last word that the lane before it reads, so no word
  is moved twice. A clear or a reset rewrites the 16 words with zero over 16
  cycles and forces every read in that time to zero. The filter, update and
  gain products now stay in the MULT18X18D output registers.
- Commit 2f1e0b0 adds the lane products of the filter in pairs. With the
  products leaving the DSP, the 26-tap filter had three adders in series,
  which limited seed 1 to 138.6 MHz.
- Commit 4a5e968 only rewrites two constant tests for the lint.
- Commit c5d978b registers et_re + et_im in the et shifter, so the
  Karatsuba sums of the et products no longer add a carry chain in front
  of the loop and gain multipliers (10 LUT4 and 10 CCU2C more).
- Commit 996f5b0 registers the operand selects and product gates of the
  26-tap tail a cycle ahead instead of decoding them from the phase line
  in the cycle of use (2 LUT4 and 10 flip-flops more).

Each passes ``make canceller-sim`` and ``make canceller-sim-field`` (six
cases each, bit-exact, with the corrupted-vector and bad-tag checks caught).

One change was tried and dropped. Registering f(n) + c(n) in the cycle
before the tick takes the carry-save level out of the e(n) path, but the
sum then follows the shift and saturation of c in one cycle, and that path
(6.5 to 7.0 ns) became the limit: 154.5 and 144.2 MHz at 24 taps, 140.4
and 137.6 MHz at 26 taps (seeds 1 and 2), below the runs without it.

Results
-------

LUT4, CCU2C and DPR16X4 from ``canceller-stat``, the rest from the
nextpnr utilization of seed 1:

=====================  ===========  ===========  ===========  ===========
Resource               9b99d85, 24  c5d978b, 24  9b99d85, 26  996f5b0, 26
=====================  ===========  ===========  ===========  ===========
LUT4                   5,904        5,029        6,982        6,337
CCU2C                  1,426        1,443        1,694        1,617
LUT4 eq. (LUT4+2 CCU)  8,756        7,915        10,370       9,571
TRELLIS_DPR16X4        0            48           0            64
TRELLIS_COMB (pnr)     9,211        8,666        10,888       10,377
TRELLIS_FF (pnr)       7,108        5,597        8,054        6,413
EBR                    1            1            1            1
MULT18X18D             23           23           25           25
=====================  ===========  ===========  ===========  ===========

nextpnr also places 48 (64) TRELLIS_RAMW cells for the line RAMs.

Fmax in MHz at 164 MHz requested:

Commit 996f5b0 changes only the tail, so its 24-tap image is that of
c5d978b.

=======  =========  =========  =========  =========  =========  =========  =========
Seed     9b99d85    2f1e0b0    c5d978b    9b99d85    2f1e0b0    c5d978b    996f5b0
         24 taps    24 taps    24 taps    26 taps    26 taps    26 taps    26 taps
=======  =========  =========  =========  =========  =========  =========  =========
1        150.2      158.6      152.4      147.4      151.8      143.1      148.4
2        156.3      146.5      154.6      136.7      141.2      145.1      148.6
3                   148.6      152.2                 141.7      142.2      139.5
4                   148.7      148.6                 140.8      144.0      154.0
=======  =========  =========  =========  =========  =========  =========  =========

The 9b99d85 figures of seeds 1 and 2 are those of ``ooc_timing.rst`` run
13, and reruns of seed 1 gave 150.2 and 147.4 MHz again. On c5d978b every
24-tap run ends at the gain multiplier::

    clk-to-q 0.40  f or c register -> carry-save LUT -> d - f - c carry chain
             -> saturation LUT -> gain operand select -> gain_a.mult.A15
    6.56 ns (152.4 MHz, 24 taps, seed 1)

On c5d978b at 26 taps, seed 4 ended there too and seeds 1 to 3 in the
tail: a phase bit through the tail update operand select into u_fix, and
the tail filter product through its phase gate and two lane adders into the
filter sum. On 996f5b0 seed 1 ends in the coarse stage of an eta shifter
(6.7 ns) and seed 3 at a register in front of d - f - c (7.2 ns).

Not met and not checked
-----------------------

- The LUT target is not met. The canceller is 7,915 LUT4 equivalents
  (8,666 TRELLIS_COMB) at 24 taps against about 6,000. Flip-flops went down
  by 21%.
- The multiplier limits are not met: 23 (24 taps) and 25 (26 taps) against
  22 and 24. The error loop and gain still use five multipliers (see the
  canceller notes).
- 150 MHz is met on three seeds of four at 24 taps (148.6 MHz on the
  fourth) and on one of four at 26 taps (139.5 to 148.6 MHz on the
  others). No run meets 164 MHz. The old design had a similar spread on
  the seeds run then.
- The line wipe after a clear is covered by the mode, full and stress cases.
  The wipe after a reset is only run at the start of each case, not in
  mid-stream.
- The top-level testbench (``make sim``, Verilator, 13 cases including
  the path reset) passed with the canceller of b476326, on a working tree
  that also held uncommitted guard edits. The whole design was not
  synthesized, placed or timed with it.

Second round
============

At commit c5d978b one canceller still took 7,915 LUT4 equivalents (24 taps)
against the 6,000 that the device needs, and the whole design packed into
99,415 TRELLIS_COMB cells of 83,640. We took the largest parts in turn, ran
``make canceller-sim`` and ``make canceller-sim-field`` after every step and
``make canceller-stat`` for the figures. Every commit below passes both unit
runs (six cases each, bit-exact, corrupted vector and bad tag caught).

Changes
-------

- 1a97d80 narrows the tap step. It forms 2 m1 + fix once and subtracts m3
  and m2 from it (three carry chains instead of four), clamps s at 35 where
  every step is zero so that v fits 36 bits, and passes 25 bits with a fit
  flag and the sign. The tap adder folds the step saturation into its own.
  A 25-bit step saturates a 24-bit tap exactly as the 26-bit one did. Each
  step went from 725 to 569.
- b86b71c collects C in one 40-bit adder with a synchronous clear instead of
  three 44-bit ones, and carries the rounding of C in the loop addend of
  e g (a quarter of it, since e g enters C four times).
- 4f12251 forms et_1 rh_3 and et_2 rh_4 as four real products each on the
  gain multipliers, which had eight of sixteen slots free. The halved
  operand sums, their correction terms and the two combined-product
  registers go. A clear with the earlier tick now zeroes the rh words at
  the capture.
- 5c1572c and c31ced6 pass the loop terms of C through a register that is
  cleared outside their phases, and add or subtract the real gain products
  in one chain through an inverted addend and a carry in.
- fe5152a writes every three-term sum of the correction and of the filter
  lanes as two carry chains. Yosys otherwise builds a carry-save level of
  two LUTs per bit, where a second chain costs one. A sliced first sum with
  a constant LSB stops the merge.
- 294779a starts each filter pass from a gated copy of the accumulator and
  takes the filter sums modulo 2^38, which f with its rounding fits.
- 149fda9 shares one eta shifter between the d1 and d2 moves. The gain
  multipliers now read et_2 at phases 11 and 12, so its d2 move can wait a
  cycle and the seven moves of a sample fit phases 5 to 11.
- 2187a75 registers the eta addend a cycle ahead, which takes the phase
  decode and the C rounding off the adder path and drops the moved-state
  registers.
- 86bfa3d holds eta_0 and eta_1 in a plain shift register and swaps the rh
  words between the gain multipliers instead of a four-way select.
- 0fec1ab registers the tail filter product in fabric, once per lane sum,
  instead of gating the DSP output register into the sums (26 taps only).
- 144d091 merges the saturation of e(n) with the gain operand select, so
  e(n) reaches the gain multipliers through two LUT levels after the d - f
  - c chain instead of three.

Results
-------

LUT4 equivalents (LUT4 + 2 CCU2C) from ``make canceller-stat``:

=========  =======  =======  ======  =====  ======  =======
Commit     24 taps  26 taps  LUT4    CCU2C  FF      MULT
=========  =======  =======  ======  =====  ======  =======
c5d978b    7,915    9,571    5,029   1,443  5,620   23 / 25
1a97d80    7,413    8,902    4,707   1,353  5,531   23 / 25
b86b71c    7,092    8,579    4,634   1,229  5,494   23 / 25
4f12251    6,808    8,297    4,694   1,057  5,032   23 / 25
5c1572c    6,705    8,195    4,591   1,057  5,106   23 / 25
c31ced6    6,664    8,154    4,630   1,017  5,106   23 / 25
fe5152a    6,437    7,927    4,133   1,152  5,106   23 / 25
294779a    6,376    7,863    4,116   1,130  5,086   23 / 25
149fda9    6,060    7,548    3,878   1,091  5,056   23 / 25
2187a75    6,019    7,505    3,837   1,091  5,035   23 / 25
86bfa3d    5,952    7,437    3,770   1,091  5,035   23 / 25
0fec1ab    5,952    7,327    3,770   1,091  5,035   23 / 25
144d091    5,918    7,296    3,736   1,091  5,035   23 / 25
=========  =======  =======  ======  =====  ======  =======

LUT4, CCU2C and FF are the 24-tap figures. Per module on 86bfa3d, 24 taps:

=====================  ======  ======  ==========  =======
Module                 LUT4    CCU2C   LUT4 eq.    FF
=====================  ======  ======  ==========  =======
canceller (top level)  1,502   398     2,298       2,122
canceller_taps         567     492     1,551       1,885
canceller_step (x3)    461     54      569 each    302 each
canceller_move (x1)    318     39      396         122
total                  3,770   1,091   5,952       5,035
=====================  ======  ======  ==========  =======

nextpnr (seed 1, ``--out-of-context``) packs the 24-tap canceller of
144d091 into 6,604 TRELLIS_COMB and 5,033 TRELLIS_FF, against 8,666 and
5,597 on c5d978b, and the 26-tap one into 8,170 TRELLIS_COMB and 5,925
TRELLIS_FF, against 10,377 and 6,413 on 996f5b0. The line RAMs add 48 (64)
TRELLIS_RAMW as before.

``make synth fit`` on a clean export of 0fec1ab (the whole design with the
other units as committed then, 783 s) gives the four cancellers 24,321
LUTs in the synthesis report, against 32,116 at 6a95e00, and packs the
design::

    canceller       4   24321   20000   20180     4    8     4    92   72    88
    total               74014   43500   58353   165  149   149   148  124   140
    TRELLIS_COMB     80484 of 83640     96%  fits
    MULT18X18D         148 of 156       94%  fits
    fit: the design fits the device

The solver and guard also changed between 6a95e00 and 0fec1ab, so the
whole-design figure is not the canceller's alone.

Fmax in MHz from ``flow/ooc/canceller/run.sh`` at 164 MHz, seeds 1 to 4,
run side by side on each commit's own export:

=========  ==============================  ==============================
Commit     24 taps                         26 taps
=========  ==============================  ==============================
c5d978b    152.4, 154.6, 152.2, 148.6      (996f5b0) 148.4, 148.6, 139.5,
                                           154.0
1a97d80    154.6, 155.9, 150.7, 152.4      155.2, 148.8, 146.4, 151.8
b86b71c    153.4, 151.0, 153.6, 147.5      142.4, 147.0, 146.0, 152.5
c31ced6    158.3, 150.0, 156.5, 149.7      153.2, 149.2, 151.5, 149.2
fe5152a    155.0, 146.7, 154.9, 155.3      144.7, 150.6, 155.1, 152.5
2187a75    146.8, 147.9, 151.3, 155.2      144.3, 155.3, 152.6, 145.0
86bfa3d    154.9, 155.9, 162.3, 152.3      145.0, 148.4, 150.1, 142.6
0fec1ab    (86bfa3d)                       157.4, 154.2, 151.7, 140.9
144d091    155.6, 157.7, 159.7, 155.5      149.3, 152.7, 147.2, 155.7
=========  ==============================  ==============================

Commits 4f12251, 5c1572c, 294779a and 149fda9 were not timed on their own.
0fec1ab changes only the 26-tap tail, so its 24-tap image is that of
86bfa3d.

On 86bfa3d every 24-tap run and 26-tap seed 2 end where c5d978b did, at
e(n) into the gain multiplier::

    clk-to-q 0.40  f or c register -> carry-save LUT -> d - f - c chain
             -> fit test -> saturation -> gain operand select -> rb_a[9]
    6.57 ns (152.3 MHz, 24 taps, seed 4)

So do all four 26-tap runs of 0fec1ab, with 7.06 ns on seed 4. 144d091
takes the fit test and the saturation into the operand select, and its
24-tap runs still end there, one LUT level shorter::

    clk-to-q 0.40  ... d - f - c chain -> select of the fitting word or
             the constant -> rb_a[3]
    6.43 ns (155.5 MHz, 24 taps, seed 1)

Its 26-tap runs end in the tail: the line read address through the tail
line RAM and its operand sum (6.80 ns, seed 3), and the tail tap update
(6.70 ns, seed 1).

On fe5152a, seed 2 at 24 taps ended in the eta addend (6.82 ns): a phase
bit through the moved-state select and the new rounding select into the
addend chain and the carry-save level. 2187a75 registers that addend a
cycle ahead, and no later run ends there. At 26 taps, seeds 1 and 4 of
86bfa3d end in the tail filter product, which went from the DSP output
register through its phase gate and two lane chains (7.0 ns); 0fec1ab
takes the gate off that path.

What failed
-----------

- The first form of b86b71c cleared C for a clear with either tick. The
  stress case failed from sample 300 on (1,895 errors at 24 taps), because
  a clear with the earlier tick keeps 4 e g in C. The committed form keeps
  it.
- Twice a part-select or a concatenation made a sum unsigned, so an operand
  was extended with zeros. Every case failed, including the corrupted-vector
  check, which then missed its planted error. Both were fixed before the
  commit.
- Clearing the tail operand registers instead of the tail line words, to
  take the wipe flag off the operand sums at 26 taps, cost 37 LUT4 and gave
  149.8, 136.1, 154.2 and 144.2 MHz. We dropped it.

Not met and not checked
-----------------------

- The LUT target is met at 24 taps (5,952 against 6,000). At 26 taps the
  canceller takes 7,327.
- The multiplier limits are not met: 23 (24 taps) and 25 (26 taps) against
  22 and 24. The four-multiplier error loop was not attempted. With et_1
  rh_3 and et_2 rh_4 in four real products the loop and gain carry 31 real
  products per sample, and four multipliers have 32 slots.
- 164 MHz is not met. At 24 taps the four seeds of 144d091 give 155.5 to
  159.7 MHz, above the 148.6 to 154.6 of c5d978b. At 26 taps they give
  147.2 to 155.7 MHz against 139.5 to 154.0 on 996f5b0. Some intermediate
  commits had single seeds below the old range (146.7 MHz at 24 taps on
  fe5152a, 140.9 MHz at 26 taps on 0fec1ab).
- The clamp of s at 35 and the 40-bit C rest on the bounds given in the
  canceller notes. No case reaches s = 35 or a saturated c, so the clamp
  and the C saturation are not run in simulation.
- The whole design was synthesized and packed on 0fec1ab only, not placed,
  routed or timed. The top-level testbench (``make sim``, Verilator, 13
  cases) and ``make lint`` passed on clean exports of 86bfa3d and 144d091.

Third round: the 26-tap tail
============================

At commit 63f091f the 24-tap image was frozen for place and route. One
canceller then took 5,918 LUT4 equivalents at 24 taps and 7,296 at 26, so
the tail of taps 24 and 25 cost 1,378: its own full tap step (569), a
line of its own, the Karatsuba operand sums on both sides, a k1 lane-sum
adder and the operand selects of three products per tap. The field image
of 63f091f packs into 85,789 logic cells, 2,149 more than the device has. We
rebuilt the tail for 6,500 or less and kept every change inside logic that
exists only when ``TAPS`` is above 24. After every commit ``make
canceller-stat`` gave the 24-tap figures of 63f091f exactly (3,736 LUT4,
1,091 CCU2C, 5,035 flip-flops), and ``make canceller-sim`` and ``make
canceller-sim-field`` passed (six cases each, bit-exact, corrupted vector
and bad tag caught).

Changes
-------

- bb6655a takes four real products per tail tap, all eight slots of each
  multiplier. The update adds each product to the one before it and feeds
  one serial step shifter that takes the four real words in turn. The
  filter sends -xr wa and xi wb to k3 and xi wa and xr wb to k2, so it
  needs no operand sums and no k1 adder. The tap parts sit in a ring that
  turns at every write, so neither pass selects a tap.
- 6b1b5c2 rounds by the carry of the tap adder. rsh(v, s) is
  floor(v 2^-s) + v[s-1], so the shifter keeps one bit below the step and
  the accumulator loses its rounding select. The reads are cleared in
  their registers instead of behind the RAM.
- 99cb281 reads the tail words from the last lane's line, which still
  holds x(n-21) to x(n-28) when the tail needs them. The tail line, its
  write select and its wipe go. The last lane's RAM gets two more read
  copies, so the DPR16X4 count stays at 64.
- 5923422 carries v at 35 bits (each product is below 2^32) and forms the
  read addresses from ``slot`` directly.
- db9f518 keeps -xi and -xr as x - 1 and inverts them inside the operand
  selects. Yosys puts an inverter LUT per bit in front of the carry chain
  of a negation, about 15 LUTs each.

Results
-------

``make canceller-stat`` at 26 taps:

=========  ==========  ======  =====  =====  =======  =====
Commit     LUT4 eq.    LUT4    CCU2C  FF     DPR16X4  MULT
=========  ==========  ======  =====  =====  =======  =====
63f091f    7,296       4,714   1,291  5,929  64       25
bb6655a    6,625       4,269   1,178  5,460  64       25
6b1b5c2    6,558       4,202   1,178  5,497  64       25
99cb281    6,529       4,173   1,178  5,497  64       25
5923422    6,512       4,156   1,178  5,487  64       25
db9f518    6,481       4,125   1,178  5,487  64       25
=========  ==========  ======  =====  =====  =======  =====

The tail now costs 563 LUT4 equivalents instead of 1,378. The serial step
takes 236 LUT4, the tail part of ``canceller_taps`` 154 LUT4 and 87 CCU2C.
Of the latter, the k2 and k3 lane-sum adders take 38 CCU2C and the three
operand selects about 100 LUT4. Removing the selects and negations in a
trial synthesis (not a working design) showed what each costs, which is how
the negation inverters were found.

nextpnr out of context (``flow/ooc/canceller/run.sh``, 26 taps, 164 MHz,
seeds side by side on an export of each commit):

=========  ==============================  =================  ========
Commit     Fmax MHz, seeds 1 to 4          TRELLIS_COMB       FF (pnr)
=========  ==============================  =================  ========
63f091f    149.3, 152.7, 147.2, 155.7      8,170              5,925
bb6655a    150.9, 158.7, 157.7, 159.4
db9f518    151.1, 148.6, 158.2, 157.3      7,318              5,484
=========  ==============================  =================  ========

The 63f091f figures are those of 144d091 above, which has the same
canceller. No run ends in the tail any more. Seeds 1 to 3 of db9f518 end
at the gain multiplier as the 24-tap runs do, seed 4 in the eta shifter::

    gain_b.a ... CCU2C ... -> gain_b.mult A11        6.62 ns (seed 1)
    gain_a.a ... CCU2C ... -> gain_a.mult A3         6.73 ns (seed 2)
    move.right -> move.parts_re                      6.36 ns (seed 4)

The whole field image was built on a clean export of db9f518 with ``make
build/flow/field/synth/repeater_top.json`` and packed with nextpnr
``--pack-only`` and ``flow/fit.py``. It fits, where the same steps on
63f091f do not (85,789 TRELLIS_COMB, 102%)::

    TRELLIS_COMB     81961 of 83640     97%  fits
    TRELLIS_FF       60265 of 83640     72%  fits
    MULT18X18D         156 of 156      100%  fits
    fit: the design fits the device

The guard and the solver changed between the two commits as well, so
3,408 of the 3,828 cells saved (four times the out-of-context difference)
are the canceller's. ``make lint sim`` passed on the same export (13 of 13
top-level cases, 24 taps).

334b5f1 changes only comments in the canceller, and the synthesis report
gives the four cancellers the same 26,839 LUTs. The same steps on its export
pack the field image into 79,359 TRELLIS_COMB (94%), because the guard's
rounding of its 12-bit copies changed in between. Repeated pack runs give
the same counts on both exports. ``make lint sim``, ``make canceller-sim``
and ``make canceller-sim-field`` passed there too.

What failed
-----------

- The first form of 6b1b5c2 added the rounding carry as an unsigned
  one-bit term, which made the tap sum unsigned. Every 26-tap case failed
  and the corrupted-vector check missed its planted error. We made the
  carry a signed two-bit term before the commit.
- One read port for both tail passes saves eight DPR16X4 but cost 38 LUT4
  in synthesis, so we kept two.
- Flags made as delayed copies of others instead of phase decodes saved two
  LUT4 for 19 flip-flops, and we dropped them.

Not met and not checked
-----------------------

- 164 MHz is not met out of context at 26 taps (148.6 to 158.2 MHz). The
  range is no worse than the 147.2 to 155.7 MHz of 63f091f, but seed 2 is
  4.1 MHz below its own run there.
- The field image was synthesized and packed, not placed, routed or timed.
  It leaves 4,281 logic cells free at 334b5f1 (1,679 at db9f518) and every
  multiplier taken. Whether that is room enough to route is open.
- A Verilator lint with the field parameters (``TAPS`` 26, ``IMAGE`` 1)
  stops on three width warnings in the control and solver units, as it
  does on 63f091f. None is in the canceller, and ``make lint`` covers only
  the release parameters.
- The 24-tap image was not rerun out of context, since its netlist
  statistics did not change.
- ``make canceller-sim-field`` runs 1,200 samples per case. The clamp of
  s at 35 and the overflow of a fitting step to 2^24 through the rounding
  carry are not reached in simulation. The second rests on the argument
  in the canceller notes.

Fourth round: tail line and short compares
==========================================

The field synthesis of the release RTL (whole design, 26 taps) gives the
four cancellers 27,126 LUTs, 680 per path more than the 24,405 of the
release image. ``make canceller-stat`` gives 571 for the same step and the
flattened out-of-context synthesis of ``flow/ooc/canceller/run.sh`` gives
610. We looked for the rest and then took out what the tail and the short
compares did not need.

Cause
-----

Per path, the whole-design step from 24 to 26 taps is 440.5 LUT4, 88
CCU2C and 16 TRELLIS_DPR16X4 (averaged over the four paths). The flattened
out-of-context step is 438 LUT4, 86 CCU2C and the same 16 RAMs::

    whole design   LUT4 14,893 -> 16,654   CCU2C 4,372 -> 4,724   DPR16X4 192 -> 256
    run.sh, flat   LUT4  3,791 ->  4,229   CCU2C 1,100 -> 1,186   DPR16X4  48 ->  64

- The synthesis record counts a DPR16X4 as four LUTs, and ``canceller-stat``
  counts LUT4 and CCU2C only. The 16 RAMs are two more 32-bit read copies of
  the last lane's line, one for each tail pass, and make 64 of the 680.
- The LUT4 and CCU2C of the two syntheses agree within a few cells. The
  kept hierarchy of ``canceller-stat`` (397 LUT4 and 87 CCU2C) stops abc at
  module boundaries and is not the figure to compare with.
- nextpnr packs a DPR16X4 into six LUT positions, four for the RAM and two
  for its write port (TRELLIS_RAMW), so the 16 RAMs took 96 logic cells per
  path.

Every carry chain also costs more than its CCU2C cells. Yosys maps adds and
compares of five bits or more to a chain, and nextpnr puts a feed-in CCU2C
in front of every chain and a feed-out CCU2C behind one whose carry-out is
connected. A 6-bit compare against a constant takes three CCU2C and the
feed-in, eight logic cells, where its LUT form takes one to three LUT4. The
26-tap canceller had 110 chains, and the pack of its netlist holds 440
carry LUT positions more than its 1,187 CCU2C, a feed-in and a feed-out
CCU2C per chain, since the out-of-context script does not disconnect
unused carry-outs as ``flow/carry.py`` does in the flow.

Changes
-------

- 04ec885 takes the tail words from the operand registers of the last
  lane. x(n-27) is there at phase 3 and x(n-21) at phase 10, the words of
  tap 24. A hold register copies each, and one sample later the copy is the
  word of tap 25, so the tail now takes tap 25 first. The hold registers
  are cleared whenever the line is wiped. The two read copies (16 DPR16X4)
  and the tail read addresses go, for 64 flip-flops. The unit testbench
  reads the tail ring in the new order.
- d31d224 writes the short compares as bit tests or gates: the eighteen
  limits ``right <= i + 14`` of the saturation test in ``canceller_move``
  (ten chains), the clamps of ``right_move`` and ``right_other``, the clamp
  of the step shift at 58 and the rounding constant (8192 shifted by
  ``k_ahead`` instead of 1 shifted by 13 + ``k_ahead``). ``right_other`` is
  now 31 + cur_E - next_E from ``base_et``, which always holds 31 + cur_E, so
  it has one subtraction and the clamp of ``right_move``. Each identity was
  checked over every input value, and the functions ``exp_step``,
  ``right_of`` and the unused ``move18`` are gone.

Adders and counters stay on chains. A 5- to 10-bit counter in LUTs needs
about as many LUT4 as its chain and feed-in take, and the chains of
``top_re``, ``low_re`` and the loop combine are shaped for timing.

Both commits pass ``make canceller-sim`` and ``make canceller-sim-field``
(eight cases each, bit-exact, the corrupted vector and the bad tag caught).
``make lint`` passes, and the same Verilator lint with ``TAPS`` 26 and
``IMAGE`` 1 gives no warning. ``make sim`` passed on 7ad5827, which has the
RTL of both commits and of the solver change (16 of 16 top-level cases, 24
taps).

Results
-------

``make canceller-stat`` (hierarchy kept) gives 6,021 and 6,592 LUT4
equivalents at 24 and 26 taps on 9bf18b2, and 5,939 and 6,495 on d31d224.
Flattened synthesis of ``flow/ooc/canceller/run.sh`` and the nextpnr pack
of the same netlist (TRELLIS_COMB includes the RAM write cells and the
carry feeds). 9bf18b2 is the release RTL.

=========  ====  ======  =====  ============  =======  =====  ============
Commit     Taps  LUT4    CCU2C  LUT4+2CCU2C   DPR16X4  FF     TRELLIS_COMB
=========  ====  ======  =====  ============  =======  =====  ============
9bf18b2    24    3,791   1,100  5,991         48       4,977  6,697
d31d224    24    3,813   1,053  5,919         48       4,954  6,565
9bf18b2    26    4,229   1,186  6,601         64       5,431  7,427
04ec885    26    4,205   1,187  6,579         48       5,487  7,309
d31d224    26    4,206   1,140  6,486         48       5,464  7,156
=========  ====  ======  =====  ============  =======  =====  ============

The 26-tap canceller packs into 271 logic cells fewer per path, 1,084 in
the field image. The step from 24 to 26 taps is now 591 logic cells. That
is the tail itself: the serial step shifter (236 LUT4), the tail ring with
its operand selects, and the k2 and k3 lane sums of the tail products.

The whole field image, synthesized on an export of 21fa39d with ``make
build/flow/field/synth/repeater_top.json``, against the field synthesis of
the release RTL (LUT as in the synthesis record, cells as in its new column,
which also counts the RAM write ports and the carry feeds)::

    release RTL   canceller  27,126 LUT  28,630 cells   total  74,304 LUT  78,586 cells
    21fa39d       canceller  26,420 LUT  27,572 cells   total  73,183 LUT  76,973 cells

Per path the canceller drops from 6,782 to 6,605 LUTs and from 7,158 to
6,893 cells, 265 cells against the 271 out of context. nextpnr
(``--pack-only`` with the LPF, then ``flow/fit.py``) packs the field
netlist of 21fa39d into 76,975 of 83,640 logic cells (92%) instead of
78,588 (94%), before the guard work::

    TRELLIS_COMB     76975 of 83640     92%  fits
    TRELLIS_RAMW       540 of 10455      5%  fits
    fit: the design fits the device

The guard lost 243 LUTs in the same run without a change of its own, so a unit's figure in the whole-design synthesis moves by a few
hundred LUTs when another unit changes.

Timing
------

Fmax in MHz from ``flow/ooc/canceller/run.sh`` at 164 MHz, each commit's
export synthesized once per tap count and the seeds run three side by
side:

=========  ====  ================================================  =====
Commit     Taps  Seeds 1 to 8                                      Mean
=========  ====  ================================================  =====
9bf18b2    24    166.03, 169.61, 170.47, 164.61, 170.18, 170.04,   169.8
                 174.83, 172.50
d31d224    24    163.64, 167.25, 169.03, 173.22, 173.34, 164.07,   168.9
                 168.61, 171.82
9bf18b2    26    168.15, 169.87, 169.46, 171.35, 170.04, 165.89,   168.8
                 166.89, 168.83
04ec885    26    164.42, 162.44, 171.12, 173.37 (seeds 1 to 4)
d31d224    26    165.78, 173.64, 159.52, 170.07, 167.17, 172.74,   168.9
                 175.90, 166.50
=========  ====  ================================================  =====

Seeds 1 to 4 of 9bf18b2 at 24 taps repeat the figures of bad9fd2 to the
hundredth, since the canceller netlist has not changed since. No worst path
of the new commits runs through a changed cell. The three runs below
164 MHz end in logic that both commits leave alone::

    real_q -> two LUTs -> LSR of cap_rh (144 flip-flops)       6.11 ns  d31d224, 24 taps, seed 1
    d - f - c chain -> gain_limit select -> other_im           6.27 ns  d31d224, 26 taps, seed 3
    chain of gain_b.mult.a -> LUT -> register before move      6.16 ns  04ec885, 26 taps, seed 2

Routing takes 4.2 to 5.1 ns of each. Over eight seeds the mean is that of
the release RTL at 26 taps and 0.9 MHz lower at 24 taps, against a
standard deviation of 1.8 to 5.3 MHz between seeds.

One fix was tried on top of d31d224 and dropped. A register that holds
real_q && match_q takes one LUT level off the capture reset of cap_rh. It
gave 165.10, 164.66, 163.21 and 173.82 MHz at 24 taps and 166.61, 166.89,
165.89 and 162.39 MHz at 26 taps (seeds 1 to 4), so each tap count kept
one seed below 164 MHz. Seed 4 at 26 taps ended in the same reset, behind
the phase flop and 5.12 ns of routing to its 144 flip-flops.

Not met and not checked
-----------------------

- 164 MHz out of context is missed on one seed of eight at each tap
  count: seed 1 at 24 taps (163.64 MHz), which ``make full`` runs as
  ``canceller-ooc-1``, and seed 3 at 26 taps (159.52 MHz). The release RTL
  met every seed. 04ec885 alone leaves the 24-tap netlist as it was and
  missed seed 2 at 26 taps (162.44 MHz). The capture reset and the d - f -
  c path into the gain stage, where these runs end, are not changed.
- The four-multiplier error loop was not built (see the solver area record
  at 26 taps for what it would free).
- The field image was synthesized and packed, not placed or routed.
- The hold registers are checked against the model by the unit cases
  only. Every case starts from a reset, and the mode, full and stress cases
  clear the line in mid-stream. The 26-tap image has no top-level
  testbench run.
