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
  products leaving the DSP, the 26-tap filter had three adders in series
  and reached 135.9 to 138.6 MHz.

Both pass ``make canceller-sim`` and ``make canceller-sim-field`` (six
cases each, bit-exact, with the corrupted-vector and bad-tag checks caught).

Results
-------

LUT4, CCU2C and DPR16X4 from ``canceller-stat``, the rest from the
nextpnr utilization of seed 1:

=====================  ===========  ===========  ===========  ===========
Resource               9b99d85, 24  2f1e0b0, 24  9b99d85, 26  2f1e0b0, 26
=====================  ===========  ===========  ===========  ===========
LUT4                   5,904        5,019        6,982        6,325
CCU2C                  1,426        1,433        1,694        1,607
LUT4 eq. (LUT4+2 CCU)  8,756        7,885        10,370       9,539
TRELLIS_DPR16X4        0            48           0            64
TRELLIS_COMB (pnr)     9,211        8,613        10,888       10,322
TRELLIS_FF (pnr)       7,108        5,579        8,054        6,386
EBR                    1            1            1            1
MULT18X18D             23           23           25           25
=====================  ===========  ===========  ===========  ===========

nextpnr also places 48 (64) TRELLIS_RAMW cells for the line RAMs.

Fmax in MHz at 164 MHz requested:

=======  =============  =============  =============  =============
Seed     9b99d85, 24    2f1e0b0, 24    9b99d85, 26    2f1e0b0, 26
=======  =============  =============  =============  =============
1        150.2          158.6          147.4          151.8
2        156.3          146.5          136.7          141.2
3                       148.6                         141.7
4                       148.7                         140.8
=======  =============  =============  =============  =============

The 9b99d85 figures of seeds 1 and 2 are those of ``ooc_timing.rst`` run
13, and reruns of seed 1 gave 150.2 and 147.4 MHz again. Every new run
ends at a multiplier input register. Most end at the gain multiplier::

    clk-to-q 0.40  f or c register -> carry-save LUT -> d - f - c carry chain
             -> saturation LUT -> gain operand select -> gain_b.mult.A12
    2.07 ns logic, 4.24 ns routing (158.6 MHz, 24 taps, seed 1)

Seed 4 of 24 taps ends at the et sum into the other gain multiplier input,
and seed 4 of 26 taps at the tail filter product through its phase gate into
the lane sum.

Not met and not checked
-----------------------

- The LUT target is not met. The canceller is 7,885 LUT4 equivalents
  (8,613 TRELLIS_COMB) at 24 taps against about 6,000. Flip-flops went down
  by 22%.
- The multiplier limits are not met: 23 (24 taps) and 25 (26 taps) against
  22 and 24. The error loop and gain still use five multipliers (see the
  canceller notes).
- 150 MHz is met on one seed of four at 26 taps and one of four at 24 taps
  (and missed by 1.3 to 3.5 MHz on the other 24-tap seeds). No run meets
  164 MHz. The old design had the same spread on the seeds run then.
- The line wipe after a clear is covered by the mode, full and stress cases.
  The wipe after a reset is only run at the start of each case, not in
  mid-stream.
- Nothing was run inside the whole design.
