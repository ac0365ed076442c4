Guard redesign, model and budget
================================

The guard took 4,612 LUTs per path in the whole design and 123 to 127 MHz
alone against 164 MHz. Its decision had the three cycles between tx_strobe
and the next tick, so every trip test and every running sum needed an adder
of its own, and no part could be shared over the sample. Its inputs from the
canceller reached logic without a register of the guard.

We moved the effect of the decision from sample n + 1 to sample n + 2, which
gives the decision the eight cycles 3 to 10 of the sample, and wrote the new
schedule, register widths and LUT budget into the guard document before any
RTL. The model follows the new design at the sample level:

- step n decides the controls of sample n + 2, and the status words change
  with the controls;
- sample n enters the meters before the decision of step n, and enters the
  isolation estimate only when its own controls did not mute it;
- a restart of the estimate drops the pending result and the readout at
  once, skips the next sample and starts the new block with the sample after
  it, the first one under the new controls;
- the second readout pass squares on the lag products' slots, so the block
  pauses for those 24 samples;
- a block ends when its round count reaches 2^ROUNDS - 1 or more at the last
  lag, so lowering ROUNDS ends the block in progress with all its sums. The
  old RTL compared for equality and, after a lowering, ran its 10-bit counter
  round to 1,024 rounds and dropped the sums, while the model never ended the
  block;
- the scale shift of e and d - e is clamped to 4 (targets below 1.0), and the
  rise is L(pts << 7) - L(ptl), which differs from the former form only while
  pts is zero.

The estimate registers get their restart values as reset values in the
design. The model was already zero after a reset, so it needs no change for
that.

Model results
-------------

The runs used clean exports of 4565b37 (before) and of 4565b37 with the
changed ``model/guard.py``, ``model/tests/test_guard.py`` and
``tb/unit/guard/trip_stats.py`` (after), because other work in progress in the
checkout changed ``model/core.py`` and ``model/loop.py``. baaef07 commits
those three files on top of other work, and ``make model-test`` on a clean
export of it gives 71 passed, 2 xfailed, the same two listed misses. ``trip_stats.py``
now prints the distribution of the cut samples and the cause of each burst
cut, and takes ``--guard`` to run a committed revision of the model. The two
make targets were run as their pytest commands in each export.

====================================  =========================  =========================
Run                                   Before                     After
====================================  =========================  =========================
``make guard-model``                  13 passed, 1 xfailed       13 passed, 2 xfailed
``make model-test``                   62 passed, 1 xfailed       62 passed, 2 xfailed
step cut by sample 8, exponential     34 of 40                   30 of 40
step cut by sample 9, exponential     35 of 40                   32 of 40
cut sample mean and max, exponential  6.00, 12                   7.05, 13
step cut by sample 8, direct          33 of 40                   31 of 40
step cut by sample 9, direct          38 of 40                   33 of 40
cut sample mean and max, direct       5.92, 10                   6.92, 11
step output clipped, both             0 of 80                    0 of 80
40 dB burst cut the gain              0 and 4 (all isolation)    0 and 6 (all isolation)
10 dB burst cut the gain              5 and 3 (all correlation)  4 and 3 (all correlation)
trips while settling                  0 and 4 of 120             0 and 6 of 120
start-up to I + 10 dB, seeds 1-10     5 of 10                    5 of 10
====================================  =========================  =========================

Pairs are exponential and direct profiles. The trip figures come from
``python3 tb/unit/guard/trip_stats.py --seeds 40 --profile exponential``
and ``--profile direct``. After the change the exponential profile reports::

    step cut at (sample: runs): 4: 2, 5: 8, 6: 15, 7: 3, 8: 2, 9: 2, 10: 3, 11: 2, 12: 2, 13: 1
    step cut mean, median, max: 7.05, 6, 13
    step output clipped:       0

against ``3: 2, 4: 8, 5: 15, 6: 3, 7: 2, 8: 4, 9: 1, 10: 2, 11: 2, 12: 1`` before.
Compared seed by seed, the cut comes exactly one sample later, as the design
states, in all 40 direct runs and in 36 of the 40 exponential ones. Of the
other four, three cut two samples later and one in the same sample, because
the loop had settled to a slightly different state before the step. Nothing
clipped at -28 dBFS. The direct profile's burst and settling cuts are the
isolation cuts in the quiet phase that the trip sizing record explains, two
more of them in 40 runs.

The start-up figures are the shared closed loop of the start-up test over
seeds 1 to 10. The earlier model misses the target in seeds 1, 2, 3, 8 and
10, the new one in 1, 2, 3, 5 and 7, each after a correlation trip during the
ramp. Seed 5, which the start-up test uses, trips at sample 14,067 with the
new model, so that test is now a listed miss (strict xfail) with its reason.
The step test in the shared loop uses the same seed. With the direct profile
the gain falls below half at sample 7 after the step, as before (peak 4,500
against 4,100). With the exponential profile, already a listed miss because
its trip acted at sample 15, the gain is now 12,316, 6.4 dB below the target,
when the step comes, so that case fails on its first assertion.

The new test of a lowered ROUNDS fails on the former equality compare::

    >       assert ends == [end]
    E       assert [] == [305]

Unit testbench
--------------

``python3 tb/unit/guard/run_cases.py --out ... sequence step`` passes on the
clean export of 4565b37 and fails on the changed model, since the RTL still
has the earlier schedule::

    sequence  FAIL 4000 of 4000 samples differ
    step      FAIL 16000 of 16000 samples differ

``make guard-sim`` therefore fails from this change until the RTL follows.

Budget figures
--------------

The budget in the guard document rests on these cells, each synthesized
alone with ``synth_ecp5 -nowidelut``. The present cells were read from
``rtl/guard`` at 4565b37, and the functions of its ``guard.v`` and the new
pieces were wrapped in a module with registered inputs and outputs. The
wrappers are not committed.

=====================================================  =====  =====  =====
Cell                                                   LUT4   CCU2C  Total
=====================================================  =====  =====  =====
``guard_mul``, 12 x 12 Booth multiplier                143    50     243
``guard_log`` with ``guard_msb``                       138    8      154
``guard_msb`` alone                                    60     0      60
scale12 of ``guard.v``, shift -3..13                   110    0      110
the same shift limited to -3..4                        82     0      82
window12 of ``guard.v``                                91     0      91
exponent of ``guard.v`` (gain_for)                     61     5      71
magnitude of the meters                                128    40     208
12-bit one-hot select, 8 sources                       60     0      60
12-bit one-hot select, 7 sources                       60     0      60
12-bit one-hot select, 3 sources                       24     0      24
40-bit log input select, 8 sources                     152    0      152
ramp with cap, direction, step and overshoot           69     47     163
cut mantissa                                           5      5      15
pick of two cut words and 4-stage shift                56     0      56
whole guard at 4565b37 (``make guard-ooc`` synthesis)  2,726  931    4,588
=====================================================  =====  =====  =====

Total counts two LUT4 for each CCU2C. A 128 x 36 memory with one write and one
read port maps to a single DP16KD.

What was not checked
--------------------

- No RTL of the new schedule exists, so its LUT count, its Fmax and the
  timing of cycles 9 and 10 are estimates.
- The 9-sample trip bound leaves one sample with a second trip around the
  loop at D_b = 8. The step runs at -28 dBFS did not clip, but a step at a
  higher output level was not run.
- The budget misses the aim of about 2,000 LUTs by about 750. The options
  named in the guard document were not modelled or sized.
- The start-up false trips of the correlation trip are a property of both
  schedules and were not investigated further.
