Guard area and protection redesign
==================================

The 26-tap field image packs into 78,588 of 83,640 logic cells and does not
leave placement legalisation. The guard took 4,115 LUT4 (weighted, LUT4 plus
two per CCU2C) per path out of context at 9bf18b2, and the fit needs it at
about 2,700 or less. We reduced it in the model and the RTL together, and
fixed the protection faults of the guard review in the same pass.

Cause
-----

We measured the parts by removing one at a time from the RTL and
synthesizing again (``synth_ecp5 -nowidelut``, as ``make guard-ooc``).
Multiplier B with its operand selects, the correlation check, and the
readout with the loop gain, cut, cap and ramp were the largest parts, with
610, 408 and 584. The fast trip carried a second copy of the residual, with
its own shifter pair and a multiplier slot, only to correlate it with the
estimate, and the cap had an exponent and a mantissa of its own beside the
two of the cuts.

Fix
---

- The fast trip correlates tx = G e with y, so the residual copy, its
  shifters and the seven-way operand selects went. The share test takes
  2 L(G) and the scale shift back out of the logarithms.
- P sums the transmit power of the block, which slot 7 squares again, so
  the ``|x|^2`` product went.
- One exponent serves the cut and the cap. A cap written beside a cut is
  never read, because every cut holds the ramp until the next estimate.
- ISOLATION and the CUT_MAX test need fewer adders.

The protection fixes, each with a model test that failed on the model of
9bf18b2:

==================================  ==================================  ==================================
Fault                               9bf18b2                             271bfdf
==================================  ==================================  ==================================
BULK_DELAY lower clamp              8                                   9
Cut of 1 to 4 raises the gain       6,634 gains (cut 1 or 2)            none of 1 to 65,535
ROUNDS with a 6 dB margin           2 to 7 cut a cancelled path         clamped to 8..10, no cut
Transmit limit, 15 dB step, 20 dB   -21.5 to -22.0 dBFS                 -20.3 to -20.8 dBFS
Cleared taps, start at I + 10 dB    clipped, no cut                     cut in FREEZE, nothing clipped
==================================  ==================================  ==================================

The transmit figures are every 1024-sample window from sample 3,168 after
the step, seeds 2 and 3. Seed 1 is cut by the fast trip at the step and
stays out of that test.

Results
-------

=================================  ===============  ===============
Run                                9bf18b2          271bfdf
=================================  ===============  ===============
LUT4                               2,731            2,431
CCU2C                              692              698
Weighted LUT4                      4,115            3,827
Flip-flops                         3,214            3,154
MULT18X18D, DP16KD                 1, 1             1, 1
``make guard-ooc``, seed 1         178.16 MHz       173.28 MHz
``make guard-ooc``, seed 2         not run          164.96 MHz
``make guard-ooc``, seed 3         not run          179.34 MHz
=================================  ===============  ===============

In the field synthesis (TAPS 26, IMAGE 1, the synthesis step of ``make
field``) with the RTL of 271bfdf, ``utilization.txt`` gives::

    unit         inst     LUT     req      FF   EBR  req  plan  MULT  req  plan
    guard           4   15126    3600   12618     4    0     0     4    4     0
    total               72657   43500   60951   161  149   149   156  124   140

against 16,581 for the four guards before, and ``nextpnr-ecp5 --pack-only``
on that netlist gives::

    Info: 	        TRELLIS_COMB:   76845/  83640    91%

against 78,588. ``flow/apart.py`` finds the 16 and 8 phase flops of each
guard its own, with no load outside it.

The three seeds of 271bfdf ran side by side::

    Info: Max frequency for clock 'clk': 173.28 MHz (PASS at 164.02 MHz)
    Info: Max frequency for clock 'clk': 164.96 MHz (PASS at 164.02 MHz)
    Info: Max frequency for clock 'clk': 179.34 MHz (PASS at 164.02 MHz)

At e6bc1e9 seeds 1 and 3 failed at 156.45 and 154.39 MHz, both in the pick
of the cut word in front of the mantissa in cycle 9 (2.06 ns logic, 4.34 ns
routing on seed 1). 271bfdf forms both mantissas a cycle earlier.

``make guard-sim`` passes at 271bfdf with every case, spacing, self-test and
plant, and ``make guard-model`` gives 30 passed and 4 expected failures. At
the top level, on the same RTL, ``make sim`` passes 16 of 16 cases and
``make sim-closed-guard`` ends::

    postcheck closed-guard: PASS (0 errors)
    planted feedback tap on path 0: caught

The trip statistics of ``tb/unit/guard/trip_stats.py --seeds 20`` with the
loop at nine samples, run on the model of 9bf18b2 (``--guard 9bf18b2``) and
on the working tree at 3c4d8db, whose model is that of 271bfdf:

====================================  ================  ================
Run (direct / exponential)            9bf18b2           3c4d8db
====================================  ================  ================
step cut by sample 8                  15 / 14 of 20     15 / 14 of 20
latest step cut (samples)             12 / 15           12 / 15
step output clipped                   0 / 0             0 / 0
40 dB burst cut the gain              1 / 0             1 / 0
10 dB burst cut the gain              0 / 1             0 / 2
trips while settling (of 60)          2 / 0             2 / 1
====================================  ================  ================

The direct runs are the same seed by seed. The exponential ones differ by a
10 dB burst cut and a settling trip, both by the correlation trip.

``make lint`` passes. The lint found the share test's compare of an
unsigned sum, always true, which ``make guard-sim`` had passed at a85a14c.

What failed or was not run
--------------------------

- The weighted count of 3,827 misses the fit limit of about 2,700 by 1,127
  and the aim of 2,000 by 1,827. The field image therefore still does not
  fit from the guard alone.
- Floor rounding of both 12-bit copies (38 less) raised the cuts of
  the 40 dB burst in ``tb/unit/guard/trip_stats.py`` from 4 to 10 of 20 and
  the trips while settling from 4 to 10 of 60 (seeds 1 to 20, direct
  profile, loop of eight samples), so it was taken back.
- A readout in one pass, with the shift from the bit length of P, was
  modelled and put in the RTL (166 less by removal of the first pass). The
  start-up test then failed, and the shared loop reached the target on 3 of
  6 seeds against 5 of 6, so it was taken back before any unit run.
- The fast trip was not generalized to a new reflector at any tap. A look
  needs the new echo in y, which only the learned taps give, and a test of
  tx against x at every lag would need 24 complex products per sample.
- With the loop at nine samples, four model tests are listed misses: the
  step test with seeds 4 and 6 (cut at s + 14 and s + 13) and the shared
  loop step with both profiles (cut at samples 9 and 12). At nine samples
  the model of 9bf18b2 cuts seeds 4 and 6 at the same samples, and it fails
  the shared-loop step with the direct profile too, by a cut before the step.
- No unit case reaches a look that the share test alone decides.
- The ROUNDS clamp means that the sequence, resets, limits and settings
  cases end no isolation block, so they no longer reach the ramp.
- The field image was synthesized and packed but not placed or routed. At
  76,845 cells it is still about 4,300 above the 24-tap release, which
  placed at about 72,500.

Flip-flops for the field image
------------------------------

The 26-tap field image stays in nextpnr's strict legalisation on every seed
tried. That step places lone flip-flops last, each in a slice whose clock,
LSR and CE match its own, and the four guards held 12,618 of the image's
60,951 flip-flops (field synthesis at 271bfdf). About 300 of each guard's
were the 13-stage shift register of q behind the window sums, and most
settings had three registers: the input register, a copy at the strobe and
the clamped copy of cycle 2.

Fix
~~~

- The q history is a 16-word distributed RAM (seven TRELLIS_DPR16X4) with a
  registered read. The RAM is not reset, so its read register is held at
  zero until the history has filled after a reset (a89b4ba).
- The decision reads the settings only in cycles 3 to 9, so the copy loaded
  at the strobe is the decision's copy, with its clamps. GAIN_START and
  ADAPT, read in cycle 10, and SHARE, which needs the scale shift, keep a
  second register (a4dff9b).
- The window ring forms the base of the next head entry one step ahead,
  from the q of 15 steps before, so one base register replaces four. The
  lag sums read the register after the block RAM, which the readout uses
  too, and which is now cleared in the first round (e4cea03).
- The saturation or transmit excess is picked in cycle 6 (fb7e571).
- The index is kept only with its offsets of 2 and 8, and a trip to mute
  takes its index in cycle 9 (175349b).

fb7e571 also put the first product register of multiplier A into the
MULT18X18D (``dsp_mult18_reg``), which saved about 23 flip-flops out of
context. The field image then packed into 77,512 logic cells against
76,977 for fb7e571 with the ``guard_dsp.v`` of e4cea03 (synthesized from an
export of the tree), so 8d020b6 took it back. The field synthesis of
8d020b6 afterwards packed into 77,470, only 42 fewer than fb7e571, so that
comparison was within the variation of the whole-design synthesis and the
output register can be taken again.

Results
~~~~~~~

``make guard-ooc`` (guard alone, ``synth_ecp5 -nowidelut``)::

    f161956:     3154   TRELLIS_FF    2431   LUT4    698   CCU2C
    8d020b6:     2681   TRELLIS_FF    2411   LUT4    699   CCU2C    7   TRELLIS_DPR16X4

==============================  ===========  ===========
Run                             f161956      8d020b6
==============================  ===========  ===========
Flip-flops                      3,154        2,681
LUT4                            2,431        2,411
CCU2C                           698          699
Weighted LUT4                   3,827        3,809
TRELLIS_DPR16X4                 0            7
nextpnr logic cells             4,143        4,167
Control sets                    47           50
``make guard-ooc``, seed 1      173.28 MHz   168.21 MHz
``make guard-ooc``, seed 2      164.96 MHz   169.84 MHz
``make guard-ooc``, seed 3      179.34 MHz   170.74 MHz
==============================  ===========  ===========

The seed 2 and 3 figures of f161956 were run on 271bfdf, which has the same
guard RTL. The control sets count distinct clock, LSR and CE nets with
their modes in the synthesized netlist. At e4cea03 seed 3 failed::

    ERROR: Max frequency for clock 'clk': 161.00 MHz (FAIL at 164.02 MHz)
    Info: 1.65 ns logic, 4.56 ns routing

on a path between two registers of the tests of cycles 4 to 7, through a
carry chain. fb7e571 takes a LUT level off the pick of the excess in front
of the CUT_MAX compare there, and every later commit passes all three
seeds (fb7e571: 175.07, 166.47 and 167.14 MHz, 175349b: 169.81, 171.59 and
170.94 MHz).

The field synthesis (``build/flow/field/synth``, then
``nextpnr-ecp5 --pack-only``) gives:

================  ======  ======  ======  ======  ======  ======
Run               Guard   Guard   Total   Total   Logic   RAMW
                  LUT     FF      LUT     FF      cells
================  ======  ======  ======  ======  ======  ======
271bfdf           15,126  12,618  72,657  60,951  76,845  604
e4cea03           15,191  10,786  72,689  59,119  76,933  632
fb7e571           15,419  10,711  73,156  59,036  77,512  632
fb7e571, fabric   15,195  10,814  72,735  59,127  76,977  632
product register
8d020b6           15,357  10,741  73,114  59,064  77,470  632
================  ======  ======  ======  ======  ======  ======

The LUT columns are those of ``utilization.txt``. ``flow/apart.py`` finds
the 16 and 8 phase flops of every guard its own, with no load outside it,
at every run of this table.

``make guard-sim`` passes at every commit of this step, with every case,
spacing, self-test and plant (run as ``tb/unit/guard/run_cases.py`` with
``--jobs 2`` from fb7e571 on). The estimate-register check of the unit
testbench no longer includes the lag-sum operand, because that register is
now the unreset register after the block RAM. ``make lint`` passes.
``make guard-model`` gives 30 passed and 4 expected failures, with the
model unchanged. ``make sim-closed-guard`` ends, at e4cea03, fb7e571,
175349b and 8d020b6::

    postcheck closed-guard: PASS (0 errors)
    planted feedback tap on path 0: caught

and the top-level runner of ``make sim`` passes 16 of 16 cases against the
model at the same commits (``--jobs 2`` at fb7e571 and 175349b, ``--jobs 1``
at 8d020b6).

Not run or not met
~~~~~~~~~~~~~~~~~~

- The field image was not placed, so it is not known whether the fewer
  flip-flops take it out of strict legalisation.
- The logic cells of the field synthesis vary by about 500 between runs
  whose RTL differs by a few guard registers, and the canceller and the
  solver, whose RTL did not change, moved by up to 95 LUT between them. The
  field figures therefore cannot rank changes of a few tens of cells, and
  the image needs 625 more logic cells at 8d020b6 than at 271bfdf.
- The MULT18X18D output register was taken back on a comparison that
  turned out to lie within that variation.
- The weighted LUT count, 3,809, still misses the fit limit of about 2,700
  and the aim of 2,000.
