Solver timing out of context
============================

We timed the solver alone (``solver_path``, ``TAPS`` 24) at 485560f, the
first commit of the look-ahead loop that closes, with clk_slv asked for at
123 MHz, a third above 92.16 MHz, and clk_cxl at 164 MHz::

    make solver-ooc SLV_SEED=<seed>      # seeds 1 to 4, side by side
    # flow/ooc/solver/run.sh: yosys synth_ecp5 -nowidelut, then
    # nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
    #     --placer static --pre-pack clocks.py --seed <seed>

Results
-------

=====  ==============  ==============  ======================================
Seed   clk_slv (MHz)   clk_cxl (MHz)   Worst clk_slv path
=====  ==============  ==============  ======================================
1      122.76 (fail)   239.98          q_sum to the seed table address, 8.15 ns
2      128.52          219.64          tok[5] to the seed table address, 7.78 ns
3      130.43          252.14          q_sum to the seed table address, 7.67 ns
4      128.34          225.78          rescale mask to pt_1, 7.79 ns
=====  ==============  ==============  ======================================

The aim of 123 MHz is met on seeds 2, 3 and 4 and missed by 0.24 ns on seed
1. The serial loop at 14eba30 closed at 93.1 to 104.2 MHz on the same flow
(seeds 1 to 12), limited by its loop step of 9.7 to 10.7 ns.

======================  ==================  ==================
Figure                  Serial, 14eba30     Look-ahead, 485560f
======================  ==================  ==================
clk_slv, seeds 1 to 4   98.6 to 104.2 MHz   122.76 to 130.43 MHz
worst path              loop step           mantissa shifter
LUT4                    2,941               4,905
CCU2C                   814                 1,420
PFUMX                   180                 0
TRELLIS_DPR16X4         67                  67
TRELLIS_FF              4,683               5,297
DP16KD                  6                   6
MULT18X18D              15                  15
TRELLIS_COMB (nextpnr)  5,229               8,657
======================  ==================  ==================

No loop path of the sweep appears as a worst path on any seed. The worst
paths now lie in the front of the pipeline, which the serial loop hid. Seed 1
(8.15 ns)::

    clk-to-q  0.40   0.40 core.q_sum_TRELLIS_FF_Q_15
    routing   1.11   1.50 (mantissa shifter of E(m), window_next)
    logic     0.18   1.68 core.mantissa_step_LUT4_Z_11_...
    ...       seven LUT4 levels of the shifter, 0.18 ns each, routes 0.38 to 0.91 ns
    logic     0.18   6.50 core.mantissa_step_LUT4_Z_16
    routing   1.48   7.97 core.mantissa_step[11]
    setup     0.17   8.15 core.seed.0.0

The mantissa step shifts q_sum by E(m) through ``solver_rshift`` in tok[5]
and addresses the seed table with bits 16..9 in the same cycle. It is
unchanged from the serial RTL.

Fixes on the way
----------------

The first build of the look-ahead loop (0108b74) closed at 74.7 to 75.8 MHz
on seed 1. Each run then showed one off-loop path that the serial loop had
hidden, and each was cut down in turn:

===========================================  =========  ===================================
Worst path                                   ns         Fix
===========================================  =========  ===================================
scaler: choice of word, 37-bit shift,        13.19      two cycles, the shift and the
rounding add and saturation in one cycle                limit test first, h added second
scaler: limit compares after the choice      8.88       limits through a mask, history
of word                                                 words registered a cycle ahead
Newton offset: OR of 17 product bits         8.68       trailing zeros of the operands
after the correlation multiplier
trailing zeros of the seed after the         10.94      zeros kept in the seed table
block RAM output (4.10 ns)
leading one of Q                             8.35       by bytes
pt rescale: compares after the shift         8.50       limits through a mask
===========================================  =========  ===================================

With the scaler in two cycles and the Newton fix, seeds 1 to 4 gave 119.75,
123.90, 117.61 and 123.87 MHz. The last two fixes gave the table above.

Serial core at 60670a9
----------------------

60670a9 gives the serial core the leading-one search by bytes that the
look-ahead core has, after its 40-bit priority chain had taken 11.07 ns on the
whole device (place and route 6). ``make solver-ooc SLV_SEED=1`` then gave
clk_slv 102.75 MHz against 123 (seed 1 only), inside the 93.1 to 104.2 MHz of
the serial loop before; the loop's multiply and add, not the exponent, set
the figure alone.

Not run
-------

* The field image was timed on seed 1 only (``make solver-ooc-field
  SLV_SEED=1``): clk_slv 125.98 MHz, 9,407 TRELLIS_COMB, 13 MULT18X18D.
* nextpnr reports the worst path of each clock only, so the three off-loop
  paths named in the design review (first scaler cycle, la_23 into the Y
  coefficient port, u(m)) are known to be under 8.15 ns on every seed, not
  their own figures. None of them is a worst path on seeds 1 to 4.
* Hold and the cross-clock paths of the handoff RAM are timed only in the
  whole design.
