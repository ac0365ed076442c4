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

    settled = min(k_fast + level, k_slow)
    k_mu    = max(settled - below, min(settled, 4))

* After a restart the level is zero, so the step is 2^-k_fast.
* While the path adapts and nothing restarts it, the counter runs, and the
  level rises by one when bit DWELL + level of the counter is set, which is
  2^(DWELL + level) + 1 samples after the last rise, because the counter
  restarts in the step that climbs and first counts in the next one. Each
  halving of the step therefore waits twice as long as the one before, as the
  time constant of the update doubles with it. The level stops rising at
  k_slow.
* ``below`` is the number of power octaves by which the gain of the sample is
  below GAIN_TARGET, when FOLLOW is set. Both gains are taken as 2 log2 to a
  half octave from their leading one and the bit below it. With delta of the
  order of r_0 at the target level, this keeps the effective step about the
  same at every gain, so the update does not stall while the guard ramps the
  gain back after a cut. FOLLOW stops at k_mu = 4, and it leaves a settled step
  of 4 or less as it is.

The level and the counter restart at zero when any of these holds for the
sample:

* a(n) = 0, so every start, reset, slip, rejoin, mode change and mute begins
  at k_fast, because adaptation is held off during the hold that follows each
  of them;
* the gain has moved to another half octave since the sample before, other
  than by a trim near the target. A guard cut of 6.02 dB or more always
  restarts the schedule, and so does the ramp that follows it, about once per
  half octave, until it enters the half octave two below that of the target;
* the residual has risen. The meters are leaky sums of ``|e_re| + |e_im|``
  with time constants of 256 and 4,096 samples, and the residual has risen
  when the short mean exceeds the long mean by 2^-RISE of itself (1.5 times with
  RISE = 1). A 6 dB step of the feedback path raises the residual by 5 dB or
  more at the gain of the campaign.

While the gain word rises within its half octave the counter holds, so the
step is halved only once the loop gain has stopped changing (but see the note
under Gain trims). A small move of the gain within a half octave, such as the
ramp to a slightly different cap, neither restarts nor halves the step.

With ENABLE clear the unit gives k_slow for every sample and the canceller
runs with a fixed step, as before the schedule.

The meters start empty after a reset, so the residual counts as risen for
about 4,500 samples, and the schedule holds k_fast over that time. The guard
holds the start gain for longer than that, until its first isolation
estimate.

Floor of FOLLOW
~~~~~~~~~~~~~~~

FOLLOW keeps the memory of the update constant only while delta dominates r_0,
and r_0 is only of the order of delta at the target level. Without a bound, a
cut of more than 15 dB takes k_mu to 0 at level zero (five power octaves below
K_FAST = 5). At D_b = 8 with half of the resource blocks empty the path then
stayed near 0 dB of ERLE after a cut, the guard cut it again far below its
target, and c00 clipped 157 transmit samples on one draw
(``runs/model/targets-second-campaign.md``).

We size the bound without counting on delta:

* The memory of the update is about 2^(k_mu + 6) samples. At k_mu = 6 the held
  ERLE follows the least-squares filter fitted afresh to every block of 4,096
  samples within 1.5 dB (``runs/model/convergence-cause.md``).
* An update with a memory of M samples learns the part of the wanted signal
  that a 24-tap filter on tx(n - D_b - k), fitted over M samples, predicts.
  This is the closed-loop bias described at the top, limited to the memory.
* The guard reads that learned part as coupling. At the floor it must
  therefore stay MARGIN (6 dB) below the wanted signal, which at the loop gain
  of 10 dB is an ERLE of 16 dB from the memory alone.

``model.bias`` gives that ERLE for the cases at the field image's shortest
bulk delay::

    python3 -m model.bias --cases c00 c04 c07 c12 --bulk-min 9 --blocks 64 128 256 512 1024 2048 4096 8192 131072

=====  =======  ==============  ==============  ==============  ==============
k_mu   Memory   c00, D_b 9,     c04, D_b 9,     c07, D_b 9,     c12, D_b 40,
                half load       half load       full load       half load
=====  =======  ==============  ==============  ==============  ==============
0      64       11.8 dB         11.8 dB         14.1 dB         12.3 dB
1      128      12.6 dB         12.7 dB         16.6 dB         14.6 dB
2      256      13.4 dB         13.4 dB         18.8 dB         16.5 dB
3      512      14.2 dB         14.3 dB         20.8 dB         18.3 dB
4      1,024    15.4 dB         15.5 dB         22.2 dB         20.4 dB
5      2,048    17.2 dB         17.3 dB         22.9 dB         22.9 dB
6      4,096    19.1 dB         19.2 dB         23.1 dB         25.4 dB
-      131,072  22.6 dB         23.1 dB         23.3 dB         33.3 dB
=====  =======  ==============  ==============  ==============  ==============

The rule asks for k_mu = 5 at half load and k_mu = 1 at full load. k_mu = 5 is
K_FAST of the campaign word, so FOLLOW would have nothing left to do at level
zero, where the step down of c08 needs it after cuts of 31 dB in all. We set the
floor to k_mu = 4, which is 0.6 dB short of the rule at half load and
D_b = 9. FOLLOW then still raises the step by one octave at level zero and by
K_SLOW - 4 octaves once the step has settled. Floors of 2, 3, 4 and 5 were
compared on the half-loaded short-delay cases before the campaign
(``runs/model/schedule-after-cut.md``).

The floor is fixed (FOLLOW_FLOOR in the unit and the model) and takes no
register bits. A settled step of 4 or less is left as it is at any gain, so
the floor never makes the step smaller than FOLLOW alone would.

Gain trims
~~~~~~~~~~

The octave counts split each octave at 1.5, so a half octave of gain spans
3.52 dB from 2^k to 1.5 * 2^k and 2.50 dB from there to 2^(k+1). A move of the
gain to another half octave restarts the schedule unless it is a trim. A trim
is a rise, or a fall by one half octave, that ends at most one half octave
below the half octave of GAIN_TARGET. In gain this means:

* A fall of less than 2.50 dB moves the gain by one half octave at most, so
  near the target it never restarts the schedule. The 0.6 dB trim that set
  off the cascade on c12 now keeps the level.
* A fall of 6.02 dB or more crosses two boundaries and always restarts it. A
  fall between the two restarts it when it crosses two boundaries.
* Any move that ends two or more half octaves below the target restarts it.

Every cut of the correlation trip is CUT_MIN + MARGIN (16.5 dB with the
campaign's settings) or more and every saturation cut 12 dB or more, so both
still restart the schedule. A cut after an isolation estimate or by the
transmit limit can be arbitrarily small, and near the target it is a trim
when it is under 2.50 dB.

The ramp after a cut restarts the schedule at every half octave up to the one
two below the target's, whose lower edge lies 6.0 to 9.5 dB under the target.
The crossings into the last two half octaves are trims, so the level is not
reset over that part of the ramp. With DWELL = 12 the first climb takes 4,097
samples and an isolation estimate about 6,200 samples at ROUNDS = 8, so one
pause of the ramp raises the level by one at most. The earlier experiment that
ignored every rise let the level climb through the whole ramp and slowed the
starts of c02 and c09 (``runs/model/convergence-cause.md``). The bound of one
half octave keeps that to the end of the ramp.

Note that the counter holds only on the samples where the gain word rises. At
the campaign's ramp step of 128 the word rises on every second sample, and the
counter runs on the others, so the level also climbs while the gain is still
ramping. In the campaign it reached k_mu = 7 at the end of a ramp with
K_FAST = 5, and at D_b = 9 and 12 (c14, c11) the ERLE then fell as the gain
reached its target and up to 99 transmit samples clipped
(``runs/model/schedule-after-cut.md``). Release 1.0 reset the level at the
ramp's last boundaries and did not show this. A probe of the model that holds
the counter while the gain is above that of two samples before removed the
clipping of c11 and most of that of c14, and it is not in the unit.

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

The floor of FOLLOW and the size of a trim are fixed in the unit and take no
bits of the word.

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

The trim test compares the registered octave counts of the gain, of the gain
of the sample before and of the target, and is registered at stage A with the
move. The floor of FOLLOW is applied in the second register of each
candidate, beside the subtraction of below, and adds a compare with a
constant there.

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
three paths have the same unit. Synthesized alone (``make schedule-ooc``), the
unit with the floor and the trim rule takes 377 LUT4, 120 CCU2C and 231
flip-flops, against 370, 98 and 231 for the unit of 9bf18b2.

Out of context at 164 MHz on seed 1 the unit reaches 145.75 MHz, and the unit
of 9bf18b2 147.82 MHz. Both miss a third above clk_cxl, and in both the worst
path is the rise test of stage C, from the RISE field through the threshold
adder into the compare, which the floor and the trim rule do not touch. With
that test cut out of a copy of each, the worst path of both is the first
register of the candidates (200.36 and 205.13 MHz), so the new logic is on
neither worst path. These runs are recorded in
``runs/model/schedule-after-cut.md``.

Model
-----

``Schedule`` in ``model/schedule.py`` takes e(n), a(n) and G(n) of every
sample and returns the k_mu of sample n + 2, and ``run_loop`` in
``model/loop.py`` feeds it when the case has a ``schedule`` word. The
campaign runs it with ``--schedule``::

    python3 -m model.campaign --out <folder> --schedule 0x5cba

A path restart (``--restart``) resets the path, the guard and the schedule
together after 20 ms, as a slip or rejoin that moves the tick does.
``--bulk-min 9`` raises the bulk delay of the cases at 8 to 9, the shortest
that the field image accepts.

Verification
------------

``make schedule-sim`` lints the unit with Verilator and runs four cases in
Icarus Verilog against vectors from the model, then three checks that must
fail:

=========  ================================================================
Case       Content
=========  ================================================================
stress     20,000 samples with random settings every 400 samples on
           average, residuals from zero to full scale, gain cuts and ramps,
           adapt drops and path resets
loop       40,000 samples of residual, adapt and gain from the model's
           closed loop with the schedule, a fixed gain ramp and a 6 dB step
floor      12,000 samples with FOLLOW at gains from the target down to zero,
           random K_FAST, K_SLOW and DWELL
trim       16,000 samples of gains either side of every boundary within two
           half octaves of four targets, falls of two half octaves and small
           moves far below the target
corrupt    the stress case with one expected k_mu spoiled, which must fail
           at that sample
no floor   the floor case on a copy of the unit with FOLLOW_FLOOR = 0
no trim    the trim case on a copy of the unit in which every move restarts
=========  ================================================================

The testbench compares mu_shift at every tick. It counts the climbs, the
restarts, the samples with a risen residual, the gain cuts and the samples
at k_mu = 0, and the stress case fails if any of them is zero. A run of the
stress case cut to 500 samples fails that way. The vector generator counts the
samples at which the floor acts and the trims that keep a level above zero,
and the floor and trim cases fail if their count is zero.

``model/tests/test_schedule.py`` checks the dwell doubling, each restart, the
follow term with its floor, the trims near the target and the two-sample
offset of the loop.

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
