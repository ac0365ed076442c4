Guard
=====

The guard of a path sets the gain, mute, adapt and clear controls of its
canceller, measures the loop gain that is left after cancellation and cuts the
gain or mutes before the loop can oscillate. One instance runs per path in
clk_cxl. It takes sample n at tx_strobe, spends the eight cycles 3 to 10
after the strobe on its decision, and the controls it decides apply to sample
n + 2. The model in ``model/guard.py`` and the RTL in ``rtl/guard`` follow
this design bit for bit at the sample level.

The guard works on the transmitted sample tx = G e and on the canceller's own
echo estimate y = d - e = f + c. Because tx and the reference x are both at
the output scale, their 12-bit copies keep their resolution at any gain, and
the ratio of the two is the loop gain itself. The fast trip also correlates
tx, not e, with y. The normalized correlation does not change, because tx is
e scaled by G, and the guard needs no copy of e at all.

Ports
-----

Widths not given are one bit. Every input passes a register of the guard that
loads in every cycle, with no logic in front of it. "At tx_strobe" means the
value in the cycle in which tx_strobe is high, which that register holds in
cycle 1.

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
cfg[511:0]          in   settings words 0x00..0x0F of the path (path_cfg),
                         sampled at tx_strobe
gain[15:0]          out  G(n+2), Q8.8
mute                out  mute of sample n+2
adapt               out  a(n+2)
clear               out  clear for sample n+2
bulk_delay[8:0]     out  D_b in effect for sample n+2, to the canceller
mute_pin            out  mute line of the path
alarm_pin           out  alarm line of the path
status[31:0]        out  STATUS bits of the guard (0x10)
gain_now[31:0]      out  GAIN_NOW (0x13)
isolation[31:0]     out  ISOLATION (0x14)
event_index[31:0]   out  EVENT_INDEX (0x15)
==================  ===  ==================================================

The controls that the step of sample n decides are loaded at the end of cycle
3 after tx_strobe of sample n + 1. They are therefore stable in the tick cycle
of sample n + 2 (tx_strobe follows tick by exactly four cycles) and for the
seven cycles after it, and the canceller samples them with tick. The status
words, GAIN_NOW and alarm_pin are loaded in the same cycle and show the state
after the decision whose controls are then in effect. mute_pin also follows
clock_lost without waiting for a strobe. It is high from the second clock edge
after clock_lost rises (the input register and the pin register), and otherwise
equals the mute control one cycle late.

A strobe is taken only if rst is low in its port cycle. The strobe's input
register and the phase register are reset, so a strobe that arrives in a reset
cycle starts nothing. slip and clock_lost are kept in sticky flags between
strobes. A pulse at the port in the strobe cycle itself belongs to that strobe,
and a pulse one cycle later to the next one.

The guard owns the bulk delay in effect. A write to BULK_DELAY seen at
tx_strobe of sample n takes effect at sample n + K + 1 = n + 8, beyond the
K = 7 samples that the solver runs ahead, and the guard asserts clear for
exactly that sample. The step of sample n + 6 decides it. With no change
pending, only a write that changes the clamped D_b is a bulk-delay change, and
a write of the value in effect, or of a value with the same clamp, is no
event. The canceller takes its bulk_delay input from the guard, not from the
register. From a path reset until the first decision reaches the outputs, the
controls are mute, gain zero, no adapt and no clear, and bulk_delay follows
the BULK_DELAY setting.

Sample step
-----------

One step of the model acts in this order, and the RTL must give the same
results:

1. The decision's measures are taken from the meters as they stand after
   sample n - 1, together with L(G) of the gain that the step before decided.
2. Sample n enters the meters.
3. Sample n enters the isolation estimate if its own controls did not mute
   it.
4. The path sequence, the trips and the ramp decide the controls of sample
   n + 2, with the settings and events of tx_strobe of sample n.
5. The output register takes the decision of the step before.

A decision that changes the meters acts after step 2. The snap of the slow
transmit meter therefore copies a fast meter that already holds sample n, and
the clear of the saturation history also drops the flag of sample n.

Path sequence
-------------

The sequence of the design document is kept as three states.

=======  =====  =====  ====================================================
State    mute   adapt  Left when
=======  =====  =====  ====================================================
MUTE     1      0      D_b + 32 samples have passed, gain set to GAIN_START
FREEZE   0      0      another 2 (D_b + TAPS) + 32 samples have passed
RUN      0      ADAPT  an event, a trip to mute or the host mute
=======  =====  =====  ====================================================

The protection differs by state:

=======  ==================================================================
State    Protection
=======  ==================================================================
MUTE     nothing is sent, the meters run and no trip is tested
FREEZE   the fast trip on the rise alone (see Fast trip), the saturation
         trip, the transmit limit and the isolation cut
RUN      the fast trip with its correlation test, the saturation trip, the
         transmit limit and the isolation cut
=======  ==================================================================

FREEZE is shorter than any isolation block, so its isolation cut never fires,
and the fast trip is what protects a path whose taps were cleared or whose
GAIN_START lies above the isolation.

Every event restarts MUTE at the second sample after the step that saw it,
and that sample index is written to EVENT_INDEX. A path reset and a
bulk-delay change also assert clear for that sample, a slip and a rejoin do
not. While rx_ready is low, clock_lost is seen or CTRL.MUTE is set, the path
stays in MUTE, and its release counts as a rejoin, so adaptation never
restarts on a window filled while the path was silent.

Gain
----

The gain is kept with 16 fraction bits, so GAIN_STEP is added once per sample
in units of 2^-16. The ramp moves the gain towards the lower of GAIN_TARGET and
the cap of the last isolation estimate. It holds from every entry to MUTE
(start, event, rejoin, host mute or trip to mute) and every cut until the next
estimate completes, and a change of CTRL.ADAPT does not hold it. It skips the
step in which an estimate arrives, so a new cap steers the ramp from the next
step on.

Every cut is taken in the log domain. With L the 1/256-octave logarithm of the
next paragraph and an excess X in 1/256 of a power octave, the gain becomes
2^((L(G) - ceil(X/2) - 2)/256), which is zero when the exponent is negative or
G is zero. The extra 2 is needed because the two tables do not invert each
other exactly. Without it, 6,634 gains come back one LSB higher after a cut of
1 or 2, and 2,295 after a cut of 3 or 4. With it no gain from 1 to 65,535
rises for any excess. An excess above CUT_MAX mutes the path and restarts the
sequence instead, with EVENT_INDEX kind 5. Every cut sets the alarm, which is
cleared by the next estimate that needs no cut.

Arithmetic
----------

All operands are 12-bit copies:

- tx and x are rounded by four bits and saturated, q(v) = sat(rnd(v, 4), 12);
- y = d - e is shifted by s = min(13 - bitlen(GAIN_TARGET), 4) and
  saturated, which puts it near the output scale without a multiplier. A
  target below 1.0 is scaled as 1.0, which keeps s within -3..4. A right
  shift floors.

We tried a floor instead of the rounding for both copies, which saves 38 LUT4
(3,721 against 3,759 in the synthesis of the first step below). The trip
statistics of ``tb/unit/guard/trip_stats.py`` (seeds 1 to 20, direct profile, loop
of eight samples) then showed 10 cuts of the 40 dB burst instead of 4, nearly
all by the isolation estimate, and 10 trips while settling in 60 runs instead
of 4, so both copies keep the rounding.

Logarithms are L(v) = 256 m + f + T[f >> 4] for v with its leading one at bit
m and the next eight bits f, and L(0) = 0. T is a 16-entry correction table,
and the inverse uses a second table, so both are within 0.02 octave. The
magnitude of a complex sum is max(a, a - a/8 + b/2) with a >= b the absolute
parts, within -0.27 and +0.07 dB. All levels are in 1/256 of a factor of two in
power (0.01176 dB), so the host multiplies a value in dB by 85.04.

Isolation estimate
------------------

One lag k of the coupling is correlated per sample, cycling through the
TAPS lags of the canceller (24 in release 1.0, 26 in the field image), and the
sums of a block of M rounds are kept per lag in block RAM::

    C_k = sum over the block of q(tx(n)) conj(q(x(n - k)))
    P   = sum over the block of |q(tx(n))|^2

P takes the transmit power of the block, which the fast meters already
square, instead of the power of the reference. The reference is the same
transmit stream D_b samples later, so the two sums differ only by the D_b
samples at each edge of a block of at least 256 TAPS samples.

A block normally holds M = 2^ROUNDS rounds. The round counter is compared with
2^ROUNDS - 1 at the last lag of every round, and the block ends when the count
has reached it or gone past it. Lowering ROUNDS below the round in progress
therefore ends the block at the end of that round, with the sums of all its
rounds, and raising it lengthens the block. The settings copy clamps ROUNDS to
8..10 (see the floor below), so the 10-bit counter never wraps. The
normalization below uses P of the same samples, so a block of any length is
measured correctly, and only its floor follows M.

Two banks alternate. After a block ends, the finished bank is read twice in
the next 2 TAPS samples: the first pass finds the bit length of the largest
part, the second shifts every C_k so that it fits 12 bits and sums the
squares into S. The ORed one's-complement magnitudes of all parts have the
bit length of the largest, so the first pass needs no compare. The second
pass squares on the multiplier slots of the lag products, so the block in
progress pauses for those TAPS samples and takes TAPS samples longer. The loop
gain is::

    loop = L(S) + 512 s + L(TAPS^2) - 2 L(P)

with s the shift, since ``sum |C_k|^2 / (P/TAPS)^2`` is the remaining
coupling times G^2. L(TAPS^2) is a constant of the elaboration, 2,350 at 24
lags and 2,407 at 26. The lag counter and the history pointer take five bits
and S 28, so TAPS outside 1 to 31 stops the elaboration. ISOLATION reports 2 L(G) - 4096 - loop, with L(G) of the Q8.8 gain
word, so it includes the cancellation.
The decision two steps after the readout ends cuts the gain by loop + margin
when that is positive and G is not zero, and sets the ramp cap to 2^((L(G) -
ceil((loop + margin)/2) - 2)/256) in either case. The cap does not test G. A
zero gain sends nothing, so its blocks have no transmit power (P = 0) and end
as no measurable coupling (loop = -32768). With L(0) = 0 the cap is then at
its top, and the ramp can lift a gain that a cut or a GAIN_START of zero left
at zero. ISOLATION is saturated to 16 bits, because a block without transmit
power would otherwise wrap it, and a block at gain zero reads 28,672 (0x7000)
with the valid bit.

A sample enters the estimate only if its own controls left it unmuted. A
decision that cuts the gain, enters MUTE or leaves it for FREEZE restarts the
estimate. It drops a result that has not been used and stops a readout at
once, the estimate skips the next sample, which still goes out under the old
controls, and a new block starts with the sample after it, the first one
under the new controls. Every register of the estimate has the restart value
as its reset value. The block RAM is not reset: the reference history is
written in every sample, muted or not, and a lag sum reads as zero in the
first round of a block.

The estimate has a floor. Uncorrelated tx and x give ``|C_k|^2`` about M times
the product of the powers, so the sum over the TAPS lags reads as a loop gain
of TAPS/M even with perfect cancellation:

======  =============================  ===============================
ROUNDS  Block samples at 24 / 26 lags  Loop-gain floor at 24 / 26 lags
======  =============================  ===============================
7       3,072 / 3,328                  -7.3 / -6.9 dB
8       6,144 / 6,656                  -10.3 / -9.9 dB
9       12,288 / 13,312                -13.3 / -12.9 dB
10      24,576 / 26,624                -16.3 / -15.9 dB
======  =============================  ===============================

The floor plus ISO_MARGIN must stay clearly below 0 dB, or the estimate cuts
a path that is well cancelled. With the 6 dB margin the floor of ROUNDS 7
leaves 1.3 dB at 24 lags, and the model cut a cancelled path at every ROUNDS
from 2 to 7. The settings copy therefore clamps ROUNDS to 8..10, which leaves
at least 4.3 dB at 24 lags and 3.9 dB at 26. A value below 8 acts as 8 and
one above 10 as 10, and TRIP_CFG reads back as written. We use ROUNDS 8 with a
margin of 6 dB.

Fast trip
---------

A residual-power trip alone cannot tell a wanted burst from a feedback step.
After a +6 dB step at a gain 10 dB above isolation, the residual e = s + h x
gains an echo term equal to the canceller's own estimate y = d - e, about
10 dB above the wanted signal s. A wanted burst raises e by an unrelated
signal. The trip therefore asks whether the rise lies along y:

1. The transmit power over 8 samples (leaky, shift 3) is compared with the
   power over 1024 samples (shift 10). A rise above RISE arms eight looks.
   The rise is L(pts << 7) - L(ptl), the fast meter brought to the scale of
   the slow one.
2. Each look correlates tx with y over the last four samples and fires when
   all of these hold: the normalized correlation
   ``|sum tx y*|^2 / (sum |tx|^2 sum |y|^2)`` is within RHO of one, the
   estimate carries at least 1/SHARE of the residual power, and the
   estimate's power over the four samples is at most four times its own
   1024-sample mean.
3. The slow meter is set to the fast one when the looks run out or the trip
   fires, so a wanted signal that has settled at a new level no longer arms.

The share compares y with the residual, which the guard sees only as tx.
With ``pt = |q(tx)|^2 = G^2 |e|^2 / 2^16`` and py taken from y shifted by s,
the test is::

    L(sum py) - L(sum pt) + 2 L(G) + 512 s - 4096 >= -SHARE

with L(G) of the Q8.8 gain word. A zero gain fails it, which is harmless
because nothing is sent.

The last test rejects a burst after D_b samples, when its own echo reaches y.
The share test rejects a burst that rises far above the echo. A trip cuts the
gain by max(rise, CUT_MIN) + ISO_MARGIN, because the leaky meter has not seen
the whole rise yet and a frequency-selective remaining path can still grow at
the average loop gain of -3 dB.

The decision of step n uses the meters up to sample n - 1 and acts on sample
n + 2. A leak that starts at sample s is first seen by the decision of step
s + 1, but the looks arm only when the 8-sample meter has risen by RISE. For a
leak of g = +10 dB the transmit power grows 11 times, and after k leaked
samples the meter reads 1 + 10 (1 - (7/8)^k) times its old level: 3.5, 5.2 and
6.3 dB for k = 1, 2 and 3. With RISE at its tested value of 5.64 dB the decision
of step s + 3 arms, its eighth look is the decision of step s + 10, and a trip
that fires on that look acts on sample s + 12. The bound is therefore s + 12
for this case, and later for a smaller g or a larger RISE. The model's step
test checks it on six seeds. With the loop at nine samples four of them cut
by s + 12, and seeds 4 and 6 cut at s + 14 and s + 13 (listed misses). None
of their first eight looks is coherent, and the looks arm again on the second
pass. The model before this redesign gives the same two figures at nine
samples, so the bound holds only when one of the first eight looks fires.

The echo of tx(m) reaches the receiver at d(m + D_b + j) for tap j and after
the external delays, so one trip around the loop takes T = D_b + j + T_x
samples. The guard clamps BULK_DELAY to 9 or more, because a sample counts as
sent only when its last bit has left the pins, and the latency document's
arithmetic then needs nine samples. A cancelled echo lies inside the
canceller's window, which starts at D_b, so T >= 9. A leak that lifts the loop
gain to g dB above 0 dB raises the samples s to s + T - 1 by one pass of g and
the samples from s + T on by a second. A cut that acts at s + 12 leaves up to
three samples, s + 9 to s + 11, with a second pass when T = 9. For the case of
the requirements, G 10 dB above isolation and a +6 dB step, g = +10 dB, the
first pass lifts the output by 10.4 dB (11 times the power) and the second by
20.5 dB (111 times). The cut is at least CUT_MIN + ISO_MARGIN, or a mute, so
the loop gain after it is below 0 dB for any leak whose g is below that
figure, and the excess then decays by each trip around the loop instead of
growing. With the tested words (CUT_MIN 10.54 dB, ISO_MARGIN 6.0 dB) the
smallest cut is 16.5 dB and the loop gain after it -6.5 dB.

In FREEZE the taps may have just been cleared, so y carries nothing and no
look can be coherent. There the trip works on the rise alone, and it must tell
the first pass of the leak from the envelope of the wanted signal. Nothing
that FREEZE sends can return before sample u + D_b, u being the first
unmuted sample, so the samples before it carry the wanted signal alone:

- the slow meter is set to the fast one in the tenth decision of FREEZE, when
  nine samples have been sent, then averages over 32 samples (leak shift 5)
  up to sample u + D_b - 1 and holds from there to the end of FREEZE;
- behind a bulk delay of 32 or more, the fast meter averages over 32 samples
  instead of 8 from sample u + D_b on (pts += pt/4 - pts/32, which keeps its
  scale);
- the looks arm from the first decision whose meters hold sample u + D_b,
  and the first look fires without the correlation test.

FREEZE lasts 2 (D_b + TAPS) + 32 samples, so it holds the whole first pass
of every lag, which lasts D_b samples, and the first 34 samples of the
second pass of the last lag. With T the loop delay of the first leak tap, a
start above the isolation must be cut by u + 2T, the first sample of its
second pass, or by u + T + 14 where T is below 14, the latest step bound
above for a leak first seen at s = u + T. The reference holds at
most D_b samples and the first pass lasts D_b samples, so the threshold
falls as the bulk delay grows. It also depends on the estimate. While y of
the last four samples is zero, which it is exactly when the taps are clear,
and the gain is still GAIN_START, the cleared-taps threshold applies;
otherwise the threshold with an estimate does:

==========  ============  ========  ========================  ========  ===========
D_b         Cleared taps  Tested    With an estimate          Tested    Fast meter
==========  ============  ========  ========================  ========  ===========
9 to 31     any rise      0 dB      max(RISE, CUT_MIN)        10.54 dB  8 samples
32 to 63    RISE - 256    2.63 dB   max(RISE, CUT_MIN - 256)  7.53 dB   32 samples
64 to 480   RISE - 128    4.14 dB   RISE                      5.64 dB   32 samples
==========  ============  ========  ========================  ========  ===========

The last column gives the fast meter from sample u + D_b on. Behind a bulk
delay below 32 the first pass lasts fewer samples than the 32-sample meters
need, so the fast meter keeps its 8 samples there.

With cleared taps no threshold tells every first pass in time from the
envelope of the wanted signal. With the FREEZE trip held off on the model,
the largest rise that a decision in time sees on a dense +10 dB start falls
to 0.73 dB in 40,000 draws behind D_b 9 to 15, to 3.15 dB in 4,000 behind
D_b 32 and to 5.00 dB in 6,000 behind D_b 80, where RISE alone missed 3 of
them. The envelope alone of an OFDM start 10 dB below the isolation lifts
the meter by up to 14.4 dB behind D_b 9 and 5.3 dB behind D_b 64. The
requirement comes first, so the cleared-taps thresholds lie below every first
pass that was drawn, and many stable starts with cleared taps are cut too.
Such a cut of max(rise, CUT_MIN) + ISO_MARGIN holds the gain until the first
isolation estimate, and the ramp then takes it back towards the target at
GAIN_STEP per sample within the cap. The cleared-taps threshold holds only
until the first cut, because the two decisions after a cut still meter
samples sent before it and would cut again on the envelope. A slip or a
rejoin keeps the taps, but nothing was sent in MUTE, so y stays zero until
the echo of sample u reaches the first tap that is not zero, at u + D_b + L.
When the learned path starts at a later lag, the first decisions of that
FREEZE still take the cleared-taps threshold, and behind a short bulk
delay they cut a stable path on its envelope. With the canceller frozen at
the path, D_b 9 and -25 dBFS, 5 of 8 slips from RUN with L = 3
were cut, against 1 of 8 with the thresholds with an estimate alone, and
none with L = 0 (``tb/unit/guard/freeze_slip.py``).

``tb/unit/guard/freeze_starts.py --rates 500`` starts the model 500 times per
line with cleared taps at -15 dBFS (OFDM with one tap at lag 0 or 23 or the
dense profile, and white with one tap), behind D_b 9 to 287, with the trip
held off, and counts the starts whose rise passes the cleared-taps threshold
in time (above the isolation) or at all (below it):

- every start 10 and 13 dB above the isolation passes in time on every
  line, 44,000 starts in all;
- of the starts 10 dB below the isolation, 496 to 500 of 500 are cut on
  every line behind D_b 9 to 31, 69 to 176 of the OFDM starts and 1 to 24
  of the white ones from 32 to 63, and 0 to 3 from 64 on;
- of those 3 dB below it, 335 to 500 of 500 OFDM starts below D_b 64 and 31
  to 175 from 64 on.

The protection tests of the model show the cost. In the shared-loop start-up
at D_b 9, FREEZE cuts every one of ten seeds by about 16.5 dB, and six of
them end 1.0 to 11.5 dB below the target after 60,000 samples, where before
only seed 7 missed, by a trip in RUN. Of the 216 onsets in FREEZE after a
start at the target with cleared taps, 214 are now cut before they clip,
against 183 before. The record is ``runs/guard/freeze-cleared-taps.rst``.

Saturated transmit samples cut by 6 dB plus the margin when SAT_COUNT of the
last eight samples hit a rail. The transmit limit compares the 1024-sample
transmit power with TX_LIMIT below full scale (a complex sample of magnitude
32768) and cuts by the excess. It then waits 1,056 samples before it looks
again, and 32 samples after the cut it sets the slow meter to the fast one.
Without that snap the slow meter still held the power from before the cut
when the wait ended, and the limit cut again by the part it remembered. A
15 dB step of the wanted signal against a 20 dB limit then settled at -21.5
to -22.0 dBFS. With the snap it holds -20.3 to -20.8 dBFS (model test, seeds 2
and 3, every 1024-sample window from sample 3,168 after the step).

Settings and status
-------------------

The guard samples these path_cfg words at every tx_strobe.

======  ===========  ========================================================
Offset  Name         Fields used by the guard
======  ===========  ========================================================
0x00    CTRL         [1] ADAPT, [2] MUTE
0x01    BULK_DELAY   [8:0] D_b, clamped to 9..480
0x04    GAIN_TARGET  [15:0] Q8.8
0x05    GAIN_START   [15:0] Q8.8
0x06    GAIN_STEP    [15:0] ramp step per sample, 2^-16
0x07    ISO_MARGIN   [15:0] margin, 1/256 octave
0x08    TX_LIMIT     [15:0] limit below full scale, 1/256 octave, 0 = off
0x09    TRIP_CFG     [5:0] RISE, 1/8 octave, 0 = no correlation trip
                     [10:6] RHO, 1/16 octave
                     [15:11] SHARE, 1/4 octave
                     [19:16] ROUNDS, clamped to 8..10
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

The register map is unchanged. The tests write the fields from RISE 6 dB,
RHO 1 dB, SHARE 10 dB, ROUNDS 8, ISO_MARGIN 6 dB, CUT_MIN 12 dB and CUT_MAX
30 dB, which the fields hold as RISE 5.64 dB, RHO 0.94 dB, SHARE 9.78 dB,
ISO_MARGIN 6.00 dB, CUT_MIN 10.54 dB and CUT_MAX 22.58 dB (15 x 128, the
field's largest value).

Schedule
--------

Cycle 0 is the cycle in which tx_strobe is high at the ports, and cycle k is k
cycles later. The work of one sample runs from cycle 1 to cycle 16, so with
strobes eight cycles apart cycles 9 to 16 of sample n are cycles 1 to 8 of
sample n + 1. Every unit is used in at most eight consecutive cycles of a
sample and in no two cycles that are eight apart, so two samples never meet
on a unit when the strobes are eight or more cycles apart.

Inputs and phases
~~~~~~~~~~~~~~~~~

The canceller's residual, reference, tx_sample, index and tx_strobe, the
events and the used fields of path_cfg pass one register each that loads in
every cycle. In cycle 1 the registered strobe loads the settings with their
clamps, the events and the index into the decision's copy (see Decision),
rounds tx and x into tr, ti, xr and xi, forms the raw estimate d - e from d,
which was taken with tick, and forms the scale shift from the target. Nothing of the canceller reaches logic without a
register of the guard in between, so the route across the die gets a whole
cycle.

The guard has its own phase register, a 15-bit shift of the registered
strobe that gives ph[2] to ph[16] (ph[k] high k cycles after tx_strobe, ph[1]
being the strobe's input register). The strobe register and the phase line
take a synchronous reset. With the asynchronous reset of the canceller's
phase line they were flops of the same kind with the same inputs, and yosys
merged them in spite of the keep attribute on the regs, so one canceller flop
drove 297 loads, most of them in the guard (place and route 4). After every
synthesis ``flow/apart.py`` checks that the 16 flops of each guard are still
its own and load nothing outside it. The path reset is held for several
edges by its synchronizer, so both kinds of reset clear the same flops at the
same edges.

Products
~~~~~~~~

Multiplier A is the one MULT18X18D of the guard, with its operand and product
registers in the fabric. Multiplier B is the 12 x 12 LUT multiplier of six
radix-4 Booth rows. Both take one product per cycle and give it three cycles
later. Every slot pairs the two products whose sum is wanted, so one 25-bit
adder forms q = pA + pB in the cycle after the products and no complex product
needs a pre-adder. In slots 5 and 9 that adder subtracts pB instead, which
costs no more than the add and keeps the negation off the Booth rows.

=====  ================  ================  ==========  =====================
Slot   Multiplier A      Multiplier B      q in cycle  q
=====  ================  ================  ==========  =====================
2      tr tr             ti ti             6           pt = abs(tx)^2
3      tr tr             ti ti             7           pt, for the window
4      tr yr             ti yi             8           cr = Re(tx y*)
5      ti yr             -(tr yi)          9           ci = Im(tx y*)
6      yr yr             yi yi             10          py = abs(y)^2
7      tr tr             ti ti             11          pt, for P
8      tr xr_k           ti xi_k           12          lr = Re(tx x_k*)
9      ti xr_k           -(tr xi_k)        13          li = Im(tx x_k*)
=====  ================  ================  ==========  =====================

The slot is the cycle in which the operands are selected. yr and yi are
scaled in cycle 3 by one shifter pair, whose select is a copy of the shift
loaded in cycle 2. pt is formed three times so that the
window ring and P find it on q in the cycle they expect, which costs no
logic beyond the phases of the select. x_k for lag zero is x(n) itself, which
slots 8 and 9 take from xr and xi. In the TAPS samples of the second readout
pass slot 9 squares the two 12-bit readout windows (A re re, B im im) and
slot 8 is idle. Every operand port selects among four sources.

Meters
~~~~~~

q passes the meters in the order of the slots, so every meter update adds
one operand that is already in a register:

- pts (27 bits) adds pt less pts >> 3 in cycle 6.
- ptl adds pt in cycle 6 and pyl adds py in cycle 10, each less its own
  value >> 10. The leaks are formed ahead, pts and ptl in cycle 4 and pyl in
  cycle 8, so each update is one adder.
- In FREEZE the meters change mode with the sample (see Fast trip). Up to
  sample u + D_b - 1 ptl adds pt << 5 less ptl >> 5, and from u + D_b on ptl
  holds while pts adds pt >> 2 less pts >> 5. Both modes are taken in cycle 3
  from the count that the decision before wrote, so a leak select and an
  operand select sit in front of each adder.
- The snap writes pts << 7 into ptl at the end of cycle 11, after the
  decision that ordered it. The log unit has taken ptl in cycle 8, before the
  snap, so the next decision uses L(pts << 7) in place of L(ptl) when the
  decision before it snapped. That is the value the snapped ptl has, so the
  rise reads zero as in the model, and the looks do not arm again on the
  same rise.
- The four window sums (pt, cr, ci and py over four samples, 27 bits) share
  one adder pair as a four-entry ring that rotates in cycles 7 to 10. A
  single base register holds the entry that comes to the head next, less
  the value that will leave it. In every ring step the base plus q gives
  the new sum, and the next entry forms its base from the q of 15 ring
  steps earlier. The pt entry forms its base in cycle 10 of the sample
  before, so every update is one adder.
- That q is read from a 16-word history in distributed RAM (seven
  TRELLIS_DPR16X4), written in every ring step. Its read passes a register
  one step ahead. The RAM is not reset, so the read register is held at
  zero until 14 ring steps have passed since a reset, which gives the sums
  the zero history of a reset path.
- The magnitude of (sum cr, sum ci) takes three cycles, 10 to 12: compare and
  order the one's-complement parts, form b/2 - a/8, add it to a when
  positive.
- The steady flag compares sum py with (pyl >> 8) << 2 in cycle 11, and
  the estimate flag of FREEZE tests sum py for zero beside it.
- P adds pt in cycle 11 and the lag sums add lr and li in cycles 12 and 13.
- The saturation flag of sample n enters the eight-sample history in cycle
  8, after the decision has counted the history in cycle 6 and before a
  saturation cut clears it at the end of cycle 11.

Logarithms
~~~~~~~~~~

One log unit takes one value per cycle in cycles 7 to 13 and gives its result
three cycles later. The first stage registers the selected input, the second
finds the leading byte and the third shifts and adds the correction. The
result register loads only in cycles 9 to 15, so it keeps L(mag) after them.

=====  ===============================  ==================================
Cycle  Input                            Result in cycle of sample n + 1
=====  ===============================  ==================================
7      pts << 7                         2
8      ptl                              3
9      sum pt                           4
10     block value: P, read peak or S   5
11     G of the decision of step n      6
12     sum py                           7
13     magnitude                        8
14     none                             (the output keeps L(mag))
=====  ===============================  ==================================

The block slot takes the read peak in the sample of the last first-pass read,
S in the sample after the last second-pass read, and P in every other sample,
so L(P) is current from the second sample after a block ends. The leading-one
position of the peak leaves the second stage in cycle 12 and sets the shift s
for the first second-pass read, in cycle 5 of the next sample. Each result is
kept in its own register. The loop gain, which needs no setting, is formed as its last
log arrives, and is taken by the decision two steps after the readout ends.

Decision
~~~~~~~~

The decision of step n runs in the eight cycles 3 to 10 on the settings of
tx_strobe of sample n and the log results of sample n - 1, which arrive in
its cycles 2 to 8. Cycle 1 loads the settings with their clamps into a copy
of the decision. The next strobe reloads that copy at the end of cycle 9, so
the decision reads it in cycles 3 to 9 only. GAIN_START and ADAPT are read in
cycle 10 and pass a second register in cycle 2, where SHARE is also combined
with the scale shift. The index is kept only with its offsets of 2 and 8,
and a trip to mute takes its index in cycle 9. It reads the state that the
decision before wrote at the end of that decision's cycle 10, which is cycle
2 of this one. Every other value it reads is a register that the pipeline of
sample n - 1 wrote and that the pipeline of sample n writes only after the
decision has read it, whatever the spacing of the strobes. L(y) is used in
the cycle it arrives, so it is taken from the log unit when the strobes are
eight cycles apart and from its register after a gap. L(mag) is the last
result of a sample and stays on the log unit's output until the next
sample's first result.

=====  =================================================================
Cycle  Operations
=====  =================================================================
1      settings copy with the clamps of BULK_DELAY and ROUNDS, index plus
       2 and 8 (no state is read yet)
2      second copy of GAIN_START and ADAPT, SHARE', the FREEZE thresholds
       with an estimate
3      path sequence: count, state, events, bulk-delay compare; ramp cap
       min(TARGET, cap); transmit-limit hold-off count and its snap
       compare; the FREEZE flag (meters past sample u + D_b), the
       bulk-delay band and the meter modes of this sample; gain equal to
       GAIN_START
4      rise = L(pts << 7) - L(ptl), X_t = L(ptl) - 8192 + TX_LIMIT,
       ramp direction, the arming threshold, the FREEZE snap
5      arm (rise above the threshold), max(rise, CUT_MIN), RHO - L(t),
       SHARE' - L(t) with SHARE' = SHARE + 512 s - 4096 from cycle 2, ramp
       step G +- GAIN_STEP; the next count and its compare with D_b
6      looks, X_c = max(rise, CUT_MIN) + margin, X_i = loop + margin,
       saturation count, X_s = 512 + margin or X_t as the saturation
       trip picks, ramp overshoot against the cap
7      W_c = H - X_c and W_i = H - X_i with H = 2 L(G) - 4, pick of
       X_i or the excess of cycle 6 and W = H - X of it with its
       CUT_MAX test, floor = RHO - L(t) - L(y), share sum with L(y),
       2 L(G) - loop
8      correlation check 2 L(mag) + floor >= 0, share sum + 2 L(G) >= 0,
       steady and non-zero flags, ISOLATION saturated
9      the check picks the correlation word, the other cut word or, when
       no cut is taken, the cap word W_i, which takes its mantissa; the
       mute and the cause, the index of a trip to mute
10     the one exponent shifts the picked word, gain select (keep, start,
       cut, ramp), the cap is loaded, the state is written, and an
       estimate restart is ordered
11     the snap and the saturation clear are written; outputs, status
       words and alarm_pin are loaded in cycle 3 of the next sample, which
       is this cycle when the strobes are eight apart
=====  =================================================================

Every cut is formed as floor((2 L(G) - 4 - X)/2), which equals
L(G) - ceil(X/2) - 2, so W = H - X with H = 2 L(G) - 4 serves every cause
and the cap. The words are ready before the check, which only picks one.
One exponent serves the cut and the cap. When a cut is taken, the cap that
the same decision loads is wrong, but it is never read: every cut holds the
ramp until the next estimate, and that estimate loads a new cap.

The causes take effect in a fixed order, as in the model:

1. an isolation cut, when an estimate arrives with an excess and G is not zero;
2. the correlation trip, when a look fires;
3. the saturation trip;
4. the transmit limit;
5. the ramp.

The looks, the snap, the saturation clear and the hold-off count are worked out
in cycles 3 to 7 for both outcomes of the check and written in cycle 10 with
the enables of the cause that was taken. An isolation cut leaves the looks and
the hold-off count as they were, and a cut by the correlation trip leaves the
hold-off count.

The hold count runs up from zero to D_b + 31 in MUTE and to 2 (D_b + TAPS)
+ 31 in FREEZE. Both ends are kept beside D_b, so the path sequence in cycle
3 holds no adder behind its event tests. The count's next value and its
compare with D_b, which sets the meter modes, are formed in cycle 5 and
written back beside the count. The bulk-delay compare uses a register that holds the pending value,
or D_b when none is pending.

The restart order leaves the decision at the end of cycle 10. The estimate
takes it in cycle 3 of the next sample, which drops that sample, and applies
the restart values in cycle 3 of the sample after it. The sample that ordered
the restart has finished its own advance (cycle 9), so the restart values
always win. Only its lag-sum writes in cycles 12 and 13 follow, to a block
that the restart discards.

Block RAM
~~~~~~~~~

The lag sums of both banks, real and imaginary parts at separate addresses
(4 TAPS words of 35 bits), and the reference history (32 words of 24 bits) share
one DP16KD of 512 x 36. Port A only reads and port B only writes.

=====  =====================================  ===========================
Cycle  Port A read                            Port B write
=====  =====================================  ===========================
4      readout part re (finished bank)
5      readout part im
6      history x(n - k)
7                                             history x(n)
10     lag sum re (bank in progress)
11     lag sum im
12                                            lag sum re
13                                            lag sum im
=====  =====================================  ===========================

Every read has the registered output. The port A reads of a sample fall in
cycles 4 to 11 and the port B writes in cycles 7 to 13, so neither port is
asked twice in one cycle for any strobe spacing of eight or more. A read and
a write meet in one cycle only when the next sample's readout reads the
finished bank while this sample writes the bank in progress, and those are
different addresses. The memory therefore declares read-during-write a
don't-care, and the unit testbench must flag any cycle in which both ports
address one word. In the first round of a block the output register is
cleared for the two lag-sum reads, which replaces per-lag valid flags. The
readout part is shifted into its 12-bit window over two cycles, takes the OR
of the first pass in cycles 6 and 7, and is squared in slot 9. The last lag
and the block end are compared in cycle 8, with ROUNDS from the decision's
copy of the settings, and the lag, round and bank advance in cycle 9. The
address, the first-round flag and the block end of the sample are latched in
cycle 8 and serve its lag-sum reads and writes. The next sample's readout reads
therefore both address the bank that the block end has just finished, at any
strobe spacing.

The lag sums pass the same fabric register after the block RAM output as
the readout parts. It takes the sum read in cycle 10 at the end of cycle 11
and the one read in cycle 11 at the end of cycle 12, and it is cleared at
those two edges in the first round of a block. The readout uses the register
in cycles 6 and 7, which never meet cycles 11 and 12 of another sample at a
strobe spacing of eight or more. The 35-bit add of lr or li feeds the write data in the
write cycle.

Register widths
---------------

======================  =====  ==============================================
Register                Bits   Reason
======================  =====  ==============================================
tr, ti, xr, xi, yr, yi  12     operands
q                       25     sum of two products of 12-bit operands
pts                     27     8 pt at most, pt < 2^23
ptl, pyl                34     1024 pt at most
window sums             27     four q, signed
q history               25     16 words of distributed RAM, q of 15 steps back
magnitude               27     at most 1.5 times the larger part
P                       38     TAPS x 1024 pt at most (TAPS <= 31)
lag sums                35     1024 rounds of a 24-bit product, signed
read peak               24     bits 34..11 of the one's-complement parts
S                       28     2 TAPS squares of 12-bit parts (TAPS <= 31)
log results             16
loop, excesses, words   20     signed 1/256-octave values
gain_acc                24     Q8.16
gain cap                16     Q8.8
round                   10     clamped to 1023 by the block end
count                   11     2 (480 + TAPS) + 31 at most, in FREEZE
transmit-limit wait     11     1,056 at most
looks                   4
======================  =====  ==============================================

About 2,700 flip-flops hold these, the pipeline and the input and settings
registers (see Resources and timing). The whole-design placement is limited
by lone flip-flops, which must find a slice whose clock, LSR and CE match
their own, so the guard avoids registers that only copy another one where
the schedule allows it.

Resources and timing
--------------------

The guard keeps one MULT18X18D and one DP16KD. The requirements' table gives
the four guards 3,600 LUTs (900 each), one multiplier each and no block RAM,
so the block RAM of the isolation estimate is four beyond that table. The
table's figures are estimates, and the design is neither padded nor cut to
meet them. The field image needs about 5,600 LUT4 less than it has, and the
guard is its largest margin, so we aimed at about 2,000 per guard and needed
at most about 2,700.

All LUT figures count LUT4 plus two for each CCU2C, the weighting of
``flow/netlist.py``, from the synthesis of ``make guard-ooc``
(``synth_ecp5 -nowidelut``). This redesign brought the guard from 4,115 at
9bf18b2 to 3,827 at 271bfdf (2,431 LUT4, 698 CCU2C, 3,154 flip-flops). Both
the aim of 2,000 and the fit limit of 2,700 are missed, by 1,827 and 1,127.
In the field synthesis (TAPS 26, IMAGE 1, target
``build/flow/field/synth/repeater_top.json``) with the RTL of 271bfdf, the four
guards take 15,126 against 16,581 before, and nextpnr packs the image into
76,845 of 83,640 logic cells (91 %) against 78,588. Placement of the field
image was not run.

Where the cells go was measured by removing one part at a time and
synthesizing again. A part is removed by holding the flag that enables it
low, so yosys also drops every cell that only that part reads. The rows
overlap a little and do not add up to the total.

===========================================================  =======  =======
Part removed                                                 9bf18b2  271bfdf
===========================================================  =======  =======
Multiplier B with its operand selects                        610      570
Correlation check (magnitude, share, steady, their logs)     408      257
Readout, loop gain, isolation cut, cap and ramp              584      506
Ramp alone                                                   353      250
Transmit limit                                               32       20
Saturation trip                                              79       52
Whole guard                                                  4,115    3,827
===========================================================  =======  =======

The changes and what each step gave:

- the fast trip correlates tx instead of e, P takes the transmit power, and
  one exponent serves the cut and the cap: 4,115 to 3,759 at e49e16d. The
  residual's shifter pair and its select went, every multiplier port now
  selects among four sources instead of seven, and two mantissas and two
  shifters went. The share compare of that commit was unsigned and always
  true, so yosys removed about 86 cells of the share test from this figure;
- the protection fixes of this design (the FREEZE snap and threshold, the
  limit's snap and the cut bias) added 54;
- ISOLATION is formed from 2 L(G) - loop with the constant on its top nine
  bits, and one CUT_MAX test follows the pick of the excess (77 less,
  3,736 at a85a14c);
- the signed share compare added the 86 back (3,822 at e6bc1e9), and both
  mantissas in cycle 8 added 5 (3,827 at 271bfdf).

The remaining cells are arithmetic that every sample needs. We measured or
counted these options and did not take them:

- a floor instead of rounding for the 12-bit copies saves 38 and raised the
  false cuts (see Arithmetic);
- a readout in one pass, with the shift taken from the bit length of P and
  saturated parts. Removing the first pass alone gives 166 less. We modelled
  it, and the start-up in the shared loop then reached the target on 3 of 6
  seeds (1 to 6, exponential profile) against 5 of 6, each miss after a
  correlation trip, so it was not taken without a closer look;
- 8-bit copies of tx and y for the correlation products on an 8 x 8
  multiplier B. With P from pt the products are pt, cr, ci, py, lr and li,
  twelve per sample against eight slots of multiplier A, so B cannot go;
- sharing adders across the eight cycles of a sample. On this device a
  two-way select of an operand costs a LUT4 per bit, as much as the adder
  bit it saves, so sharing gains nothing unless the operands are common;
- a ramp on fewer adders (cap less G, then one overshoot test and one step)
  counts to about 13 less than the present six, since the select of the
  step's sign costs what the adders save.

Flip-flops
~~~~~~~~~~

The 26-tap field image did not leave the placer's strict legalisation,
which places lone flip-flops last, each in a slice whose clock, LSR and CE
match its own. We therefore removed the guard's flip-flops that only held a
copy or a history:

- the q history of the window sums is a 16-word distributed RAM instead of
  a 13-stage shift register;
- the window ring keeps one base register instead of one per entry;
- the decision reads one settings copy, loaded with its clamps at the
  strobe, and only GAIN_START, ADAPT and SHARE have a second register;
- the lag sums take their operand from the register after the block RAM,
  which the readout also uses;
- the index is kept only with its offsets, and a trip to mute takes its
  index in cycle 9.

The RTL stayed bit-exact with the model at every step. The figures are from
``make guard-ooc`` (seed 1):

=======  ===========================  =====  =====  =====  ========  =======  ======
Commit   Change                       FF     LUT4   CCU2C  Weighted  DPR16X4  MHz
=======  ===========================  =====  =====  =====  ========  =======  ======
f161956  before                       3,154  2,431  698    3,827     0        173.28
a89b4ba  q history in RAM             2,862  2,453  700    3,853     7        164.83
a4dff9b  one settings copy            2,758  2,450  699    3,848     7        165.43
e4cea03  one ring base, shared        2,696  2,422  698    3,818     7        165.62
         register after the RAM
fb7e571  product register in the      2,674  2,416  700    3,816     7        175.07
         MULT18X18D, cycle-6 pick
175349b  index with its offsets only  2,658  2,406  698    3,802     7        169.81
8d020b6  product register back in     2,681  2,411  699    3,809     7        168.21
         the fabric
=======  ===========================  =====  =====  =====  ========  =======  ======

The product register in the MULT18X18D saved about 23 flip-flops out of
context. 8d020b6 took it back after a field synthesis of fb7e571 with the
``guard_dsp.v`` of e4cea03 had packed into 535 fewer logic cells than fb7e571
itself. The field synthesis of 8d020b6 then packed into only 42 fewer, so
the difference lies within the variation of the whole-design synthesis, in
which units whose RTL did not change moved by up to 95 LUT between runs.
The output register can therefore be taken again.

nextpnr counts 4,167 logic cells and 7 RAM write cells for the guard at
8d020b6 against 4,143 and none at f161956. Its flip-flops use 50 control
sets (distinct clock, LSR and CE with their modes) against 47. In the field
synthesis at 8d020b6 the four guards hold 10,741 flip-flops against 12,618
at 271bfdf, which has the same guard RTL as f161956. The whole image holds
59,064 against 60,951, and nextpnr packs it into 77,470 logic cells against
76,845. Placement of the field image was not run.

Out of context at 164 MHz (``make guard-ooc``, nextpnr-ecp5 with
``--placer static``) 8d020b6 reaches 168.21, 169.84 and 170.74 MHz on
seeds 1 to 3. e4cea03 failed seed 3 at 161.00 MHz (164.58 on seed 2), on a path inside
the tests of cycles 4 to 7 through a carry chain, with 1.65 ns of logic and
4.56 ns of routing. The longest chain we found there was the pick of the
isolation, saturation or transmit excess in front of the CUT_MAX compare of
cycle 7. We took one LUT level off it by picking the saturation or transmit
excess in cycle 6 (fb7e571).

At f161956 (the same guard RTL as 271bfdf) seeds 1 to 3 reached 173.28,
164.96 and 179.34 MHz, and 9bf18b2 gave 178.16 MHz on seed 1. Seed 2 there
ended at the scale shifter of y, which its shift register reaches through
4.59 ns of routing (1.48 ns logic). At e6bc1e9 the pick of the cut word sat
in front of the mantissa in cycle 9, and seeds 1 and 3 ended there (156.45
and 154.39 MHz, 170.56 MHz on seed 2).

Once the estimate covered TAPS lags, the same shifter path set the worst
path of seed 3 at 26 lags (156.30 MHz) and of seed 1 at 24 lags (162.89 MHz),
with 2.34 and 1.57 ns of routing from the shift register, which also feeds
the share sum. The shifter pair now reads a copy of the shift loaded in
cycle 2, and the guard then reaches 166.25 to 177.65 MHz on seeds 1 to 3
at both lag counts. The FREEZE snap takes the compare of the hold count
with nine, registered in cycle 3 beside the FREEZE end test, instead of
a compare with ten behind the 11-bit incrementer. With the FREEZE test the
guard reaches 164.93, 172.21 and 179.18 MHz on seeds 1 to 3 at 26 lags and
180.60, 169.38 and 172.59 MHz at 24 lags (6866bad). The cleared-taps
threshold first pulled seeds 1 and 2 below 164 MHz, on the hold count's
compare with D_b and on a threshold select in front of the arm compare. The
count's next value and that compare are now formed in cycle 5, and cycle 4
picks one threshold from registers: 174.25, 173.85 and 175.50 MHz at 26
lags and 168.01, 175.81 and 177.78 MHz at 24 lags (a85d23c,
``runs/guard/ooc-26-timing.rst``).

Verification
------------

``make guard-model`` runs the model tests and ``make guard-sim`` the unit
testbench. The testbench drives the RTL guard with streams that the model
wrote in a closed loop and compares the gain, the controls, the bulk delay and
the three status words after every sample. ``tb/unit/guard/trip_stats.py``
counts the fast trip's detections and false cuts over many seeds.

=========  ========  =======================================================
Case       Samples   Contents
=========  ========  =======================================================
sequence   4,000     reset, slip, clock loss, rejoin, bulk-delay change,
                     host mute, second reset
resets     4,000     a path reset in each cycle of a sample, 1 to 3 cycles
                     long, with the tick right after
rounds     26,500    ROUNDS lowered above and below the round in progress
                     and raised, within 8 to 10
step       16,000    settled at I + 10 dB, +6 dB feedback step at
                     BULK_DELAY 8, which the guard takes as 9
burst      16,000    idle at noise, wanted burst 40 dB up
limits     4,000     saturation trips, transmit limit, trips to mute
settings   4,000     the limits stream with two sets of trip, margin and
                     ramp settings taken in turn at every sample
startup    20,000    shared closed loop from zero taps, ramp towards I + 10,
                     loop of nine samples
freeze     4,000     seven starts with cleared taps from a path reset, four
                     10 dB above the isolation (D_b 92, 20, 41 and 9) that
                     FREEZE cuts in time and three 10 dB below, of which
                     D_b 31 and 46 are cut in FREEZE and 120 keeps its gain
=========  ========  =======================================================

The clamp of ROUNDS to 8 means that the sequence, resets, limits and
settings cases, which ask for ROUNDS 2 or 3, finish no isolation block
within their 4,000 samples, so they no longer reach the ramp or an isolation
cut. The rounds, step, burst and startup cases do.

The block RAM collision plant runs on the rounds case, because only a case
that ends blocks reads a finished bank beside a lag-sum write. No case
reaches a look in which the share test alone decides (counted on the model
for the step, burst, limits, settings and startup streams, and for the step
stream with a feedback step of x4 and x10). An unsigned compare that held the
share test true passed every case, and only the lint found it.

The model tests cover the start hold, the path sequence and its events, the
correlation trip on a +6 dB step over six seeds against the bound of sample
s + 12, no cut on a 40 dB burst, the start-up in the shared closed loop, a
ROUNDS write below the round in progress and the ramp from a zero gain. The
protection tests below each failed on the model before this change:

================================================================  ===========================
Test                                                              Model before
================================================================  ===========================
``test_bulk_delay_clamps_to_nine``                                8
``test_cut_never_raises_the_gain``                                6,634 gains raised by 1 LSB
``test_every_rounds_leaves_a_cancelled_path_alone``               cut at ROUNDS 2 to 7
``test_transmit_limit_holds_within_one_db``, seeds 2 and 3        -21.5 to -22.0 dBFS
``test_freeze_protects_cleared_taps_with_start_above_isolation``  clipped, no cut
``test_freeze_keeps_a_start_below_isolation``                     passed
================================================================  ===========================

The shared loop and the step tests run the loop at nine samples, the new
minimum. Four of them are listed misses (strict expected failures):

- the +6 dB step with seeds 4 and 6 is cut at s + 14 and s + 13, after the
  bound of s + 12, because none of the first eight looks is coherent;
- the step in the shared loop is cut at sample 9 (direct profile) and 12
  (exponential profile) after the step, against the aim of 8.

The model before this change gives the same two step figures at nine
samples. The start-up test, a listed miss at eight samples, now passes and
is a plain test. Results are recorded in ``runs/guard``.

Status
------

The model and the RTL implement this design. ``make guard-sim`` compares them
sample by sample on every case and spacing of the verification table, and it
passes with the block RAM and reset checks and their three planted faults.
The open items are:

- the LUT count, 3,809 per guard at 8d020b6 against the fit limit of about
  2,700 and the aim of 2,000 (see Resources and timing); the FREEZE test
  added about 160 more per guard (2,553 LUT4 and 715 CCU2C at 26 lags on
  44b922e), and the field image at 89% leaves strict legalisation on half
  of its seeds;
- with cleared taps the FREEZE test also cuts many stable starts, most of
  them below D_b 64 (see Fast trip);
- the fast trip still sees only a rise along y in RUN, so a new reflector
  outside the taps that the canceller has learned is caught only by the
  isolation estimate, the saturation trip or the transmit limit;
- the four listed misses of the model tests and the share test that no unit
  case decides (see Verification);
- the review findings that this design does not fix, which the known issues
  of the README list.
