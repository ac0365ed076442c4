Guard
=====

The guard of a path sets the gain, mute, adapt and clear controls of its
canceller one sample ahead, measures the loop gain that is left after
cancellation and cuts the gain or mutes before the loop can oscillate. One
instance runs per path in clk_cxl. The RTL in ``rtl/guard`` and the model in
``model/guard.py`` agree bit for bit at the sample level.

The guard works on the transmitted sample tx = G e and on the canceller's own
echo estimate d - e = f + c. Because tx and the reference x are both at the
output scale, their 12-bit copies keep their resolution at any gain, and the
ratio of the two is the loop gain itself.

Ports
-----

Widths not given are one bit. Every input named "at tx_strobe" is sampled in
the cycle in which tx_strobe is high.

==================  ===  ==================================================
Port                Dir  Meaning
==================  ===  ==================================================
clk, rst            in   clk_cxl and the path reset
tick                in   path sample tick
rx_sample[31:0]     in   d(n), sampled with tick
tx_strobe           in   from the canceller, once per sample
residual[35:0]      in   e(n), at tx_strobe
reference[31:0]     in   x(n), at tx_strobe
tx_sample[31:0]     in   tx(n), at tx_strobe
index[15:0]         in   n, at tx_strobe
rx_ready            in   path aligned, sampled at tx_strobe
slip                in   pulse, held until the next tx_strobe
clock_lost          in   level, any cycle since the last tx_strobe counts
cfg[511:0]          in   settings words 0x00..0x0F of the path (path_cfg)
gain[15:0]          out  G(n+1), Q8.8
mute                out  mute of sample n+1
adapt               out  a(n+1)
clear               out  clear for sample n+1
bulk_delay[8:0]     out  D_b in effect from sample n+1, to the canceller
mute_pin            out  mute line of the path
alarm_pin           out  alarm line of the path
status[31:0]        out  STATUS bits of the guard (0x10)
gain_now[31:0]      out  GAIN_NOW (0x13)
isolation[31:0]     out  ISOLATION (0x14)
event_index[31:0]   out  EVENT_INDEX (0x15)
==================  ===  ==================================================

The controls for sample n+1 change at the end of the cycle three cycles after
tx_strobe of sample n, so they are stable in the tick cycle of sample n+1
(tx_strobe follows tick by exactly four cycles) and for the seven cycles after
it. The canceller samples them with tick. mute_pin also follows clock_lost
within one cycle, without waiting for a strobe.

The guard owns the bulk delay in effect. A write to BULK_DELAY seen at
tx_strobe of sample n takes effect at sample n + K + 1 = n + 8, beyond the
K = 7 samples that the solver runs ahead, and the guard asserts clear for
exactly that sample. The
canceller takes its bulk_delay input from the guard, not from the register.

Path sequence
-------------

The sequence of the design document is kept as three states.

=======  =====  =====  ====================================================
State    mute   adapt  Left when
=======  =====  =====  ====================================================
MUTE     1      0      D_b + 32 samples have passed, gain set to GAIN_START
FREEZE   0      0      another D_b + 32 samples have passed
RUN      0      ADAPT  an event, a trip to mute or the host mute
=======  =====  =====  ====================================================

Every event restarts MUTE at the sample after the step that saw it, and that
sample index is written to EVENT_INDEX. A path reset and a bulk-delay change
also assert clear for that sample, a slip and a rejoin do not. While rx_ready
is low, clock_lost is seen or CTRL.MUTE is set, the path stays in MUTE, and
its release counts as a rejoin, so adaptation never restarts on a window
filled while the path was silent.

Gain
----

The gain is kept with 16 fraction bits, so GAIN_STEP is added once per sample
in units of 2^-16. The ramp moves the gain towards the lower of GAIN_TARGET and
the cap of the last isolation estimate. It holds while no estimate has been
completed since the last start, rejoin, mode change or cut, and it skips the
step in which an estimate arrives, so a new cap steers the ramp from the next
sample on.

Every cut is taken in the log domain. With L the 1/256-octave logarithm of the
next paragraph and an excess X in 1/256 of a power octave, the gain becomes
2^((L(G) - ceil(X/2))/256), which is zero when the exponent is negative. An
excess above CUT_MAX mutes the path and restarts the sequence instead, with
EVENT_INDEX kind 5. Every cut sets the alarm, which is cleared by the next
estimate that needs no cut.

Arithmetic
----------

All operands are 12-bit copies:

- tx and x are rounded by four bits and saturated, q(v) = sat(rnd(v, 4), 12);
- e and d - e are shifted by 13 - bitlen(GAIN_TARGET) and saturated, which
  puts them near the output scale without a multiplier. A right shift floors,
  so no adder sits between tx_strobe and the first products.

Logarithms are L(v) = 256 m + f + T[f >> 4] for v with its leading one at bit
m and the next eight bits f, and L(0) = 0. T is a 16-entry correction table,
and the inverse uses a second table, so both are within 0.02 octave. The
magnitude of a complex sum is max(a, a - a/8 + b/2) with a >= b the absolute
parts, within -0.27 and +0.07 dB. All levels are in 1/256 of a factor of two in
power (0.01176 dB), so the host multiplies a value in dB by 85.03.

Isolation estimate
------------------

One lag k of the coupling is correlated per sample, cycling through the 24
lags, and the sums of a block of M = 2^ROUNDS rounds are kept per lag in LUT
RAM::

    C_k = sum over the block of q(tx(n)) conj(q(x(n - k)))
    P   = sum over the block of |q(x(n))|^2

Two banks alternate. After a block ends, the finished bank is read twice in
the next 48 samples: the first pass finds the bit length of the largest
part, the second shifts every C_k so that it fits 12 bits and sums the
squares into S. The RTL ORs the one's-complement magnitudes of all parts
instead of comparing them, because the OR has the bit length of the
largest. The loop gain is::

    loop = L(S) + 512 s + L(576) - 2 L(P)

with s the shift, since ``sum |C_k|^2 / (P/24)^2`` is the remaining coupling
times G^2. ISOLATION reports L(G^2) - loop, so it includes the cancellation. The
decision two steps after the readout cuts the gain by loop + margin when that
is positive and sets the ramp cap to the same value otherwise. A block whose
reference power is zero ends as no measurable coupling, so a gain cut to zero
can ramp up again.

The estimate has a floor. Uncorrelated tx and x give ``|C_k|^2`` about M times
the product of the powers, so the sum over the 24 lags reads as a loop gain of
24/M even with perfect cancellation:

=======  =============  =================
ROUNDS   Block samples  Loop-gain floor
=======  =============  =================
8        6,144          -10.3 dB
10       24,576         -16.3 dB
=======  =============  =================

ISO_MARGIN must stay below the floor, or the ramp stops short of the target.
We use ROUNDS 8 with a margin of 6 dB.

Fast trip
---------

A residual-power trip alone cannot tell a wanted burst from a feedback step.
After a +6 dB step at a gain 10 dB above isolation, the residual e = s + h x
gains an echo term equal to the canceller's own estimate y = d - e, about
10 dB above the wanted signal s. A wanted burst raises e by an unrelated
signal. The trip therefore asks whether the rise lies along y:

1. The transmit power over 8 samples (leaky, shift 3) is compared with the
   power over 1024 samples (shift 10). A rise above RISE arms eight looks.
2. Each look correlates e with y over the last four samples and fires when
   all of these hold: the normalized correlation
   ``|sum e y*|^2 / (sum |e|^2 sum |y|^2)`` is within RHO of one, the
   estimate carries at least 1/SHARE of the residual power, and the
   estimate's power over the four samples is at most four times its own
   1024-sample mean.
3. The slow meter is set to the fast one when the looks run out or the trip
   fires, so a wanted signal that has settled at a new level no longer arms.

The last test rejects a burst after D_b samples, when its own echo reaches y.
The share test rejects a burst that rises far above the echo. A trip cuts the
gain by max(rise, CUT_MIN) + ISO_MARGIN, because the leaky meter has not seen
the whole rise yet and a frequency-selective remaining path can still grow at
the average loop gain of -3 dB.

The decision of step n uses the meters up to sample n-1 and acts on sample
n+1, so a step at sample s is seen from s and acts at s+8 at the latest when
the trip fires by step s+7.

Saturated transmit samples cut by 6 dB plus the margin when SAT_COUNT of the
last eight samples hit a rail. The transmit limit compares the 1024-sample
transmit power with TX_LIMIT below full scale (a complex sample of magnitude
32768) and cuts by the excess, then waits 1024 samples before it looks again.

Settings and status
-------------------

The guard reads these path_cfg words at every tx_strobe.

======  ===========  ========================================================
Offset  Name         Fields used by the guard
======  ===========  ========================================================
0x00    CTRL         [1] ADAPT, [2] MUTE
0x01    BULK_DELAY   [8:0] D_b, clamped to 8..480
0x04    GAIN_TARGET  [15:0] Q8.8
0x05    GAIN_START   [15:0] Q8.8
0x06    GAIN_STEP    [15:0] ramp step per sample, 2^-16
0x07    ISO_MARGIN   [15:0] margin, 1/256 octave
0x08    TX_LIMIT     [15:0] limit below full scale, 1/256 octave, 0 = off
0x09    TRIP_CFG     [5:0] RISE, 1/8 octave, 0 = no correlation trip
                     [10:6] RHO, 1/16 octave
                     [15:11] SHARE, 1/4 octave
                     [19:16] ROUNDS, 2..10
                     [23:20] CUT_MAX, 1/2 octave
                     [27:24] SAT_COUNT, 0 = no saturation trip
                     [31:28] CUT_MIN, 1/2 octave
======  ===========  ========================================================

======  ===========  ========================================================
Offset  Name         Fields driven by the guard
======  ===========  ========================================================
0x10    STATUS       [0] muted, [1] alarm, [3] adapting, [11:8] cause of the
                     last trip (1 isolation, 2 correlation, 4 saturation,
                     8 transmit limit), [12] gain held, [13] isolation valid
0x13    GAIN_NOW     [15:0] gain of the next sample
0x14    ISOLATION    [15:0] signed, 1/256 octave, [16] valid
0x15    EVENT_INDEX  [15:0] sample index, [18:16] kind (1 reset, 2 slip,
                     3 rejoin, 4 bulk delay, 5 trip to mute)
======  ===========  ========================================================

The values used in the tests are RISE 6 dB, RHO 1 dB, SHARE 10 dB, ROUNDS 8,
ISO_MARGIN 6 dB, CUT_MIN 12 dB and CUT_MAX 30 dB.

Schedule
--------

A sample has eight cycles, numbered from tx_strobe. Two multipliers take
one product per cycle each, with the product three cycles later. Multiplier A
is the one MULT18X18D of the guard, with its operand and product registers in
the fabric, and takes every 13-bit operand. Multiplier B is a 12 x 12 LUT
multiplier of six radix-4 Booth rows, because its operands are all 12-bit
copies (the readout part fits 12 bits after its shift). The first five rows
are one's complements of their multiple, and their +1 goes into the ten zero
bits below the last row, which alone is negated with a carry chain. Complex
products use three real products (P1 = (a+b)(c+d), P2 = ad, P3 = bc), which
the Karatsuba sums keep within 13 bits.

=====  ============================  ==============================
Cycle  Multiplier A                  Multiplier B
=====  ============================  ==============================
0      ti^2                          tr^2
1      xr^2                          er^2
2      (er+ei)(yr+yi)                er yi
3      ei yr                         ei^2
4      yr^2                          yi^2
5      (tr+ti)(xr_k+xi_k)            xi^2
6      ti xr_k                       tr xi_k
7      readout re^2                  readout im^2
=====  ============================  ==============================

Only x and tx, which need no more than a rounding, enter the multipliers in
cycle 0. Both transmit squares arrive in cycle 3, so tr^2 + ti^2 is one
registered sum and each transmit meter adds it to its leak in cycle 4, the
slow meter after choosing between its own leak and the snapped one. Two
shifters scale the residual at tx_strobe and the estimate d - e, registered
unshifted, in cycle 1, with the shift held over the strobe. No product needs
the estimate before cycle 2, and the three correlation products of cycles 2
and 3 still complete the correlation sums in cycle 6.

One log unit takes one value per cycle in cycles 4 to 11 (G, the two
transmit meters, the residual and estimate sums, the correlation magnitude,
the block reference power and the readout sum), with the result two cycles
later. The first cycle finds the byte that holds the leading one, and the
second shifts by the bit position inside it and adds the correction.

The decision runs in three phases: the path sequence in cycle 1, the trips
and the ramp in cycle 2 with both outcomes of the correlation check, and in
cycle 3 only the check and the choice. Every cut gain is formed as
floor((2 L(G) - X)/2), which equals L(G) - ceil(X/2). Phase 2 reads flags
rather than sums wherever it can:

- the isolation and saturation excesses are summed in cycle 0 from the
  margin word being latched, and cycle 1 registers their sign and CUT_MAX
  tests;
- CUT_MAX less the margin is formed in cycle 0, so cycle 1 tests the
  correlation excess max(rise, CUT_MIN) + margin against CUT_MAX as three
  parallel compares and a select;
- the log values of the isolation, saturation and transmit cuts are formed
  and clamped in cycle 1, where the one cut that can apply is picked and
  its word registered, because an isolation cut needs an estimate that has
  already waited its step.

One exponent then converts the picked word in cycle 2 and the ramp cap, kept
as a log value, in cycle 4. The correlation cut has its own exponent, with
its numerator ready after cycle 1, so cycle 2 holds one subtraction and its
mantissa. The check in cycle 3 compares ``2 L(|C|)`` with a floor
L(e) + L(y) - RHO that was prepared in cycle 2, together with the share test.
L(e) - RHO and L(e) - SHARE are formed in cycle 1, the cycle in which L(e)
arrives when strobes are eight cycles apart. After a gap in the strobes, L(e)
and L(y) arrive before the strobe and its settings, so cycle 1 forms both
differences again from the held L(e) and cycle 2 takes the held L(y). The
margin and the transmit limit are subtracted from 2 L(G) at tx_strobe,
straight from the settings words being latched. A restart of the estimate
that the decision orders is applied in cycle 4, when no estimate register is
read or written. Every value a decision reads is held in a register written
by the sample before it, so a gap in the strobes changes nothing.

The lag sums of both banks and the reference history share one 128 x 70
memory in two DP16KD. The history is read in cycle 3, the readout word in
cycle 4 and the lag sum in cycle 6, and every read has a registered output.
In the first round of a block the lag sum is unwritten, and the output
register's reset reads it as zero, which replaces per-lag valid flags. The
lag sum then stays on the block RAM output until its addition in cycle 8,
because nothing is read in cycle 7. P2 + P3 and P2 - P3 are formed in cycle
9 and the new lag sum is written in cycle 10, and x(n) is written in cycle 5.
Because x(n) is written after its read, lag zero and a restart take x(n) from
its register. No read shares a cycle with a write even when the strobes are
further apart than eight cycles, so the memory declares read-during-write a
don't-care. The last lag and the block end are compared in cycle 8 for the
counter updates of cycle 9. The meter leaks and the lag products are formed
a cycle ahead, so every running sum adds two operands.

The first readout pass ORs bits 34 to 11 of the one's-complement parts
straight from the word read in cycle 4, because a peak below bit 11 never
sets a shift. The shift is the position of the leading one plus one, and the
second pass selects bits s + 11 to s of each part with a 12-bit select that
takes the largest step first, so that each stage is only as wide as the
bits it must keep.

The phase register has three copies, one for the decision and the settings,
one for the operands and meters and one for the logarithms and the estimate,
because a single phase bit reached up to 490 loads. One copy is inverted and
one has a synchronous reset, which keeps synthesis from merging them. The
synchronous copy relies on the path reset spanning a clock edge, which the
reset synchronizer in front of the guard guarantees.

Verification
------------

``make guard-model`` runs the model tests and ``make guard-sim`` the unit
testbench. The testbench drives the RTL guard with streams that the model
wrote in a closed loop and compares the gain, the controls, the bulk delay and
the three status words after every sample. It also flags any cycle in which
the block RAM is read and written, any lag sum that changes on the block RAM
output between its read in cycle 6 and its addition in cycle 8, and any cut
that the shared exponent converts from another pick. Each of these checks has
a run that must fail:

- one expected gain with a flipped bit must fail at that sample;
- strobes seven cycles apart must report a block RAM access error;
- an extra block RAM read in cycle 7 must report a lag sum hold error;
- the isolation pick forced low must report a pick error.

The settings case is run a second time with strobes eleven cycles apart and
must pass, because every decision then follows a gap in the strobes.

=========  ========  =======================================================
Case       Samples   Contents
=========  ========  =======================================================
sequence   4,000     reset, ramp, short blocks, slip, clock loss, rejoin,
                     bulk-delay change, host mute, second reset
step       16,000    settled at I + 10 dB, +6 dB feedback step at D_b = 8
burst      16,000    idle at noise, wanted burst 40 dB up
limits     4,000     saturation trips, transmit limit, trips to mute
settings   4,000     the limits stream with two sets of trip, margin and
                     ramp settings taken in turn at every sample
startup    20,000    shared closed loop from zero taps, ramp towards I + 10
=========  ========  =======================================================

Results are recorded in ``runs/guard``.

Resources and timing
--------------------

The guard uses one MULT18X18D and two DP16KD. ``make guard-ooc`` places it
alone at 164 MHz, a third above clk_cxl. The figures of the last run, and the
changes that led to them, are in ``runs/guard/ooc-timing.rst``. At 975ee29
the guard packs into 4,980 logic cells and 2,984 flip-flops and reaches
127.1, 123.4 and 126.0 MHz with seeds 1 to 3, so it meets clk_cxl in all
three and misses its 164 MHz aim in all.

At 4,980 cells the guard is above the 3,000 asked of it and twice the 2,500
that the device needs with four paths and room to route. The size follows
from the schedule. The eight cycles of a sample hold sixteen products on two
multipliers and eight logarithms on one log unit, and the controls are due
three cycles after the strobe that brings the settings, so every trip test
of phase 2 and every running sum of the meters has an adder or compare of
its own. On this device an adder costs about one logic cell per bit, while
the operand select in front of a shared adder costs two to three, so sharing
those adders pays only with their operands and results in LUT RAM and a
schedule of more than three cycles between the settings and the controls.

The scale shift of the residual is taken from GAIN_TARGET one cycle before
tx_strobe, all other settings at tx_strobe. A settings write must therefore be
in place a cycle before the strobe for the model to see it in the same
sample.
