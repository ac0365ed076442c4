Canceller area
==============

The whole-design synthesis gave each canceller about 8,600 LUT4 equivalents
and 7,400 flip-flops, against about 6,000 that the device needs with room to
route. We measured where they go with the hierarchy kept and cut the largest
structure that the schedule did not tie down::

    make canceller-stat       # sh flow/ooc/canceller/stat.sh, TAPS 24 and 26
    make canceller-ooc        # sh flow/ooc/canceller/run.sh build/canceller/ooc24 24 164 1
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
