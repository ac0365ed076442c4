Step-size schedule
==================

The schedule of a path (``step_schedule``) sets the step size 2^-k_mu of its
canceller for every sample. One instance runs per path in clk_cxl, beside the
canceller, and drives the canceller's ``mu_shift`` input. It needs no
multiplier: it works on one's-complement magnitudes, shifts, leading-one
positions and compares. The model in ``model/schedule.py`` follows it bit for
bit at the sample level.

A single k_mu cannot serve both targets. A large step converges fast but holds
a low floor, because an update with a short memory learns the part of the
wanted signal that the transmitted signal carries. At k_mu = 6 the memory is
about 4,096 samples, and with half of the resource blocks empty at D_b = 40 that
costs 7 dB against an infinite memory. A small step holds a higher floor but
needs far more than 20 ms from zero taps. The fixed delta adds to this, because
after a guard cut the transmit level and r_0 are 10 to 30 dB lower, delta then
dominates Q, and the update slows by the same factor. The record of the cause
of the long-delay misses gives the measurements.

Operation
---------

The schedule keeps a level, a dwell counter and two meters of the residual.
The step size it gives for the next samples is::

    k_mu = max(min(k_fast + level, k_slow) - below, 0)

* After a restart the level is zero, so the step is 2^-k_fast.
* While the path adapts and nothing restarts it, the counter runs, and the
  level rises by one when bit DWELL + level of the counter is set, which is
  2^(DWELL + level) samples after the last rise. Each halving of the step
  therefore waits twice as long as the one before, as the time constant of the
  update doubles with it. The level stops rising at k_slow.
* ``below`` is the number of power octaves by which the gain of the sample is
  below GAIN_TARGET, when FOLLOW is set. Both gains are taken as 2 log2 to a
  half octave from their leading one and the bit below it. With delta of the
  order of r_0 at the target level, this keeps the effective step about the
  same at every gain, so the update does not stall while the guard ramps the
  gain back after a cut.

The level and the counter restart at zero when any of these holds for the
sample:

* a(n) = 0, so every start, reset, slip, rejoin, mode change and mute begins
  at k_fast, because adaptation is held off during the hold that follows each
  of them;
* the gain has moved to another half octave since the sample before. A guard
  cut always does, and so does the ramp that follows it, about once per half
  octave;
* the residual has risen. The meters are leaky sums of |e_re| + |e_im| with
  time constants of 256 and 4,096 samples, and the residual has risen when the
  short mean exceeds the long mean by 2^-RISE of itself (1.5 times with
  RISE = 1). A 6 dB step of the feedback path raises the residual by 5 dB or
  more at the gain of the campaign.

While the gain rises within its half octave the counter holds, so the step is
halved only once the loop gain has stopped changing. A small move of the gain
within a half octave, such as the ramp to a slightly different cap, neither
restarts nor halves the step.

With ENABLE clear the unit gives k_slow for every sample and the canceller
runs with a fixed step, as before the schedule.

The meters start empty after a reset, so the residual counts as risen for
about 4,500 samples, and the schedule holds k_fast over that time. The guard
holds the start gain for longer than that, until its first isolation
estimate.

Settings
--------

The schedule takes its settings from the MU_SHIFT word of the path. Bits [3:0]
keep their meaning as the step size when the schedule is off.

=======  ========  ========================================================
Bits     Name      Meaning
=======  ========  ========================================================
[3:0]    K_SLOW    settled k_mu, and k_mu when ENABLE is clear
[4]      ENABLE    schedule on
[7:5]    K_FAST    k_mu after a restart
[11:8]   DWELL     log2 of the samples at k_fast before the first halving
[13:12]  RISE      residual rise that restarts the schedule, 1 + 2^-RISE
[14]     FOLLOW    lower k_mu by the power octaves of the gain below target
=======  ========  ========================================================

The word chosen for the campaign is 0x5CBA: K_SLOW = 10, ENABLE, K_FAST = 5,
DWELL = 12, RISE = 1 and FOLLOW, with delta = 2^30. The path reaches k_mu = 9
about 61,000 samples (4 ms) and k_mu = 10 about 127,000 samples (8.3 ms) after
the gain has stopped rising, so K_SLOW = 10 acts on the start and not within
the 10 ms after a step.

A gain trim that crosses a half-octave boundary restarts the schedule however
small it is. A trim of 0.6 dB by the guard at the target gain can then restart
the update at k_fast, and the ERLE drop that follows can make the guard cut.
Restarting only on a fall of two half octaves or more removes this, but it lets
the level climb while the guard's ramp pauses, and it is not used.

FOLLOW has no lower bound other than zero. At D_b = 8 with half of the resource
blocks empty, a guard cut can leave the path at k_mu = 0 with the gain far below
its target, where the update learns the wanted signal and the ERLE stays near
0 dB, so the ramp does not resume. A lower bound on k_mu would be needed there.

K_SLOW above 7 needs a four-bit ``mu_shift`` in the canceller. The
arithmetic holds for k_mu up to 15: the update shift E + k_mu stays below
the clamp of 58, and the correction sum C then never saturates.

Ports and timing
----------------

==================  ===  ==================================================
Port                Dir  Meaning
==================  ===  ==================================================
clk, rst            in   clk_cxl and the path reset
tick                in   path sample tick
tx_strobe           in   from the canceller, four cycles after tick
residual[35:0]      in   e(n) {re, im}, at tx_strobe
adapt               in   a(n), sampled with tick as the canceller does
gain[15:0]          in   G(n), sampled with tick as the canceller does
target[15:0]        in   GAIN_TARGET of the path
settings[14:0]      in   MU_SHIFT word of the path
mu_shift[3:0]       out  k_mu, read by the canceller with tick
==================  ===  ==================================================

The unit works on sample n in four stages keyed to tx_strobe:

=====  ===========================================================
Phase  Step
=====  ===========================================================
0      a(n) and G(n) registered with tick
4      magnitude of e(n), below and the gain tests registered
5      short and long meters
6      rise test, climb test and dwell test
7      level and counter
=====  ===========================================================

The settings and the target pass a register where they enter the unit, and
the octave counts of the gain and the target are registered before stage A,
so a settings write reaches the step-size candidates three edges later and
the register between stages D four edges later: each candidate passes two
registers, the step of its level limited by k_slow and then that step less
below. Stage D only updates the level and the counter: the test for a climb
(the step below k_slow while the gain does not rise) and the dwell bit of the
counter are registered at stage C, when level and counter are final for the
sample, from sums of the level that are registered every cycle.

mu_shift is a register. At stage C the unit forms the step size for each
level that stage D can choose (back to zero, the same level or one up), and
stage D loads the one that matches its own choice, so the register holds the
new k_mu on the edge that updates the level. The canceller reads it with the
tick of sample n + 1 for sample n + 2, one cycle later, and the route between
the two units carries no logic. Between stages D the register takes the
registered candidate for the present level, so it follows the level and the
settings three cycles late and no path into it holds the step arithmetic (that
path took 8.74 ns on the device, place and route 6, seed 5). From the third
edge after a reset it shows the value of level zero and below zero, which
serves samples 0 and 1, as the canceller's first tick does; the first tick
after a path reset comes many cycles later, after the alignment's restart
hold. The settings may change at any cycle. A change between tick
and two cycles before tx_strobe is exact in the model. Any other change mixes the old and new
settings for one sample, which only sets one step size.

The register replaced a combinational step size whose path through the
canceller's rounding constant took 12.17 ns on the routed device.

Resources
---------

In the whole-design synthesis of 60670a9 the schedule of path 0 takes 370
LUT4, 98 CCU2C and 192 flip-flops and no multiplier or block RAM (cells whose
source scope is ``path[0].schedule``, read from the flow's json). The other
three paths have the same unit.

Model
-----

``Schedule`` in ``model/schedule.py`` takes e(n), a(n) and G(n) of every
sample and returns the k_mu of sample n + 2, and ``run_loop`` in
``model/loop.py`` feeds it when the case has a ``schedule`` word. The
campaign runs it with ``--schedule``::

    python3 -m model.campaign --out <folder> --schedule 0x5cba

A path restart (``--restart``) resets the path, the guard and the schedule
together after 20 ms, as a slip or rejoin that moves the tick does.

Verification
------------

``make schedule-sim`` lints the unit with Verilator and runs two cases in
Icarus Verilog against vectors from the model, then the corrupted-vector
check:

=========  ================================================================
Case       Content
=========  ================================================================
stress     20,000 samples with random settings every 400 samples on
           average, residuals from zero to full scale, gain cuts and ramps,
           adapt drops and path resets
loop       40,000 samples of residual, adapt and gain from the model's
           closed loop with the schedule, a fixed gain ramp and a 6 dB step
corrupt    the stress case with one expected k_mu spoiled, which must fail
           at that sample
=========  ================================================================

The testbench compares mu_shift at every tick. It counts the climbs, the
restarts, the samples with a risen residual, the gain cuts and the samples
at k_mu = 0, and the stress case fails if any of them is zero. A run of the
stress case cut to 500 samples fails that way.

``model/tests/test_schedule.py`` checks the dwell doubling, each restart, the
follow term and the two-sample offset of the loop.

Status
------

``repeater_top`` runs one unit per path. It takes tick, tx_strobe, residual,
adapt and gain where the canceller and the guard exchange them, GAIN_TARGET
and the MU_SHIFT word from the path's settings, and drives the canceller's
four-bit ``mu_shift``. The register file keeps bits [14:0] of MU_SHIFT.

At the top level the path monitor logs, for every sample, the k_mu that the
canceller uses, which is ``mu_shift`` at the tick before the sample, or at the
first tick after a reset for samples 0 and 1. The post-check replays the logged
k_mu through the model and, when ENABLE is set, runs ``Schedule`` on the
model's e(n) with the logged adapt and gain and compares its k_mu with the log.
``ClosedLoop`` in ``model/closed.py`` runs ``Schedule`` on the MU_SHIFT word
in the same way, and the closed-loop post-check compares its k_mu with the log.
The ``schedule`` case of ``make sim`` runs four schedule words on the four
paths for 12,000 samples with three path resets on path 3, and the closed-loop
cases run the campaign word 0x5CBA. A schedule model served one sample early
must fail the ``schedule`` case, and ``model/tests/test_closed.py`` fails with
the same fault.
