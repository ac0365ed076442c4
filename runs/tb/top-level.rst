Top-level testbench runs
========================

We ran ``make sim`` (Verilator 5.046, 13 cases, eight at a time) on the
testbench of commit 51baa64 against the RTL in the tree at that commit, then
``make sim-selftest``, ``make sim-x`` and ``make coverage``. ``make sim`` took
about 2.5 minutes of wall time, the longest case 98 s.

Results
-------

No case passes, because every case shows the short tick of the first finding
below at its first alignment. The table lists what else failed.

==============  ======  =====================================================
Case            Result  Failures besides the short tick
==============  ======  =====================================================
traffic         FAIL    none
stalls          FAIL    none
frame_error     FAIL    none (one slip on path 1, as expected)
host_reset      FAIL    none
path_reset      FAIL    none
clock_stop      FAIL    none, mute within 16 samples, rejoin at the first
                        latency to 1 ps
ref_stop        FAIL    none
coincidence     FAIL    none, four locks of path 1 at 417.05 ns
bulk_delay      FAIL    none
host_functions  FAIL    none, 24 captured samples equal to the model
drift_within    FAIL    none
drift_limits    FAIL    path 0 above 0.5 us (up to 510.7 ns)
drift_beyond    FAIL    path 2 up to 524.5 ns before its slip, path 3 off the
                        model from tx(316), stale handoff tags, tag error bit
==============  ======  =====================================================

In every case the transmitted samples that the post-check could map matched
the model bit for bit, except on path 3 of ``drift_beyond``. The latency at
lock was 409.1 to 417.1 ns on every path and every case.

Findings
--------

**Short tick at alignment.** When rx_align aligns, the first aligned tick
follows the last free-running tick by 5 to 7 clk_cxl cycles, for example::

    traffic       path 0: testbench error short_tick 6 at 434521372 ps
    drift_beyond  path 3: short_tick 6 at 449226738 ps   (relock after a slip)

The design document gives the canceller one tick in every eight cycles. At the
first lock the path is muted and its state is zero, so no output changes. After
a slip the canceller keeps its taps, and the next finding follows.

**Output leaves the model after a late slip.** With the receive clock of path 3
at -8000 ppm, the path slips 16 times. From tx(316), about 65 samples after the
first relock, the transmitted samples differ from the open-loop replay of the
logged inputs, and from n = 473 the canceller reads handoff entries whose tag
is 16 below their index (``handoff entry for n = 473 read with tag c9``), with
the tag-error bit of STATUS set at the end. Each of these relocks has a short
tick. Path 2 of the same case slips twice on the early side, with no short tick,
and stays on the model. The cause is not yet isolated.

**Early wander inside the documented tolerance breaks the 0.5 us bound.** The
latency document derives 45.4 to 46.9 cycles of simulated pin-to-pin latency
and accepts 13 cycles of early wander. We measure 409 to 417 ns at lock, which
is 50.3 to 51.3 cycles, so 12.5 cycles of early drift on path 0 of
``drift_limits`` reach 510.7 ns, and path 2 of ``drift_beyond`` reached 524.5 ns
before its slip. Late drift of 11.5 cycles (path 1) stays inside the bound.

**A reset cuts the frame on the pins.** A host reset or a reference loss zeroes
the rest of the frame that is being sent (``tx(1070) internal ffc4ff1a but
ffc4ff00 at the pins``). The post-check lists such frames and does not compare
them.

**Undriven solver bits.** ``make sim-gate`` synthesis (yosys 0.69,
``synth_ecp5 -nowidelut``) warns 160 times that bits of ``past_re[0]`` and
``past_im[0]`` in every ``solver_core`` are used but have no driver. The RTL
simulation matches the model, so the bits are likely unused, but the netlist
simulation may show them as unknown.

Checks of the testbench
-----------------------

``make sim-selftest`` passed: the pass-through top passes the traffic and
clock-stop cases, all six planted faults and all eight log corruptions fail
with their message, and the model's canceller vectors pass as a log and fail
once one bit is flipped.

``make sim-x`` passed: Icarus, traffic case, 800 samples per path, check armed
at the end of the control reset (82.7 us), no unknown value on mute, alarm,
tx_frame, tx_clk, host_irq or a selected MISO afterwards.

``make coverage`` reported 2,722 of 2,791 RTL lines, 97.5%, over nine cases,
which meets the 90% release target. Before ``host_functions`` was added the
figure was 87.8%, with the capture at 48.5% and the flash upgrade at 27.8%.

=========================  ======  ======
File                       Lines   Hit
=========================  ======  ======
rtl/canceller/canceller.v  326     97.2%
rtl/guard/guard.v          799     95.4%
rtl/io/rx_align.v          182     96.2%
rtl/ctl/capture.v          136     96.3%
rtl/ctl/flash_upgrade.v    259     99.2%
rtl/ctl/reg_file.v         158     96.8%
rtl/solver/solver_core.v   383     99.7%
=========================  ======  ======

Before the fixes
----------------

The first runs on ``repeater_top`` failed on the testbench side too. Segments
were split at event times, which are taken at the tick while a sample is logged
four cycles later at its strobe, so the first sample after a slip was read as a
new lock with a latency 100 ns short. The segments now follow the alignment
flag logged with each sample. A pause in the ticks then hid a sample dropped in
the stand-in top until continuity across a pause was required again. Under
Verilator, ``$realtime * 1000.0`` inside ``$fdisplay`` was evaluated as integer
time, so every stamp was rounded to the nanosecond. The unknown-output check
read z as zero under Verilator and is now left to the four-state run.

Netlist smoke test
------------------

We synthesized ``repeater_top`` with yosys 0.69 (``synth_ecp5 -nowidelut``,
the command of ``make sim-gate``), which took about 19 minutes and gave a
netlist of 76,830 LUT4, 68,726 TRELLIS_FF, 14,756 CCU2C, 796 TRELLIS_DPR16X4,
720 PFUMX, 145 DP16KD and 144 MULT18X18D cells. The netlist simulation uses the
installed ``ecp5/cells_sim.v``, the MULT18X18D stand-in of
``tb/top/gate_models.v`` and the io unit's primitive stand-ins. Verilator needed
more than 20 minutes for its front end on the 2-million-line netlist, and the
C++ compile of the netlist classes had not finished when this record was
written, so ``sim-gate`` has not run to its comparison. The RTL side of the
comparison (pins-only testbench, traffic case, 600 samples per path) ran in
6.3 s and transmitted 917 frames with data on path 0. The netlist was made from
the RTL as it stood when the synthesis started, and the RTL has changed since,
so the comparison must be run again from one tree with ``make sim-gate``.

Rerun after the alignment and sink fixes
----------------------------------------

The io unit traced two of the findings above (``runs/io/alignment_restart.rst``).
The short tick is gone: rx_align gives no tick before its first alignment and
turns a relock that would move the tick into a path reset (c91839f). The excess
latency was ours as much as the stand-in's: the ODDRX1F stand-in left a
zero-width pulse on the frame lane 4.5 cycles into each frame, and the sink took
the last rise of the frame lane as the frame start. The stand-in was fixed
(8091cc9), and the sink now latches the rise when it takes the start. The
early-wander finding above is therefore withdrawn.

``make sim`` on the sink fix, with the RTL of c91839f:

==============  ======  =====================================================
Case            Result  Notes
==============  ======  =====================================================
drift_beyond    FAIL    every slip of paths 2 and 3 now ends in a path reset
                        that no action explains, and SLIP_COUNT keeps its
                        count across it (2 and 16 read, 0 since the last path
                        reset)
other 12 cases  PASS    latency at lock 372.5 to 380.5 ns, the same after
                        every reset and rejoin
==============  ======  =====================================================

drift_limits now peaks at 474.0 ns with 12.5 cycles early, and drift_beyond at
487.8 ns before its early slip. The remaining failure is a question of the
contract: the design document says that a slip keeps w, and the interface
document counts SLIP_COUNT since the last path reset, while a slip now resets
the canceller, solver and guard and keeps SLIP_COUNT. Either the documents or
the design must change, and the case stays as it is until then.

Coverage on the third area round
--------------------------------

``make coverage`` on a clean export of commit 11ace6a, with the same nine
cases, gave::

    line coverage 2642 / 2722 = 97.1 %, meets the 90 % target

The lowest file is ``rtl/solver/solver_lmul.v`` (9 of 11 lines), whose LUT
multiplier branch is built only at 26 taps, which the top-level testbench
does not run.

``make sim-x`` on a clean export of commit bebc8f0 (the RTL of the third area
round) printed ``sim-x: no unknown control output after reset``.

Sign-off runs on 61ff452
------------------------

These ran on a clean export of 61ff452, with the rewritten guard, the serial
solver core of the image and the step-size schedule in place.

==========================  =============================================  ======
Target                      Result                                         Pass
==========================  =============================================  ======
``make coverage``           2,657 of 2,708 lines, 98.1 %, all nine cases   yes
                            pass
``make sim-closed-guard``   every gain, mute, adapt, clear and D_b of the  yes
                            guard equal to the guard model on four paths,
                            planted feedback tap caught
``make sim-x``              unknown mute on every path from 447.4 us       no
==========================  =============================================  ======

The lowest files of the coverage are ``rtl/solver/solver_lmul.v`` (2 of 4,
the LUT multiplier built only at 26 taps) and ``rtl/guard/guard_msb.v`` (7 of
12). Every other file is at 96 % or more.

``sim-closed-guard`` ran ``closed_guard.case`` with MU_SHIFT = 0x5CBA, so the
schedule, the canceller and the guard were all held to the model's closed
loop::

    postcheck closed-guard: PASS (0 errors)
    planted feedback tap on path 0: caught, FAIL path 0: sample n = 50 differs from the model's closed loop: d ff9d0017 model ff9b0015

``sim-x`` armed its check at 82.7 us and then reported 20 unknown mute levels,
the first ``X 447363136 unknown mute 00xx``, about 10 us after the paths had
unmuted. We traced it with a dump of path 2 on ae81b19, which fails the same
way. The canceller reads the handoff entries of samples 0 to 6, which the
solver never writes after a reset, and captures them for one cycle before the
tag check clears them. In that cycle the unknown block exponent sets the eta
shifter, and zero operands shifted by an unknown amount leave c(n) and then
e(n) unknown from 434.7 us. The guard takes the residual into its meters,
which have no reset, and its sequence state and mute follow. Resetting the
two rh registers of the canceller alone did not help. Zero initial contents
of the two handoff memories of ``rtl/solver/solver_path.v``, which is also the
power-up value of the block RAM and the distributed RAM on the device, made
the same run pass with no unknown output and no testbench error. That change
is not in 61ff452, so ``sim-x`` fails on it.

The zero power-up contents of the handoff memories landed in 511d454. ``make
sim-x`` on a clean export of 511d454 then passed::

    N 82731908 unknown-output check armed
    TB_DONE traffic errors 0
    sim-x: no unknown control output after reset

With the change, ``synth_ecp5 -nowidelut`` of ``solver_path`` alone still maps
6 DP16KD and 67 TRELLIS_DPR16X4 and has 11 fewer LUT4 (2,944 against 2,955).
``make solver-sim`` and the traffic, closed_loop and path_reset cases of
``make sim`` passed on dd19000 with the same file. Coverage, the 20 ms closed
loop and ``sim-closed-guard`` were not repeated on 511d454, whose only RTL
change from 61ff452 is this one, and Verilator already starts memories at zero.

Sign-off runs on 976b83f
------------------------

Coverage and ``sim-x`` ran in the working tree of 976b83f, whose RTL is that of the routed
netlist of place and route 5 (d0bf500) with the registered step size, the
guard's synchronous phase line, its separate shifters and registered cut
gains, and the multiplier B change.

==========================  =============================================  ======
Target                      Result                                         Pass
==========================  =============================================  ======
``make coverage``           2,691 of 2,742 lines, 98.1 %, all nine cases   yes
``make sim-x``              no unknown control output after reset          yes
``make sim``                all 16 cases (CI on a clone of d0bf500)        yes
``make sim-closed-guard``   guard, schedule and canceller equal to the     yes
                            model's closed loop, planted tap caught
                            (CI on a clone of d0bf500)
==========================  =============================================  ======

``make sim`` and ``make sim-closed-guard`` passed again in the working tree of
8a1af0a, which adds the schedule's octave registers. Coverage and ``sim-x``
were not rerun on it.

Sign-off runs on a83ac41
------------------------

Coverage and ``sim-x`` ran in the working tree of a83ac41, whose RTL is that
of 90fff44: the routed netlist of place and route 7 (60670a9) with the guard's
copy of the scale shift.

==========================  =============================================  ======
Target                      Result                                         Pass
==========================  =============================================  ======
``make coverage``           2,736 of 2,787 lines, 98.2 %, all nine cases   yes
``make sim-x``              no unknown control output after reset          yes
``make sim``                all 16 cases (working tree of 90fff44)         yes
``make sim-closed-guard``   passed (working tree of 90fff44)               yes
==========================  =============================================  ======

CI on a clean clone of 49f6b6b (RTL of 60670a9) with an empty HOME passed all
22 targets in 917 s, beside nine place-and-route runs.
CI on a clean clone of 4f98a0b (RTL of 89e3a7d, with the endpoint rule of
the flow) with an empty HOME passed all 22 targets in 1,009 s, beside eleven
place-and-route runs.

Sign-off runs on 5067048
------------------------

Coverage, ``sim-x`` and the flattened netlist smoke test ran on the RTL of
89e3a7d, which 5067048 keeps, with the netlist that place and route 9 placed.

==================================  ========================================  ======
Target                              Result                                    Pass
==================================  ========================================  ======
``make coverage``                   2,750 of 2,801 lines, 98.2 %              yes
``make sim-x``                      no unknown control output after reset     yes
``make sim-gate-flat``              traffic and host reset equal to the RTL   yes
``make sim-gate-flat-planted``      planted inversion caught on path 0        yes
==================================  ========================================  ======

CI on a clean clone of 72692a9 with an empty HOME passed all 22 targets in
928 s, beside seven place-and-route runs. The clean clones of 5067048 and
12ebbb7 had failed ``flow-test``: the small design's flow first took the
pinned-site table of the full design, which matches none of its flops, and
then the committed seed 5, which its two-seed run does not include.

CI on a clean clone of a1e08da with an empty HOME passed all 22 targets in
483 s, beside the four place-and-route runs of the release run
(``runs/flow/release-run.rst``). Since 72692a9 the tests of the full-size
judge have joined ``flow-test`` and the post-check notes the rates of every
open-loop case. The release run itself repeated ``make coverage``, ``make sim-x``,
``make sim-gate-flat`` and ``make sim-gate-flat-planted`` with the results of
the table above.

CI on a clean clone of 9451bd2, which adds only documents and the list of
known misses of the full-size run to a1e08da, passed all 22 targets in 438 s
with an empty HOME.

CI on a clean clone of 7c9a6c7, the field sources, with an empty HOME passed
all 26 targets in 623 s beside the field sign-off run (``make field-full``).
The four new targets are ``field-image-test``, ``upgrade-test``,
``ctl-build-reg`` and ``sim-closed-wander-short``, and ``fit`` now packs the
26-tap field netlist. The longest were the planted bugs (619 s), the upgrade
written through the release control block (493 s) and ``fit`` (354 s), which
run beside the others. A first clone of 38d981a had failed ``model-test``:
the protection cases were still written for the guard of release 1.0, and
their harness stopped on the field guard's longer hold at D_b = 9.

CI on a clean clone of c9cec38, which adds tests, documents and the field
run's list of known misses to 7c9a6c7, passed all 26 targets in 629 s with an
empty HOME.

CI on a clean clone of 4b50e23, which adds the placement density probe and
its documents, passed all 26 targets in 688 s with an empty HOME. Two
place-and-route runs of the probe were routing on the same machine at the
time.

CI on a clean clone of 8159c68, which keeps the handoff words and the control
stores in block RAM and maps the short chains of the receive, control and
schedule logic to LUTs, passed all 26 targets in 898 s with an empty HOME,
while the field sign-off run of the same commit was placing on the same
machine.

CI on a clean clone of 50a8735 failed two of 27 targets (upgrade-test and
ctl-build-reg): their benches build the release control block, which has no
capture store stage, and the new capture checks named its registers. With
those checks left out of the release benches, CI on a clean clone of
ebf6ad9 passed all 27 targets (schedule-equiv is new) in 824 s with an empty
HOME, beside four field place-and-route runs.

CI on clean clones of eb3e7e8 and f399ad5, which carry the control block and
guard mends and their tests, passed 29 targets each (guard-sim-field and
sim-field-guard are new) with sim-field-freeze as the one listed miss, in
1,991 and 1,986 s with an empty HOME. Both ran beside six to ten field
place-and-route runs, on a machine with a load of 12 to 15 on 15 cores. The
longest target was mutants (1,979 s on f399ad5), which runs ctl-sim and the
other unit targets once per planted fault, then ctl-sim (995 s) and
upgrade-test (716 s). ctl-sim alone took 330 s before its new tests, with
one other simulation beside it. CI was not run on an idle machine, so the
twenty-minute aim is not shown to hold.

CI on a clean clone of 8b1643d passed 29 targets with sim-field-freeze as the
listed miss, in 1,656 s, with an empty HOME and a PATH of only the system
directories, beside the field sign-off run (four place-and-route seeds and
its other jobs). Its system Python refuses pip (PEP 668), so the setup took
pytest from the distribution's packages; on 4f8b3bd, before that fallback,
the same run could not install pytest. mutants took 1,648 s, ctl-sim 842 s
and upgrade-test 599 s.

CI on a clean clone of d82ddd5, which adds the fixed hash seed of place and
route and the field seed list, passed the same 29 targets with
sim-field-freeze listed, in 1,412 s with an empty HOME and only the system
PATH, beside ``make field-upgrade``. mutants took 1,407 s, ctl-sim 712 s and
upgrade-test 483 s.

CI on a clean clone of 87b740c, the first with the FREEZE test by bulk
delay, passed 29 targets and failed mutants: its row 3 was not applied,
because the fast-meter update of the guard it plants on had taken the
operand of its FREEZE mode. f886981 moves the row onto the new line, and
``scripts/mutants/run.py --only 3`` then plants it and guard-sim catches it.
CI on a clean clone of 44b922e passed all 30 targets, sim-field-freeze with
``guard_freeze`` and ``guard_freeze_below`` among them, in 1,927 s with an
empty HOME and only the system PATH, beside four field place-and-route
seeds. mutants took 1,921 s, ctl-sim 981 s and upgrade-test 629 s. CI on a
clean clone of 75c6889, which shares the OFDM of the FREEZE starts, passed the
same 30 targets in 1,712 s beside ``make field-upgrade``; mutants took
1,704 s, ctl-sim 835 s and upgrade-test 557 s.

CI on a clean clone of 6866bad, which registers the guard's FREEZE snap
compare, passed the same 30 targets in 2,654 s with an empty HOME and only
the system PATH, beside twelve field place-and-route seeds and then the
field sign-off run; mutants took 2,646 s. CI on a clean clone of 6b6cc46,
with no other run on the machine, passed the same 30 targets in 1,532 s;
mutants took 1,524 s and sets the time, so the twenty-minute aim is missed
even on an idle machine.

CI on a clean clone of 95a05d3, whose sim-field-freeze adds
``guard_freeze_short`` and ``guard_freeze_mid``, passed the same 30 targets
in 2,015 s with an empty HOME and only the system PATH, beside two field
seeds, the tails campaign of the guard model and the first sign-off
attempt; mutants took 2,008 s, ctl-sim 1,099 s and upgrade-test 701 s. CI on
a clean clone of 0ad94b8 passed them in 2,094 s at the lowest priority
beside the field sign-off run of 8cb01b6; mutants took 2,085 s.
