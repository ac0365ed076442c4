Top-level verification
======================

The top-level testbench drives ``repeater_top`` only through its pins, as the
board does, and checks every transmitted sample against the bit-exact model. We
wrote its checks from the requirements, the design document, the arithmetic
document and the interface document, and read the RTL only for port names and
probe points.

Testbench
---------

Each receive port is driven by its own source (``tb/top/lvds_source.v``) in the
sample format of the design document: two DDR lanes and a frame lane, with the
data changing half way between clock edges. Every source has its own
122.88 MHz clock whose nominal period is the clk_cxl period measured after lock,
so a programmed offset is the offset that the elastic buffer sees. On top of
that it can add a ppm offset (optionally ending at a given sample), a sine
wander, a stall of a few cycles, a corrupted frame lane, and a stop that later
restarts on the old phase grid. The 30.72 MHz reference can be stopped as well.

The host is a mode 0 SPI master at 10 MHz (``spi_host.v``) with the framing of
the interface document. It can hold the SCK edge that decodes an access until a
reset of the path ends, so a write lands a chosen number of clk_ctl cycles after
the release. The flash pins go to the control unit's SPI NOR model
(``tb/unit/ctl/spi_nor_model.v``). The primitive stand-ins of ``tb/unit/io/ecp5_models.v`` supply the PLL,
the DDR cells, the oscillator and USRMCLK.

The receive streams are d(n) of the model's closed loop (``model/loop.py``, fixed
gain ramp, exponential feedback profile at 20 dB isolation). After the stream a
source sends a pseudo-random filler, so that no received value repeats.

Closed loop
-----------

A case that sets ``echo_delay`` closes the loop at the pins. Each source then
holds the wanted signal s(j) and adds the echo of the design's own transmit
frames to every receive sample j::

    d(j) = sat16(s(j) + round(sum_k h_k y(j - D - k) / 2**15)),  k = 0..23

Here y(i) is the frame that carried the output for receive sample i, zero for a
sample that the path never processed, h_k are complex 18-bit taps in units of
2**-15 and D is the external delay in samples. The rounding adds 2**14 and
shifts right, which Verilog and Python do alike on 64-bit integers.

- The wanted samples and taps come from ``model/closed.py`` (``test_signal``),
  drawn as in the model's loop with the profile, isolation and tilt of the case,
  and with the wanted level set from the case's GAIN_TARGET.
- A case can instead ask for one tap of random phase (profile ``single``) and a
  uniform white wanted signal (``wanted = white``). It can give the isolation
  as the loop gain that it leaves at GAIN_TARGET (``loop_gain_db``), the output
  level with the loop open (``tx_dbfs``, -15 dBFS by default), and a seed and
  an external delay for each path (``path1.seed``, ``path1.echo_delay``).
- Every tick is traced to the receive sample that it carries, by its value
  among the last 24 sent at the first tick and then sample by sample. Every
  strobe is traced to the frame that starts at the transmit pins within the
  next eight cycles.
- A frame is handed back to its source when the sink has read its last bit.
  The source forms the echo when it puts the first bit of sample j on the pins.
- If y(j - D) has not been read by then, the testbench reports
  ``echo_needed_before_sent``. Samples sent before the first tick read as
  unprocessed, and the first tick checks that none of them was processed.

``ClosedLoop`` in ``model/closed.py`` forms the same sum around the model's
path and guard, with the settings of the case as path_cfg words. The post-check
runs it from the first traced receive sample on and compares every d(n) and
k_mu that the canceller logged and every transmitted sample at the pins. The
model's path takes the gain, mute, adapt, clear and D_b that the canceller
logged, and the guard model's own controls are compared with them. While the
two agree this is the model's closed loop, and a guard that parts from its
model is reported apart from the path. A case with ``guard = logged`` leaves
the guard unjudged. ``closed_loop`` in ``make sim`` does so, and
``closed_guard`` (``make sim-closed-guard``, in CI) runs the same loop with the
guard judged. It reports the model's ERLE over windows of
2,048 samples (model document) and the sample rates at the receive and
transmit pins. Every closed-loop run then repeats the comparison of path 0
with the first tap of the model's feedback changed by 2**-7, which must fail.

The sink reads a frame from the shape of its frame lane, four cycles high and
four low. The first strobe after alignment restarts the serializer while the
lane may still be high, and that frame has no rising edge. Reading by shape
dates it a quarter cycle before its first clock edge, where the lane would have
risen.

External delay
~~~~~~~~~~~~~~

The model's loop matches the canceller's regressor x(n) = tx(n - D_b) when the
echo of receive sample j starts at y(j - D_b), so the smallest external delay
that the minimum bulk delay allows is D = 9 samples. The testbench needs the
whole frame of y(j - D) before the first bit of sample j, as the latency
document (Minimum bulk delay) does, and the last clock edge of a frame comes
7.75 cycles after its start. With L the pin-to-pin latency in cycles, from the
latency document's simulated row, the time left between the two is

    m = 8 D - L - 7.75 cycles

============================  ======  ======  ======  ======
Latency                       D = 9   D = 8   D = 7   D = 6
============================  ======  ======  ======  ======
45.375 cycles, lock           18.9    10.9    2.9     -5.1
46.875 cycles, lock           17.4    9.4     1.4     -6.6
56.25 cycles                  8       0       -8      -16
just below 61, slip limit     3.25    -4.75   -12.75  -20.75
============================  ======  ======  ======  ======

At D = 9 every frame has left before its echo is due for every latency that
rx_align accepts. At lock the frame has left two samples below the minimum
bulk delay as well, and only D = 6 makes the echo due before its frame. The
``closed_early`` case runs at D = 6 and passes only if the testbench reports
it. ``closed_wander`` drives path 0 to 12.5 cycles of early wander and passes
at D = D_b = 9 (``make sim-closed-wander``, outside CI), and
``closed_wander_short`` does the same at twice the drift rate in CI (``make
sim-closed-wander-short``). At D = 8 the word-level test fails once the
latency passes 56.25 cycles, which early wander reaches after about 9.5 of the
13 cycles. This is the limit of release 1.0, which clamps BULK_DELAY at 8 (run
record ``runs/tb/closed-loop.rst``).

Logging and post-check
----------------------

Each path writes one log with the receive-pin samples and their arrival times,
every d(n) the canceller processed together with its gain, mute, adapt, clear,
D_b, k_mu and the alignment flag, every transmit frame decoded at the pins, the
mute and alarm edges, the handoff reads with a wrong tag and the events (path
reset, clock loss, slip, rx_ready, and the testbench's own actions). The
post-check (``tb/top/postcheck.py``) then:

- parses every line strictly, and fails on a missing log, a missing end record,
  an empty stream or a line it cannot read;
- maps each d(n) to its receive-pin sample and requires consecutive indices to
  take consecutive samples (no drop, no repeat);
- maps each tx(n) to its transmit frame and compares the pins with the
  canceller's own output;
- replays the logged inputs open loop through ``model.replay`` and compares every
  transmitted sample and index bit-exactly, or in a closed-loop case runs the
  model's closed loop and compares every input and control of the canceller as
  well;
- checks that every latency is at most 0.5 us, that the latency follows only the
  receive-clock drift within a lock, and that each lock after a reset, slip or
  rejoin comes back within one cycle of the first lock (to 50 ps at the same
  receive phase);
- requires the mute line within 16 samples of a stopped receive clock, zeros at
  the pins after that, and a rejoin;
- flags every handoff entry read with the wrong tag, except entries 0 to 6 after
  a reset, which the solver never wrote (model document);
- flags slips that the case does not expect and requires those it does, and
  compares SLIP_COUNT and the tag-error bit of STATUS read at the end;
- requires a write held to a reset release to take effect;
- finds captured d(n) as a run of processed samples and compares the captured
  e(n) with the model's;
- in a case that asks for it, checks the guard's protection from the host and
  the pins (see Guard protection).

A frame that a reset cuts on the pins is listed and not held to the reference.
Samples that the canceller processed before alignment (rx_ready low) are checked
on the transmit side only.

The testbench itself also flags a tick that follows the previous one by fewer
than eight clk_cxl cycles, which the design document's tick contract rules out,
a readback that differs from what was written, and, in a four-state run, any
unknown value on mute, alarm, tx_frame, tx_clk, host_irq or a selected MISO
after the control reset has ended.

Guard protection
~~~~~~~~~~~~~~~~

A case with one of the keys below also has GAIN_NOW, ISOLATION and
EVENT_INDEX read at the end of the run. u is the first unmuted sample after
the path reset, and T the loop delay of the earliest feedback tap (external
delay plus tap index), so the second pass of the leak starts at u + 2T.

=========================  ===================================================
Key                        Check
=========================  ===================================================
``expect_isolation_db``    ISOLATION valid and within ``isolation_tolerance_db``
                           of the figure (1 dB by default), at 85.04 counts
                           per dB
``expect_isolation_cut``   GAIN_NOW below GAIN_START, STATUS with the alarm
                           and the isolation cause, alarm line high
``expect_freeze_cut``      the first sample from u on with mute or a gain below
                           GAIN_START lies within FREEZE (u to
                           u + 2 (D_b + TAPS) + 31) and at or before u + 2T,
                           or u + T + 14 where T is below 14, and the first
                           alarm or mute edge follows the falling mute line by
                           at most 2 (D_b + TAPS) + 31.5 samples
``expect_no_freeze_cut``   no sample of FREEZE is muted or has a gain below
                           GAIN_START, and the alarm line is low when the mute
                           line falls and stays low for 2 (D_b + TAPS) + 32
                           samples after it
``expect_no_rail``         no transmit frame with a part at 32767 or -32768
=========================  ===================================================

Targets
-------

===========================  ====================================================
Target                       Run
===========================  ====================================================
``sim``                      every case in ``tests/cases/top``, Verilator, in CI
``sim-selftest``             the checks against a pass-through stand-in, with
                             planted faults and corrupted logs, Icarus, in CI
``sim-full``                 20 ms of samples per path (307,200), Verilator,
                             outside CI
``sim-closed-guard``         ``closed_loop`` with the guard's controls judged
                             against the guard model, Verilator, in CI
``sim-closed-full``          20 ms per path in closed loop at D_b = 9 and at 40,
                             Verilator, outside CI
``sim-closed-wander``        closed loop at D_b = 9 with early wander inside the
                             accepted 13 cycles, outside CI (see External delay)
``sim-closed-wander-short``  the same wander at twice the rate on 1,600 samples,
                             Verilator, in CI
``sim-field-guard``          ``guard_lag25`` on the 26-tap build, whatever
                             ``TAPS`` says, Verilator, in CI
``sim-field-freeze``         ``guard_freeze``, ``guard_freeze_below``,
                             ``guard_freeze_short`` and ``guard_freeze_mid``
                             on their own copy of that build, in CI
``guard-sim-field``          the guard unit cases sequence, rounds, step,
                             burst, startup and freeze at 26 lags against the
                             model, bit for bit, Icarus, in CI
``sim-x``                    traffic case, 800 samples, Icarus four-state
``coverage``                 nine cases with ``--coverage-line``, line coverage
                             of ``rtl/`` against the 90% release target
``sim-gate``                 traffic case on the hierarchical synth_ecp5 netlist
                             next to the RTL, pins only, every frame, mute and
                             alarm edge from power-up compared
``sim-gate-flat``            traffic and host_reset on the flattened netlist that
                             nextpnr places, written back from the flow's json,
                             compared as ``sim-gate``
``sim-gate-flat-planted``    traffic on a copy of the flattened netlist with the
                             output of path 0's first data DDR cell inverted,
                             where the comparison must fail on a pin record
===========================  ====================================================

Every case fails its target if the simulation does not finish, so a time-out or
a crash is never a pass. ``TB_REFERENCE=identity`` selects the pass-through
reference that the self-test uses.

Tap count and image
-------------------

Every target above builds and judges one configuration of ``repeater_top``,
chosen by ``TAPS`` and ``IMAGE`` on the make command line (``make sim
TAPS=26``). ``IMAGE`` is 1 at 26 taps and 0 otherwise unless it is given.
The values reach every part of the run:

- the DUT's ``TAPS`` and ``IMAGE`` parameters, through the ``TB_TAPS`` and
  ``TB_IMAGE`` defines of the Verilator and Icarus builds (a netlist has them
  fixed by its synthesis);
- the model streams of ``run_case.py`` and the reference of the post-check,
  both at ``--taps``;
- the BUILD register, which the testbench reads once after power-up and
  compares with the word that ``run_case.py`` passes as ``+build``.

The BUILD check makes sure that a run is never judged at a tap count other
than the one it was built with. Every configuration other than the release
builds in its own folders, so 24 and 26 taps can sit side by side:

====================  ==================  =====================  ==========================
Configuration         Testbench           Netlist smoke test     Netlist of sim-gate-flat
====================  ==================  =====================  ==========================
24 taps, image 0      ``build/tb/``       ``build/gate/``        ``build/flow/synth/``
26 taps, image 1      ``build/tb-26-1/``  ``build/gate-26-1/``   ``build/flow/field/synth/``
====================  ==================  =====================  ==========================

No other configuration has a flow netlist, so ``sim-gate-flat`` fails for
it. ``sim-gate`` synthesizes its own hierarchical netlist with the given
parameters.

Both tap counts clamp the bulk delay at 9, so the closed loops at the
minimum (``closed_loop``, ``closed_early``, ``closed_guard``,
``closed_wander`` and ``full/closed_9``) run at D_b = 9 in either
configuration. Release 1.0 clamps at 8, and its own cases are those of its
commit.

Checks seen failing
-------------------

``make sim-selftest`` runs the testbench against ``tb/top/loopback_top.v``, a
pass-through top with plusargs that plant faults, and corrupts the logs of a
passing run. Each row must fail with its message. The self-test also turns the
model's own canceller vectors into a log, which must pass and then fail once one
bit of one transmitted sample is flipped. The short-tick check has fired on the
real top as well (see the run records).

==============================  ============================================
Bad input                       Check that must fire
==============================  ============================================
one sample skipped              dropped or repeated
one handoff tag inverted        handoff entry with the wrong tag
one lock a cycle late           latency differs at the same receive phase
mute line never driven          mute not set within 16 samples
-8000 ppm on one path           unexpected slip
slip expected, none occurs      a slip was expected
one tick two cycles early       short tick
mute line unknown               unknown mute (four-state run)
one transmitted bit flipped     differs from the reference
path log removed                missing log
all d(n) removed                canceller processed 0 samples
unreadable line                 unparsed line
end record removed              simulation did not finish
frames 400 ns late              latency exceeds 0.5 us
readback error in host log      host error
held write never applied        did not take effect
tag-error bit set in STATUS     STATUS tag error bit
SLIP_COUNT off by five          SLIP_COUNT differs from the slips logged
capture words of another run    captured d(n) match no processed run
model vectors, one bit flipped  differs from the reference
echo due two samples early      echo needed before its frame was sent
(``closed_early``, in ``sim``)
model's first feedback tap      differs from the model's closed loop
2**-7 off (every closed run)
26-tap build judged at 24 taps  readback of 0001 differs, and the
                                transmitted samples differ from the
                                reference
==============================  ============================================

``compare_pins.py``, which judges the netlist smoke test, plants its own
differences in copies of the RTL run before every comparison: one data bit,
one mute edge, one register read bit, an alarm held before the first frame or
dropped for 1 us during the reset, the mute or alarm level at power-up
inverted, a missing end record and a missing log. Each must fail.

Tests
-----

The cases run 600 to 8,000 samples per path after about 0.5 ms of register
setup at 10 MHz. The review findings are numbered as in the design review.

================  ============================================  =====================
Case              What it does                                  Covers
================  ============================================  =====================
traffic           four paths at different receive phases        bit-exact output,
                                                                latency, no drop
stalls            receive clocks held 1 to 5 cycles, twice      elastic buffer
frame_error       frame lane corrupted for one sample on        one counted slip,
                  path 1                                        rejoin, others
                                                                undisturbed
host_reset        host reset pin in traffic, ID read from the   global reset,
                  first clk_ctl cycle after the control reset   access after reset
                  ends, then setup again
host_functions    forced capture of path 0 with the last 24     capture read-out,
                  samples read back, one flash page erased,     flash upgrade at the
                  programmed, verified by CRC and read back,    pins
                  and an erase of the golden address refused
path_reset        path 2 reset three times by RUN in traffic,   path reset, finding
                  a write and readback right after each         5 and 7
clock_stop        path 1 clock stopped for 5 us, MU_SHIFT       clock loss, rejoin,
                  write decoded 0 to 3 cycles after the         finding 7 and 8
                  receive domain leaves reset
ref_stop          reference stopped for 5 us, all mute lines    finding 10
                  checked, registers read back after relock
drift_within      +300 and -300 ppm for 2,500 samples, sine     finding 8
                  wander of 30 and 20 ns
drift_limits      12.5 cycles early on path 0 and 11.5 late     wander tolerance
                  on path 1, inside the documented 13 and 12
drift_beyond      -8000 ppm on path 3 and +1200 ppm on path 2   finding 8, slip and
                                                                rejoin latency
coincidence       receive clocks 0, +20 ps, -20 ps and 180      finding 10, same
                  degrees from clk_cxl, three resets of path 1  latency, no false
                                                                clock loss
capture_loss      path 1 clock stopped with a capture armed     clock-loss trigger,
                  with EXT_EN and CAP_POST 4, STATUS bit 5      capture across a
                  polled, the 8 newest samples read after the   loss
                  clock returns
bulk_delay        D_b 16 to 40 on path 0 in traffic,            finding 6, guard
                  EVENT_INDEX read, capture armed with EXT_EN   trigger
                  and its trigger sample compared with the
                  event sample
closed_loop       transmit pins fed back to the receive pins    first invariant at
                  at D = D_b = 9, four feedback profiles at     the pins, bit-exact
                  20 to 35 dB isolation, 8,000 samples          closed loop of the
                                                                path, guard cuts and
                                                                alarm
closed_guard      closed_loop with the guard judged too         guard in closed loop
closed_early      the same loop at D = 6, 600 samples, must     the echo timing
                  report the echo due before its frame          check
closed_wander     closed_loop with 12.5, 11.5 and 8 cycles of   first invariant under
                  wander, outside CI                            early wander
closed_wander\_   the same wander at twice the rate, 1,600      first invariant under
short             samples, in CI                                early wander
full_length       20 ms per path, Verilator                     full-length
                                                                bit-exact run
guard_lag25       26 taps, RUN without ADAPT, one tap at a      isolation estimate
                  loop gain of -3 dB at canceller lag 25, 24,   over every lag of
                  23 and 10 behind D_b 60, ISOLATION within     the canceller
                  1.6 dB of 6.1 dB and an isolation cut on
                  every path after the first estimate
guard_freeze      cleared taps, GAIN_START at +10 dB (one tap   cut in FREEZE before
                  at lag 2 behind D_b 287, white, and the       the second pass, no
                  dense profile behind D_b 92, both at          sample at a rail
                  -15 dBFS) and +11 and +13 dB (one tap at lag
                  23 behind D_b 46, -25 dBFS)
guard_freeze\_    cleared taps, GAIN_START 10 dB below the      no cut, mute or alarm
below             isolation, OFDM at -15 dBFS, one tap at lag   in FREEZE behind D_b
                  0, 2 and 3 behind D_b 46, 64 and 94 and the   64 to 94; none on the
                  dense profile behind D_b 92, 2,500 samples,   path behind D_b 46
                  before the first isolation estimate
guard_freeze\_    cleared taps, GAIN_START at +10 dB, -15       cut in FREEZE by u +
short             dBFS, the dense profile behind D_b 12 and     2T, or u + T + 14
                  25, one tap at lag 21 behind 13 and white     below T = 14
                  over one tap at lag 2 behind 22, 400 samples
guard_freeze\_    as ``guard_freeze_short`` with the dense      cut in FREEZE by
mid               profile behind D_b 37, 44, 48 and 56          u + 2T
closed_9,         20 ms per path in closed loop at D_b = 9      full-length closed
closed_40         and at 40, campaign settings of the guard,    loop, ERLE and rates
                  Verilator                                     at the pins
================  ============================================  =====================

Finding 12 (handoff tag) is checked in every case. Finding 9 (MISO at 10 MHz) is
exercised by every register access, but the host samples at the SCK edge with no
board delay, so the 50 ns margin itself is not shown here.

Status
------

The figures below come from the runs recorded in ``runs/tb/`` and
``runs/io/alignment_restart.rst``. A case that fails stays in the list with
its cause.

==============  ======  ==================================================
Case            Status  Run
==============  ======  ==================================================
all 13 cases    PASS    ``make sim`` in CI on a clean clone of 14830cc
all 16 cases    PASS    ``make sim`` on 461987e, with closed_loop and
                        closed_early at D_b = 9 and 17.50 to 18.35 cycles
                        from a frame to its echo in closed_loop
closed_loop,    PASS    the cases of ``make sim`` on a clean export of
closed_early            ef27882 with the testbench of 4b197b3, bit-exact
                        closed loop, 9.50 to 10.35 cycles from a frame to
                        its echo, and again on b68d66f
closed_guard    FAIL    on b68d66f, where the guard model decides for
                        sample n + 2 and the guard RTL does not yet; the
                        path stays bit-exact
closed_guard    PASS    ``make sim-closed-guard`` on 461987e at D_b = 9
closed_8,       PASS    ``make sim-closed-full`` on 4b197b3, every d(n) and
closed_40               tx(n) of 307,851 samples per path bit-exact to the
                        model's closed loop, ERLE 22.5 to 24.4 dB at
                        D_b = 8 and 28.8 to 31.6 dB at 40
closed_9,       PASS    ``make sim-closed-full`` on ba8e2a8, bit-exact,
closed_40               lowest ERLE of the last eight windows 20.3 to
                        23.6 dB at D_b = 9, the figures of 61ff452 at 40
closed_wander,  PASS    ``make sim-closed-wander`` and
its short copy          ``make sim-closed-wander-short`` on 461987e at
                        D = D_b = 9, path 0 keeps 6.00 and 7.00 cycles
                        between a frame and its echo. At D_b = 8 with
                        the clamp of release 1.0 both fail
full_length     PASS    ``make sim-full`` on commit 6a95e00, 307,200
                        samples per path bit-exact
guard_lag25     FAIL    ``make sim-field-guard`` on a737705 with these
                        cases, paths 0 and 1 read 13.68 and 12.89 dB and
                        keep GAIN_NOW 400 (``runs/tb/guard-protection.rst``)
guard_freeze    FAIL    the same run, no path is cut in FREEZE, paths 1 to
                        3 reach the rails from u + 578, u + 145 and
                        u + 233, path 0 is cut at u + 78, one sample late
guard_lag25     PASS    ``make sim-field-guard`` on ec8d985, with the
                        estimate over every lag
guard_freeze    FAIL    ``make sim-field-freeze`` on ec8d985, paths 0 to 2
                        cut in FREEZE, path 3 (dense profile behind
                        D_b 92) not cut and at the rails from u + 233
guard_freeze\_  FAIL    ``make sim-field-freeze`` on 649414f with this
below                   case and check, every path cut in FREEZE by
                        16.6 dB with the correlation cause, at u + 28,
                        24, 21 and 18 (``runs/tb/guard-protection.rst``)
guard_freeze,   PASS    ``make sim-field-freeze`` on 9e19f19 with this
guard_freeze\_          case and check, no path of ``guard_freeze_below``
below                   cut, muted or alarmed in FREEZE
guard_freeze\_  FAIL    ``make sim-field-freeze`` on 7cb74f7, every path
short, mid              cut after its bound, u + 40 against u + 26 to
                        u + 117 against u + 112
all four        PASS    ``make sim-field-freeze`` on a85d23c; path 0 of
                        ``guard_freeze_below`` is cut at u + 86 and has no
                        check (``runs/guard/freeze-cleared-taps.rst``)
capture_loss    FAIL    ``make sim`` on 0d48e0e, the capture never
                        triggers (``runs/ctl/host-rules.rst``)
all 17 cases    PASS    ``make sim`` on b2b1e77, with capture_loss
==============  ======  ==================================================

``sim-selftest`` and ``sim-x`` pass. ``coverage`` gave 2,712 of 2,781 RTL lines
(97.5%) over nine cases on commit 6a95e00. The netlist smoke test
passes on the traffic case (``runs/tb/netlist-smoke.rst``).

At 26 taps (``TAPS=26``, on 706829b, ``runs/tb/field-taps.rst``) every case
of ``sim`` passes, and so do ``sim-closed-guard``, ``sim-full``,
``sim-closed-full`` (closed_9 and closed_40 bit-exact), ``sim-closed-wander``
at D_b = 9, ``sim-x`` and ``sim-gate-flat`` on the field netlist, whose
planted copy is caught. Coverage
at 26 taps is 2,801 of 2,850 lines (98.3%).

Not covered
-----------

- The closed-loop cases run from the first tick after power-up on, with no
  reset, slip or setting change in the loop, which the testbench reports as an
  error. Convergence after a reset at full power (finding 5) is therefore still
  measured on the model only. The guard's isolation cuts and alarm are seen at
  the pins in ``closed_loop`` (paths 0 to 2) and ``guard_lag25``, its FREEZE
  trip in ``guard_freeze``, and its fast trip in RUN and a trip to mute are
  not.
- The feedback path is a fixed integer filter with no step, noise of its own or
  fractional delay, and it has no delay between the transmit and receive pins
  beyond the whole samples of D.
- A write cannot be decoded in the first cycle after a datapath reset that
  follows a reference loss, because the reset ends before a 10 MHz frame can be
  shifted in once the clocks are back. The run reports this access as late.
  The same holds for a path reset ended by a RUN write, where the next access
  decodes one frame (about 5.6 us) later. The first-cycle access is made for the
  host reset (ID read) and for the receive-domain reset after a clock stop
  (MU_SHIFT write decoded 0 to 3 clk_ctl cycles after the release).
- The top level runs three captures, forced (``host_functions``), triggered by
  a clock loss (``capture_loss``) and by a bulk-delay change (``bulk_delay``),
  and one flash page (``host_functions``). The rest of the capture read-out, the
  interrupt and the flash upgrade are left to the control unit's testbench.
- The model replay of the postcheck applies a logged clear and bulk-delay
  change one sample before the canceller does (the canceller document's input
  table). Transmit words agree because that sample is muted, but its e(n)
  does not, so the ``bulk_delay`` capture is compared on d(n) only.
- Timing of the pins (setup, hold, board delays) is not modelled.

Resets
------

The clock and reset plan lists the resets and what each one resets. Every
reset is tested alone, in traffic, and with an access in the first cycle after
it ends, that is at the first edge of the port's clock at which the logic
behind the port is out of reset. Unit tests are named by bench and test
(``make ctl-sim``, ``make ctl-resets``, ``make io-sim`` and the solver unit
target), top-level cases by name.

.. list-table::
   :header-rows: 1
   :widths: 16 24 27 33

   * - Reset
     - Alone
     - In traffic
     - Access in the first cycle after it ends
   * - Global and control (power-on, host_rst_n)
     - Never alone, it asserts every reset below. ``tb_clock_reset``: the host
       reset reaches every domain, released in the order ctl, slv, cxl.
     - ``tb_reset_tree``: 12 host resets on four paths. ``tb_control resets``:
       a write frame cut by the reset has no effect. ``tb_control flash``:
       reset inside a page program. Top-level ``host_reset``.
     - ``tb_control resets``: a read whose CS_N falls in the first clk_ctl
       cycle after the control reset. Top-level ``host_reset``: ID read from
       the first clk_ctl cycle. ``tb_reset_tree``: a strobe into every
       tx_port at the first clk_cxl edge after the datapath reset is sent
       whole, one at the last edge in reset is not taken.
   * - clk_cxl half of the control block (global, released after ctl)
     - ``tb_control resets``: the half held in reset after the control reset
       ends, writes stored and flagged, then forwarded.
     - ``tb_control resets``: writes in flight while it is released.
     - ``tb_control resets``: writes land -8 to +8 clk_cxl cycles around its
       release.
   * - Datapath (reference loss, PLL unlock)
     - ``tb_clock_reset``: reference stopped and restarted, control registers
       kept, no global reset.
     - ``tb_reset_tree``: 6 reference losses on four paths. Top-level
       ``ref_stop``.
     - ``tb_control ref_loss``: clk_ctl and clk_cxl stopped for 3 us with
       every path in reset, a write held at its last SCK edge lands -8 to +8
       clk_cxl cycles around the end of the path resets, 2 of 17 in the first
       clk_ctl cycle. ``tb_reset_tree``: the tx_port strobes as above.
   * - Path, RUN cleared
     - ``tb_clock_reset``: resets its own path and receive side only.
       ``tb_reset_tree``: path 1.
     - ``tb_reset_tree``: the other paths' frames and mute lines unchanged.
       Top-level ``path_reset``.
     - ``tb_reset_tree``: first strobe into the guard in the first clk_cxl
       cycle. ``tb_control resets``: writes land -12 to +12 clk_cxl cycles
       around the end of a path reset, 2 of 25 in the first clk_ctl cycle.
       Solver unit test: a feed in the first clk_cxl cycle.
   * - Path, clock loss
     - ``tb_clock_reset``, without the receive side. ``tb_reset_tree``:
       path 2.
     - Top-level ``clock_stop``. ``tb_reset_tree``.
     - ``tb_reset_tree``: first tick into the guard in the first cycle.
       Top-level ``clock_stop``: MU_SHIFT write decoded 0 to 3 clk_ctl cycles
       after the receive domain leaves reset.
   * - Path, restart of rx_align
     - ``tb_clock_reset``, asserted at once. ``tb_reset_tree``: path 3.
     - Top-level ``drift_beyond``. ``tb_rx_path``: relock with the tick
       moved.
     - ``tb_reset_tree``: first strobe into the guard in the first cycle.
   * - Solver half of the path reset (clk_slv)
     - Never alone, the cxl half is chained from it.
     - Solver unit test: reset in mid-stream, every entry tag checked.
     - Solver unit test: a feed in the first clk_cxl cycle after the cxl
       half ends.
   * - Receive side (RUN cleared, datapath)
     - ``tb_rx_path``: five resets at each arrival phase, latency the same
       after each.
     - ``tb_rx_path``, with the source running. Top-level ``path_reset``.
     - ``tb_rx_path``: ALIGN_CFG written in the first cycle after the reset,
       the forced wrap edge taken.
   * - Receive domain (slip, clock loss, realignment)
     - ``tb_rx_path``: frame error, receive clock stopped and restarted.
     - Top-level ``frame_error``, ``clock_stop`` and ``drift_beyond``.
     - A receive frame arrives in every cycle, so the first one after the
       release is always there. ``tb_rx_path`` checks the relock latency
       after each reset to within a cycle.

``tb_reset_tree`` runs ``clock_reset``, the guard and ``tx_port`` of four paths
with the mute and transmit wiring of ``repeater_top``, driven by a stand-in
that strobes a counting sample every eight cycles. It scores every nibble and
frame bit at the transmit pins against the strobes that tx_port took and the
edges in reset, requires mute high at the first cut nibble, alarm as the host
interface document gives it, the forwarded clock stopped within 3.5 cycles of
a reference loss, no unmute before D_b + 32 samples after a path reset, the
same unmute delay and EVENT_INDEX after every reset, and the guard's schedule
started by a strobe in the first cycle. Ten planted faults each fail it (run
record ``runs/ctl/reset-tree.rst``).

Not covered:

- No test places the canceller's first tick in the first cycle after a path
  reset. Its unit test resets only at the start, and at the top level the
  first tick follows rx_align.
- ``tb_reset_tree`` drives the guard with zero receive, residual and reference
  samples. Its rx_sample register has no reset, so a first-cycle tick is
  accepted by construction, and the guard unit test places its first tick in
  the second cycle after a reset.
- ``tb_reset_tree`` copies the mute and transmit wiring of ``repeater_top``
  (the mute flop, the OR into the mute lines, the two-stage transmit pipe), so
  a change there is not followed. The top-level cases check the mute lines at
  a host reset and a reference loss, not their order against the cut.
- The order of mute and the cut on the device rests on untimed reset routing
  (host interface document, "Order of mute and the cut").
