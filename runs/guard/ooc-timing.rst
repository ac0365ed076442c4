Guard out of context
====================

The guard was rewritten to the schedule of the guard document, in which the
controls of sample n + 2 are decided in cycles 3 to 10 after the strobe. These
runs synthesize it alone and place and route it out of context at 164 MHz, a
third above clk_cxl, with::

    make guard-ooc GUARD_SEED=<n> BUILD=<folder>

which runs ``synth_ecp5 -top guard -nowidelut`` and nextpnr-ecp5 with
``--out-of-context --placer static`` (Yosys 0.69, nextpnr 0.11.1). The three
seeds were run side by side.

Result at 90f2155
-----------------

=====  ==========  ========  =======  ======  ======
Seed   Fmax (MHz)  LUT4      CCU2C    FF      Meets
=====  ==========  ========  =======  ======  ======
1      154.68      2,552     692      3,174   no
2      152.25      2,552     692      3,174   no
3      146.56      2,552     692      3,174   no
=====  ==========  ========  =======  ======  ======

LUT4, CCU2C and FF are the stat of the synthesis, which is the same for every
seed. The guard uses one MULT18X18D and one DP16KD. Weighted as in the budget
of the guard document (LUT4 plus two per CCU2C) that is 3,936, against 4,588
for the earlier design at 4565b37, the aim of 2,000 and the requirements'
table of 900 per guard. Every seed meets 122.88 MHz, and none meets the
164 MHz aim.

Seeds 1 and 2 end in the first adder stage of the LUT multiplier, where the
Booth rows are selected and two rows are summed in one cycle::

    Info:   clk-to-q  0.40  0.40 Source mul_b.b_1_TRELLIS_FF_Q_9.Q
    Info:      logic  0.35  3.52 Source mul_b.half_2_..._CCU2C_S0$CCU2_COMB0.FCO
    Info:      logic  0.29  6.35 Source mul_b.half_2_..._CCU2C_S1_7$CCU2_COMB1.F
    Info:      setup  0.00  6.47 Source mul_b.half_2_TRELLIS_FF_Q_19.DI
    Info: 2.51 ns logic, 3.95 ns routing
    ERROR: Max frequency for clock 'clk': 154.68 MHz (FAIL at 164.02 MHz)

Seed 3 ends in the path sequence of the decision, from the measures of cycles
4 to 7 into the state written in cycle 10 (1.65 ns logic, 5.17 ns routing).

Runs that led there
-------------------

Each row is the same command on the commit named, and each change took the
worst paths of the row before it.

=======  ==========================================  ====================  ======
Commit   Change                                      Fmax seeds 1, 2, 3    LUT4
=======  ==========================================  ====================  ======
e52239d  first rewrite to the n + 2 schedule         143.2 (seed 1 only)   2,591
25f69fa  hold count runs up, no adder after the      136.3, 143.8, 149.1   2,594
         event tests
ae81b19  isolation cut flag and saturation trip a    125.7, 142.5, 138.7   2,656
         cycle earlier, readout parts registered,
         log window by nibble
9922cab  sequence compares in cycle 3, sequence in   144.7, 151.7, 145.1   2,578
         cycle 4, cut flags with the pick
2e0ab93  cut mantissa beside the clamp, magnitude    154.3, 145.6, 142.6   2,541
         parts ordered in cycle 11
90f2155  kept copy of ph[2] for the scale shifters   154.7, 152.3, 146.6   2,552
03b216b  shifter pair each for residual and          157.5, 148.8, 170.6   2,727
         estimate, both cut gains registered in
         cycle 9, -a of multiplier B registered,
         synchronous reset of the phase line
60670a9  leading nibble of the logarithm by a tree,   171.0, 153.7, 171.9   2,746
         own select line for multiplier B
90fff44  a copy of the scale shift for the            178.2, 169.9, 170.9   2,731
         estimate's shifter pair
=======  ==========================================  ====================  ======

The worst paths were, in order: the path sequence of cycle 3 (a 16-bit
effect compare, the bulk compare and the count adder behind each other), the
pick and subtraction of the cut excess in cycle 7, the block RAM output into
the readout OR, the log unit's leading-byte search and window, the gain select
of cycle 10, the cut mantissa and the magnitude's compare and select, and the
scale shifter's select from the shared phase bit. The drop at ae81b19 came
from placement, since its three worst paths were each shorter than before.

At 03b216b the shared scale shifters and the pick of cycle 9 had first shown
up as the slowest paths of the guard on the routed device (place and route 4,
9.82 and 8.45 ns against 8.14). Alone, the three seeds now end at the -a
register of multiplier B, whose operand select and 13-bit negation share one
cycle::

    Info:   clk-to-q  0.40  0.40 Source phase_TRELLIS_FF_Q_7.Q
    Info:      setup  0.00  6.35 Source mul_b.a_neg_1_TRELLIS_FF_Q.DI
    Info: 1.91 ns logic, 4.44 ns routing

At 60670a9 (``make guard-ooc`` with GUARD_SEED 1 to 3) multiplier B takes its
operand select from a phase line of its own and the logarithm picks its
leading nibble by a tree of four 2:1 levels, which place and route 6 had shown
as 8.21 and 8.95 ns paths on the device. Seeds 1 and 3 end at the logarithm's
mantissa select from its window register, and seed 2 at the scale shifters,
whose shift register reaches the four shifters through 2.48 ns of routing::

    Info:   clk-to-q  0.40  0.40 Source shift_TRELLIS_FF_Q_1.Q
    Info:    routing  2.48  2.88 Net shift[0] (54,27) -> (64,56)
    Info: 1.48 ns logic, 5.03 ns routing

90fff44 gives the estimate's shifter pair a copy of the shift,
with an asynchronous reset so that yosys keeps it apart from the other. The
three seeds then meet 164 MHz (``make guard-ooc``, GUARD_SEED 1 to 3). Seeds 2
and 3 end at the logarithm's mantissa select from its window register (2.04
and 2.10 ns logic, 3.84 and 3.75 ns routing), seed 1 at the isolation cut's
compare chain (2.59 ns logic, 3.02 ns routing).

Not met and not run
-------------------

- 164 MHz alone is met on three of three seeds since the shift copy; it was
  met on two of three at 60670a9 and one of three at 03b216b. Place and route
  7 ran on 60670a9, without the copy.
- The LUT count is 2,746 LUT4 at 60670a9 (2,727 at 03b216b) against the aim
  of about 2,000 (2,552 at 90f2155; the separate shifters cost the
  difference). The guard document
  lists the options that would come closer, all of which change the trip's
  arithmetic.
- The kept phase registers were merged with the canceller's in the whole
  design up to a293973. ``flow/apart.py`` now checks the whole design's
  netlist after synthesis; on the netlist of a293973 it fails with 11 of 16
  flops left in each guard and about 380 loads outside it.
