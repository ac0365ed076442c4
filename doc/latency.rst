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
so every sample is released 21 cycles after its wrap-edge event. Ticks run
throughout, and rx_sample is zero while rx_ready is low.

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
Tick register to the canceller's sampling edge     1                   rx_align
Receive pins to the canceller input                36.125 to 37.625
Pipeline across the die, receive side              2                   top
Subtract and regenerate (CXL_LATENCY)              4                   canceller
Pipeline across the die, transmit side             2                   top
Strobe to the first bit, ODDRX1F                   1                   tx_port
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

``tb_rx_path`` (``make io-sim``) measured the receive pins to the canceller
input at 36.51 to 37.23 cycles over eight arrival phases, and ``tb_tx_port``
measured 1.25 cycles from strobe to the first forwarded-clock edge. The limit of
0.5 us is 61 cycles, so the aligned latency leaves 13 cycles.

Wander tolerance
----------------

rx_align compares each new arrival with its aligned position. The release
wait, the number of cycles from the wrap-edge event of a sample to its release,
is 21 at alignment and changes by one each time the arrival crosses the wrap
edge.

==========  =========  ==========  ===========================================
Direction   Accepted   Slip when   Bound
==========  =========  ==========  ===========================================
early       13 cycles  wait > 34   latency of 47.875 + 13 = 60.875 <= 61 cycles
late        12 cycles  wait < 9    release at least 9 cycles after the event
==========  =========  ==========  ===========================================

Early wander makes each sample wait longer, so the early limit is set by the
latency bound and not by the buffer, which would hold 13 samples. A slip mutes
the path, counts in SLIP_COUNT, holds the receive domain in reset and realigns
rx_align alone with the stored wrap edge, so the path comes back at the latency
of the aligned window. A buffer that runs empty mutes the path at once and
counts as a slip only if the receive clock is still present four ticks later.
Otherwise the clock monitor reports a clock loss and no slip is counted.

Minimum bulk delay
------------------

The reference of received sample n is x(n) = tx(n - D_b), and it must have left
the transmit pins before sample n reached the receive pins. Samples arrive every
8 cycles and tx(m) leaves L cycles after sample m arrived, so

    8 (n - D_b) + L <= 8 n,  that is  D_b >= L / 8.

The largest latency that rx_align accepts before a slip is 61 cycles, so
D_b >= 61 / 8 = 7.6 and the smallest legal bulk delay is 8 samples. This is the
lower clamp of BULK_DELAY. The bound would allow up to 64 cycles at D_b = 8, so
a later change that lengthens the pipeline by more than 3 cycles must raise the
clamp or shorten the early limit.

Status and settings
-------------------

``align_status`` is the ARRIVAL register (0x12).

=======  ==========================================================
Bits     Meaning
=======  ==========================================================
2:0      arrival estimate of the last alignment, 45 degree steps
4:3      wrap edge in use: 0, 90, 180 or 270 degrees
5        a wrap choice is stored
6        the last alignment replaced the stored choice
7        the wrap edge is forced by ALIGN_CFG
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
(0x11) counts slip pulses and saturates. It is cleared by the reset of the
receive side, so a clock loss does not clear it. rx_path's outputs reach the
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
clock. Every released sample is checked for order and content, and a planted
dropped sample makes the bench fail.

=============================================  ==============================
Case                                           Result
=============================================  ==============================
100 and 350 degrees, 5 resets each             same latency to 0.5 ns
0, 2, 358, 90, 180, 272 degrees, 3 resets      same latency to 0.5 ns
receive clock near every sampling edge         no false clock loss
wander to -13 and +12 cycles and back          no slip, 4,481 samples in order
wander beyond the early and the late limit     one slip each, rejoin on the
                                               aligned window
clock stopped for 3,000 cycles                 loss after 28 cycles, no slip,
                                               rejoin on the aligned window
frame inverted for one sample while aligned    one slip, rejoin on the
                                               aligned window
ALIGN_CFG forcing 270 degrees, written in the  forced edge taken, and the
first cycle after a reset ends                 stored one back after the next
                                               reset
=============================================  ==============================

tb_tx_port also resets the port in traffic and checks that the forwarded clock
keeps running and the frames resume. The same cases in the top-level testbench
are not part of this table.
