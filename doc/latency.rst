Receive alignment and latency
=============================

Each receive port writes complete samples into a 16-sample elastic buffer in
its own clock. rx_align releases one sample per path tick in clk_cxl. The tick
is placed a fixed number of cycles after the sample becomes visible, so the
pin-to-pin latency is one constant for a given arrival phase and does not change
across resets.

Arrival phase and wrap edge
---------------------------

The buffer flips a sample toggle with every write. rx_align takes this toggle on
four edges: the rising and falling edges of clk_cxl (0 and 180 degrees) and of
clk_txfwd (90 and 270 degrees). After retiming into clk_cxl the four bits form a
thermometer code, and the number of samplers that already see the new value
gives the quarter of the clk_cxl cycle in which the toggle arrived.

Timing is taken from one sampler only, the wrap edge. A sample is seen at the
first wrap edge after its arrival, so the latency wraps by one cycle where the
arrival crosses that edge. A new wrap edge is chosen at least 90 degrees from
the arrival and a stored one is kept while it stays at least 45 degrees away
(1 ns). That keeps its sampler out of metastability and makes the visible cycle a
fixed function of the arrival.

A two-phase detector cannot do this. An arrival 100 degrees after the clk_cxl
edge and one at 350 degrees produce the same pair of 0 and 90 degree samples,
but only the first is safe to take on the next rising edge.

The choice is made as follows:

- We collect the quarter of 16 consecutive arrivals in a histogram and take
  the estimate in 45 degree steps. A quarter that holds all arrivals gives its
  centre. When a neighbour holds at least four, the estimate is their common
  boundary, which is what jitter around a sampling edge looks like.
- With no stored choice, the wrap edge is the sampling edge opposite the
  estimate, 135 or 180 degrees from it.
- The choice is stored in flops that no reset clears, and it is restored before
  every later alignment. It is replaced only if the new estimate lies closer
  than 90 degrees to it, and ``align_status`` then shows the change.
- ``align_cfg`` can force the wrap edge or make the next alignment forget the
  stored one.

Alignment
---------

After a path reset, a slip or a rejoin, rx_align holds the receive domain in
reset for 16 cycles, waits for two arrivals spaced 7 to 9 cycles apart, measures
16 arrivals and takes the wrap choice. At the next wrap-edge event it presets the
tick counter and reads the write pointer through its Gray synchronizer three
cycles later. The first tick releases the sample two behind the one just seen,
so every sample is released 21 cycles after its wrap-edge event. rx_sample is
zero while rx_ready is low, except in the slot of a sample with a wrong frame
lane (see below).

The samplers and phase_vec are placed beside the receive clock pad, while the
tick logic sits near the canceller, so the retimed arrival bits pass one more
register (``phase_pipe``) after ``phase_sync`` before any logic. rx_align
therefore sees every event a cycle late and makes up for it: the tick counter
is preset one step further, the write pointer is read two cycles after the
late event, and the measured release wait counts the extra cycle. Ticks,
releases, the release wait and the latency are those of the event at
``phase_sync``, so the register adds no cycle to the latency table below.

The canceller, the solver feed and the guard run a fixed schedule of eight
cycles per tick, so the tick never runs with another interval:

- After a reset of the receive side or a clock loss there is no tick until the
  first alignment, which starts the tick counter on its aligned phase.
- After a slip the ticks keep their phase, with zero samples, until rx_align
  has realigned. If the aligned phase is the one already running (a frame
  error, for example), the path goes on and the canceller keeps its
  coefficients.
- A sample with a wrong frame lane is not written to the buffer. Its slot
  releases an older word of the buffer with rx_ready already low, and the
  slots after it release zero. The guard mutes the path from the second
  sample after the error, and the rejoin restarts the path sequence.
- If the tick has to move, rx_align stops the ticks and raises ``restart`` six
  cycles later. A last tick can still be issued on the edge that sees the
  event, and its ``tx_strobe`` is taken five edges after it, so the wait
  keeps that strobe clear of the asynchronous reset. clock_reset asserts the
  path reset of the canceller, solver and guard from ``restart``, as for a
  clock loss, and leaves the receive side alone. The request is held for 8
  cycles, because the reset is asserted asynchronously, and is dropped once
  the path reset is seen. Ticks resume on the new phase in the first tick
  slot after the path reset has been released.

A slip or rejoin therefore restarts the path whenever the tick moves, and the
coefficients, the correlation window and the gain ramp start again from zero,
as after a path reset. Keeping them would need the canceller, solver and guard
to absorb a short sample, which their fixed schedules cannot do. We measured
what happens otherwise: the drift case with a receive clock at -8000 ppm left
the model 65 samples after its first relock and later read handoff entries 16
samples stale. rx_align itself keeps the alignment that it has just taken,
which is the one that a fresh alignment with the stored wrap edge would give,
so the latency after a restart is the same constant. A slip that comes from
wander moves the tick unless the arrival has by then moved by a whole number
of samples.

Latency
-------

We count the latency from the rx_clk edge of the first bit of sample n at the
receive pins to the forwarded-clock edge of the first bit of tx(n) at the
transmit pins, in clk_cxl cycles of 8.138 ns.

=================================================  ==================  =============
Step                                               Cycles              Source
=================================================  ==================  =============
Last nibble of the sample at the pins              7                   format
IDDR output                                        1                   IDDRX1F
Capture register after the IDDR                    1                   rx_port
Word assembly register                             1                   rx_port
Buffer write, sample toggle flips                  1                   rx_elastic
Toggle to the retimed wrap-edge sample             0.125 to 1.625      wrap choice
Three register stages to the event                 3                   rx_align
Event to release, two samples behind               21                  rx_align
Receive pins to the tick register of rx_align      35.125 to 36.625
Pipeline across the die, receive side              2                   top
Subtract and regenerate (CXL_LATENCY)              4                   canceller
Pipeline across the die, transmit side             2                   top
Serializer register                                1                   tx_port
Frame start at the pins, ODDRX1F                   1                   tx_port
Forwarded clock, 90 degrees                        0.25                tx_port
Simulated pin to pin                               45.375 to 46.875
Input buffer, clock insertion and output buffer    at most 1           assumed
Pin to pin                                         at most 47.875
=================================================  ==================  =============

The row for the wrap choice follows from the rule above. With the wrap edge at
least 45 degrees from the arrival, the toggle reaches the retimed sample 0.125
to 0.875 cycle later for a 0 degree wrap edge, and 0.75, 0.5 or 0.25 cycle more
for 90, 180 or 270 degrees, because those samples are retimed at the next rising
edge. For a fixed wrap edge the
latency stays inside one cycle as the arrival phase moves. The last row but one
is an assumed figure, because the input and output buffer and clock-tree delays
are not reported by the tools for these paths.

``tb_rx_path`` (``make io-sim``) measured the receive pins to the sampling
edge after the tick at 36.46 to 37.25 cycles over eight arrival phases, one
cycle more than the tick register row, and ``tb_tx_port`` measured 1.25 cycles
from the edge that takes the strobe to the first forwarded-clock edge. The
limit of 0.5 us is 61 cycles, so the aligned latency leaves 13 cycles.

The top-level testbench takes the time of a receive sample a quarter cycle
before the receive clock edge of its first bit, and the time of a transmit
frame at the rise of the frame lane, a quarter cycle before the forwarded clock
edge of its first bit. The two offsets cancel, so its figure is the simulated
pin-to-pin row. It measured 372.3 to 380.5 ns at lock (45.8 to 46.8 cycles)
over every case of run B in ``runs/io/alignment_restart.rst``. The earlier figure of
409 to 417 ns came from the stand-in of ODDRX1F, whose falling-edge register
put a zero-width pulse on the frame lane at the end of every frame. The
transmit sink took that pulse as the frame start, 4.5 cycles late.

Wander tolerance
----------------

rx_align compares each new arrival with its aligned position. The release
wait, the number of cycles from the wrap-edge event of a sample to its release,
is 21 at alignment and changes by one each time the arrival crosses the wrap
edge.

==========  =========  ==========  ===========================================
Direction   Accepted   Slip when   Bound
==========  =========  ==========  ===========================================
early       13 cycles  wait > 34   latency below 46 + 1 + 14 = 61 cycles
late        12 cycles  wait < 9    release at least 9 cycles after the event
==========  =========  ==========  ===========================================

The bound follows from the wrap-edge row of the latency table. Let v be the
time from the arrival to the wrap edge, in cycles. The row is v plus 0, 0.75,
0.5 or 0.25 cycle for a wrap edge at 0, 90, 180 or 270 degrees, and v lies
between 0.125 and 0.875 at lock. Early drift by d cycles adds d to the
latency and floor(v + d) wrap-edge crossings to the release wait, so the slip
comes once v + d reaches 14. Up to then the latency stays below
45.25 + 0.75 + 14 = 60 cycles simulated (488.3 ns), and below 61 cycles
(496.4 ns) with the assumed buffer delays. Every arrival is accepted for at
least 13.125 cycles of early drift, which we state as 13. A limit of 14 would
accept up to 62 cycles. The top-level drift cases agree with the bound: path 2
of ``drift_beyond`` reached 487.8 ns just before its slip, and path 0 of
``drift_limits`` reached 474.0 ns after 12.5 cycles of early drift.

Early wander makes each sample wait longer, so the early limit is set by the
latency bound and not by the buffer, which would hold 13 samples. A slip mutes
the path, counts in SLIP_COUNT, holds the receive domain in reset and realigns
rx_align with the stored wrap edge, so the path comes back at the latency of
the aligned window, after a restart if the tick moved. A buffer that runs
empty mutes the path at once and counts as a slip only if the receive clock is
still present four ticks later. Otherwise the clock monitor reports a clock
loss and no slip is counted.

We did not shorten the latency. The release wait of 21 cycles is what lets
the buffer absorb 12 cycles of late wander with 9 cycles kept between the
wrap-edge event and the read. Any cycle taken off the wait comes off the late
tolerance, and a whole sample off the read point, the only step that would
move the latency without new logic, would leave 4 cycles of late tolerance.

Minimum bulk delay
------------------

The reference of received sample n is x(n) = tx(n - D_b), and it must have left
the transmit pins before sample n reaches the receive pins. A sample counts as
sent once the last bit of its frame has left, which is 7.75 cycles after the
forwarded-clock edge of its first bit. Samples arrive every 8 cycles and the
first bit of tx(m) leaves L cycles after sample m arrived, so

    8 (n - D_b) + L + 7.75 <= 8 n,  that is  D_b >= (L + 7.75) / 8.

The largest latency that rx_align accepts before a slip is just below 61
cycles, so D_b >= 68.75 / 8 = 8.6 and the smallest legal bulk delay is 9
samples. This is the lower clamp of BULK_DELAY from the field image on. At
D_b = 9 the bound allows up to 64.25 cycles, so a later change that lengthens
the pipeline by more than 3 cycles must raise the clamp or shorten the early
limit.

Release 1.0, the golden image, clamps at 8. Its derivation counted a sample
as sent once its first bit had left, which allows up to 64 cycles at D_b = 8.
With the last bit it covers 56.25 cycles, about 9.5 cycles of early wander
after a lock at 46.8 cycles, against the 13 that rx_align accepts. The golden
image is not rebuilt, so it keeps that clamp and that limit.

Status and settings
-------------------

``align_status`` is the ARRIVAL register (0x12).

=======  ==========================================================
Bits     Meaning
=======  ==========================================================
2:0      arrival estimate of the last alignment, 45 degree steps
4:3      wrap edge in use: 0, 90, 180 or 270 degrees, changed only at
         the next alignment
5        a wrap choice is stored
6        the last alignment replaced the stored choice
7        ALIGN_CFG[2] as written
10:8     margin between estimate and wrap edge, 45 degree steps
15:11    release wait at alignment, 21 cycles
23:16    drift of the last arrival, cycles, two's complement, early positive
27:24    buffer fill seen at the last tick, samples
29:28    quarter of the last arrival
30       aligned and releasing (rx_ready)
31       receive clock lost
=======  ==========================================================

The top level fills the other receive-side status bits. STATUS (0x10) is the
guard's word with bit 2 set from rx_ready, bit 4 while the path is in reset,
bit 5 from clock_lost and bit 6 from the canceller's tag_error. SLIP_COUNT
(0x11) is ``slip_count`` of rx_align, which counts slips and saturates. Only
the reset of the receive side clears it (RUN cleared, datapath or global
reset), so a clock loss or a restart keeps it. rx_path's outputs reach the
canceller and guard through two register stages for the crossing of the die,
and the canceller's outputs reach tx_port through two more.

``align_cfg`` is the ALIGN_CFG register (0x0A). Its reset value of zero selects
the automatic choice.

=======  ==========================================================
Bits     Meaning
=======  ==========================================================
1:0      wrap edge to force: 0, 90, 180 or 270 degrees
2        force the wrap edge of bits 1:0
3        forget the stored wrap choice at the next alignment
=======  ==========================================================

Verification
------------

``make io-sim`` runs ``tb_rx_path`` with 0.25 ns of peak jitter on the receive
clock. Every released sample is checked for order and content, every tick
outside the path reset must follow the one before by exactly eight cycles, and
SLIP_COUNT must equal the slips seen since the last reset of the receive side.
The bench models the path reset of clock_reset, which follows ``restart``. A
planted dropped sample and a planted extra tick each make the bench fail.
The results below are from ``make io-sim`` at commit 834dd81.

=============================================  ==============================
Case                                           Result
=============================================  ==============================
100 and 350 degrees, 5 resets each             same latency to 0.5 ns
0, 2, 358, 90, 180, 272 degrees, 3 resets      same latency to 0.5 ns
receive clock near every sampling edge         no false clock loss
wander to -13 and +12 cycles and back          no slip, no restart, 4,481
                                               samples in order
wander beyond the early and the late limit     one slip and one restart each,
                                               rejoin on the aligned window,
                                               SLIP_COUNT 2 after both
clock stopped for 3,000 cycles                 loss after 28 cycles, no slip,
                                               no restart, rejoin on the
                                               aligned window
frame inverted for one sample while aligned    one slip, no restart, rejoin on
                                               the aligned window
every tick outside the path reset              6,844 ticks, none off the
                                               eight-cycle grid
ALIGN_CFG forcing 270 degrees, written in the  forced edge taken, and the
first cycle after a reset ends                 stored one back after the next
                                               reset
=============================================  ==============================

With ``phase_pipe`` and the restart wait, ``make io-sim`` passes, and
``tb_rx_path`` gives the same figure for 41 of its 43 latency measurements as
the rx_align of d8a1aae, at 36.51 to 37.25 cycles. The two others are the
rejoins after a slip, which move within their cycle (36.45 to 36.53 cycles
after the early slip and 36.70 to 36.75 after the late one), because the slip
is seen a cycle later and the realignment meets other jitter. Every top-level
case of ``make sim`` passes, and the pin records and register accesses of
``traffic``, ``drift_within``, ``drift_limits`` and ``coincidence`` equal those
of d8a1aae (``tb/top/compare_pins.py``). ``drift_beyond`` parts from them at
its first restart. Without the restart wait, ``drift_beyond`` failed, because
path 2 logged the strobe of its last sample on the edge where the path reset
rose.

tb_tx_port also resets the port in traffic and checks that the forwarded clock
keeps running and the frames resume. The same cases in the top-level testbench
are not part of this table.
