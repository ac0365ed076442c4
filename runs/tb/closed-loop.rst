Closed-loop top-level runs
==========================

The top-level testbench now feeds each path's transmit frames back into its
receive pins through an integer feedback filter and adds the wanted signal
(verification document, Closed loop). We ran the closed-loop cases on clean
exports of the named commits under Verilator 5.046 and held every run to the
model's closed loop of ``model/closed.py``.

First run and the frame restart
-------------------------------

The first run of the loop at D = 8 (4,000 samples per path, on a working tree
of c0d62c2 that held uncommitted changes of others) failed on every path with
one error of each kind::

    FAIL path 0: testbench error no_frame_for_strobe 149 at 533103070 ps
    FAIL path 0: testbench error echo_needed_before_sent 149 157 at 533115277 ps

The first strobe after alignment restarts the serializer of tx_port while the
frame lane of the running zero frame is still high. The lane then stays high
for more than four cycles, the sink reported ``frame_shape`` and waited for the
next rising edge, and the frame of tx(0) was never read. Its echo was then due
with no frame behind it. The open-loop post-check had tolerated this because
tx(0) is muted.

At the pins the restarted frame is whole: its last eight cycles show the lane
high for four and low for four, with tx(0) on the data lanes. The sink now reads
a frame whenever the last eight cycles have that shape, and still reports the
cut frame before it (714e073). A restarted frame is dated a quarter cycle
before its first clock edge, where its lane would have risen. All 13 open-loop
cases and ``make sim-selftest`` still pass with the new sink.

==============================  ==================  ==================
closed_loop, D = 8              before 714e073      after
==============================  ==================  ==================
frame of tx(0) read             no, on every path   yes
echoes due before their frame   24 on every path,   0
                                all of tx(0)
post-check                      FAIL, 24 errors     PASS
==============================  ==================  ==================

One sample shorter
------------------

We ran the loop of ``closed_loop`` at D = 7 and D = 6 with 1,500 samples per
path (ef27882 with these files). The least time from the last clock edge
of a frame to the first bit of its echo was:

==============  ===========  ============  ============  ============
External delay  path 0       path 1        path 2        path 3
==============  ===========  ============  ============  ============
D = 8           77.31 ns     79.01 ns      81.41 ns      84.21 ns
D = 7           12.21 ns     13.91 ns      16.31 ns      19.11 ns
D = 6           fails        fails         fails         fails
==============  ===========  ============  ============  ============

D = 7 passed bit-exact on all four paths, so the check does not fire one
sample below the minimum bulk delay. The latency at lock is 373.6 to 380.5 ns
(45.9 to 46.8 cycles), and 8 x 7 - 46.8 - 7.75 leaves 1.5 cycles. At D = 6 every
echo was due before its frame had left::

    FAIL path 0: testbench error echo_needed_before_sent 149 155 at 532985069 ps

The case that must fail (``closed_early``) therefore runs at D = 6.

Early wander at D = 8
---------------------

``make sim-closed-wander`` runs ``closed_loop`` with path 0 12.5 cycles early,
path 1 11.5 cycles late and path 3 8 cycles early, inside what rx_align
accepts. On ef27882 with these files path 0 failed from receive sample 2,100 on,
when its latency passed about 56.25 cycles (it reached 474.0 ns)::

    FAIL path 0: testbench error echo_needed_before_sent 2092 2100 at 659526898 ps
    FAIL path 0: 1702 samples differ from the model's closed loop

Path 3 kept 20.34 ns (2.50 cycles) and paths 1 and 2 stayed at 9.9 to
10.2 cycles. The latency document derives the minimum bulk delay from the first
bits of the two samples, which leaves up to 64 cycles of latency at D_b = 8. If
a sample counts as sent only when its last bit has left, D_b = 8 covers 56.25
cycles, about 9.5 cycles of early wander after a lock at 46.75 cycles. Either
the early limit or the lower clamp of BULK_DELAY has to move, or the
requirement's "sent" has to be read as the first bit. This case fails and is
not part of CI.

Early wander, one sample more
-----------------------------

We ran the wander case again at D = 8 and at D = D_b = 9, everything else
equal, on e1e6521 with the files of edbe3c7 (which put MU_SHIFT = 0x5CBA on
the case) and the keyword rename of ``solver_core.v`` in the export only.

===================================  =====================  =====================
Figure                               D = D_b = 8            D = D_b = 9
===================================  =====================  =====================
path 0, echoes due before their      1,712 of 1,943         0 of 3,654
frame had left
path 0, least time from the last     0.04 ns (0.00 cycles)  48.83 ns (6.00 cycles)
bit of a frame to its echo
path 3, least time                   2.50 cycles            10.50 cycles
paths 1 and 2, least time            9.88 to 10.23 cycles   17.88 to 18.23 cycles
post-check                           FAIL                   PASS
===================================  =====================  =====================

::

    FAIL path 0: testbench error echo_needed_before_sent 2092 2100 at 659526898 ps
    postcheck wander9: PASS (0 errors)

The echo of tx(m) is due at the receive pins when receive sample m + D starts,
and the testbench asks that the last bit of tx(m) has left by then. With the
latency L from a receive sample's first bit to its transmit frame's first bit,
that is L + 7.75 <= 8 D. At D = 8 it holds up to L = 56.25 cycles, which leaves
9.45 cycles of early wander after a lock at 46.8 cycles, against the 13 that
rx_align accepts. The latency bound of the latency document, just below 61
cycles, needs 8 D >= 68.75, so D_b >= 9. At D = 9 path 0 reached 58.25 cycles
and kept 6 cycles.

So the minimum bulk delay of 8 holds only if a sample counts as sent once its
first bit has left. For the last bit, either the lower clamp of BULK_DELAY
moves to 9, or the early tolerance comes down to 9 cycles. Neither is changed
here. ``closed_wander.case`` stays at D = 8 and fails, and ``make
sim-closed-wander`` is not part of CI.

Clamp at 9
----------

From the field image on, the canceller clamps BULK_DELAY at 9 (e433002), and
every closed-loop case that ran at the minimum bulk delay moved to D = D_b = 9.
``closed_wander.case`` is otherwise unchanged. ``make sim-closed-wander``
passed on the working tree of e433002, on 461987e, which also takes the solver
feed from the ring in every case, and on cdaf3c1, which adds a register after
``phase_sync`` in rx_align (Verilator 5.046), with the same figures:

::

    path 0: 3654 echoes at D = 9, 0 needed before their frame had left, least time
      from the last bit of a frame to the first bit of its echo 48.83 ns (6.00 cycles)
    postcheck closed-wander: PASS (0 errors)
    simulation 5.3 s wall for 3000 samples per path

===================================  =====================  =====================
Figure                               clamp 8, D = D_b = 8   clamp 9, D = D_b = 9
                                     (e1e6521)              (e433002)
===================================  =====================  =====================
path 0, echoes due before their      1,712 of 1,943         0 of 3,654
frame had left
path 0, least time from the last     0.04 ns (0.00 cycles)  48.83 ns (6.00 cycles)
bit of a frame to its echo
path 3, least time                   2.50 cycles            10.50 cycles
paths 1 and 2, least time            9.88 to 10.23 cycles   17.88 to 18.23 cycles
post-check                           FAIL                   PASS
===================================  =====================  =====================

Path 0 locked at 378.4 ns and reached 474.0 ns (58.25 cycles). The figures at
D = 9 equal those of the same case on e1e6521 above, where only the case had
moved and the canceller still clamped at 8. The planted feedback tap was caught
(``sample n = 52 differs from the model's closed loop``).

``closed_wander_short.case`` is the CI copy (``make sim-closed-wander-short``).
It takes 1,600 samples and doubles every drift rate (1,250, -1,150 and 800 ppm
up to receive sample 1,250), so path 0 again drifts 12.5 cycles early. More of
the drift came before the lock, so path 0 reached only 465.9 ns. On 461987e it
passed in 6.1 s of simulation, 98 s with its Verilator build on one core, with
7.00 cycles left on path 0, 10.50 on path 3 and 17.88 to 17.95 on paths 1 and
2. cdaf3c1 gave the same figures, in 81 s with its build on three cores.

To see it fail, we ran the same case at D = D_b = 8 on a clean export of
9bf18b2, which clamps at 8, with only ``mk/tb.mk`` and the case file copied
in:

::

    path 0: 993 echoes at D = 8, 1262 needed before their frame had left, least time
      from the last bit of a frame to the first bit of its echo 0.08 ns (0.01 cycles)
    FAIL path 0: testbench error echo_needed_before_sent 1142 1150 at 597669959 ps
    postcheck closed-wander-short: FAIL (22 errors)

The canceller bench's ``mode`` case now writes a bulk delay of 8 and the
model takes it as 9. With the clamp of 8 put back in a copy of 279828c,
``make canceller-sim CXL_CASES=mode`` failed the case with 1,556 errors. The
other cases were not run on that copy.

Full length at D_b = 9
----------------------

We ran ``make sim-closed-full TB_FULL_JOBS=2`` on ba8e2a8, whose RTL is that
of cdaf3c1. The target took 466 s, the simulations 273.9 and 258.4 s.
``closed_40`` repeated every figure of 61ff452.

=====================================  ================  ================
Figure                                 D_b = 8           D_b = 9
                                       (61ff452)         (ba8e2a8)
=====================================  ================  ================
samples off the model's closed loop    0                 0
ERLE, last window, paths 0 to 3        22.8, 25.4,       21.4, 24.1,
                                       22.9, 23.1 dB     23.8, 21.2 dB
ERLE, lowest of the last eight         22.7, 24.9,       21.4, 23.6,
                                       22.5, 22.4 dB     23.0, 20.3 dB
muted samples per path                 42                43
clipped transmit samples               none              none
frame to echo, least                   9.50 to 10.35     17.50 to 18.35
                                       cycles            cycles
post-check, planted feedback tap       PASS, caught      PASS, caught
=====================================  ================  ================

::

    postcheck closed_9: PASS (0 errors)
    path 3: closed loop at D = 9, 307851 samples from receive sample 150, model ERLE
      over 150 windows: last 21.2 dB, lowest of the last eight 20.3 dB, 30 dB not
      reached, 43 samples muted, 0 clipped

The loop stays near the closed-loop bias bound, 23.2 dB at D_b = 9, and paths
0 and 3 end 1.4 and 1.9 dB lower than at 8. One draw per path was run, so we
do not read a trend into that.

Short case in CI
----------------

``closed_loop`` (8,000 samples per path) and ``closed_early`` (600 samples) are
in ``tests/cases/top``, so ``make sim`` runs them. On ef27882 with these files,
three cases at a time:

==========================  ==========  ==========
Run                         13 cases    15 cases
==========================  ==========  ==========
closed_loop                             27.2 s
closed_early                            9.4 s
all cases, wall time        82.1 s      91.8 s
==========================  ==========  ==========

``closed_loop`` passed bit-exact on all four paths, latency at lock 373.6 to
380.5 ns, 9.50 to 10.35 cycles between a frame and its echo, 15.360039 MS/s at
the receive and at the transmit pins. The guard cut the gain of paths 0 to 2
after its first isolation estimates (STATUS 0x310e, cause 1, alarm set), and
path 2 with its short blocks went from 0x0a00 down to 0x0012 in five steps
before it ramped again. The planted feedback tap was caught
(``sample n = 49 differs from the model's closed loop: d 0009008a model
00090085``). ``closed_early`` passed because the check fired. The ERLE of the
short case is below 1 dB, as the taps have only started to adapt.

Full length
-----------

We ran ``make sim-closed-full`` on a clean export of 4b197b3, one case at a time
on a shared machine. The whole target took 22 min 44 s, the simulations 347.4
and 338.4 s.

=====================================  ================  ================
Figure                                 D_b = 8           D_b = 40
=====================================  ================  ================
samples processed per path             307,851 to        307,851 to
                                       307,852           307,852
transmitted samples and d(n) off the   0                 0
model's closed loop
ERLE, last window, paths 0 to 3        23.2, 24.9,       29.6, 31.6,
                                       23.1, 23.4 dB     31.2, 29.6 dB
ERLE, lowest of the last eight         23.2, 24.4,       29.6, 31.6,
                                       22.5, 23.0 dB     29.6, 28.8 dB
30 dB reached and held                 none              path 1 at 9.6 ms,
                                                         path 2 at 19.6 ms
clipped transmit samples               67 on path 0      none
frame to echo, least                   9.50 to 10.35     265.50 to 266.35
                                       cycles            cycles
rate at the receive and transmit pins  15.360039 MS/s    15.360039 MS/s
slips, tag errors, post-check          none, PASS        none, PASS
=====================================  ================  ================

::

    path 1: closed loop at D = 40, 307852 samples from receive sample 149, model ERLE
      over 150 windows: last 31.6 dB, lowest of the last eight 31.6 dB, 30 dB 9.6 ms,
      73 samples muted, 0 clipped
    path 0: 15.360039 MS/s at the receive pins over 308009 samples, 15.360039 MS/s
      at the transmit pins over 307812 frames

The ERLE at D_b = 8 sits at the closed-loop bias bound of the model document
(22.6 dB at 8 samples), and at 40 samples two of four paths meet 30 dB within
20 ms. These are figures of the model, which the RTL matched sample for sample.
The rate is 2.5 ppm above 15.36 MS/s because the testbench's clocks follow the
measured clk_cxl period, which the picosecond time step rounds.

Full length on 61ff452
----------------------

We ran ``make sim-closed-full TB_FULL_JOBS=2`` on a clean export of 61ff452,
with the rewritten guard, the serial solver core and MU_SHIFT = 0x5CBA
(schedule on) on every path. The whole target took about 17 minutes, the
simulations 440.3 and 447.8 s. Both cases judged the guard's controls against
the guard model as well as d(n), k_mu and tx(n) against the model's closed
loop.

=====================================  ================  ================
Figure                                 D_b = 8           D_b = 40
=====================================  ================  ================
samples processed per path             307,851 to        307,851 to
                                       307,852           307,852
samples off the model's closed loop    0                 0
or off the guard model
ERLE, last window, paths 0 to 3        22.8, 25.4,       29.9, 32.3,
                                       22.9, 23.1 dB     32.4, 29.3 dB
ERLE, lowest of the last eight         22.7, 24.9,       29.9, 31.7,
                                       22.5, 22.4 dB     31.6, 28.8 dB
30 dB reached and held                 none              path 1 at 3.6 ms,
                                                         path 2 at 4.93 ms
muted samples per path                 42                74
clipped transmit samples               none              none
frame to echo, least                   9.50 to 10.35     265.50 to 266.35
                                       cycles            cycles
rate at the receive and transmit pins  15.360039 MS/s    15.360039 MS/s
slips, post-check                      none, PASS        none, PASS
planted feedback tap                   caught            caught
=====================================  ================  ================

::

    postcheck closed_40: PASS (0 errors)
    path 2: closed loop at D = 40, 307851 samples from receive sample 150, model ERLE
      over 150 windows: last 32.4 dB, lowest of the last eight 31.6 dB, 30 dB 4.93 ms,
      74 samples muted, 0 clipped

Against the run of 4b197b3 (fixed k_mu = 6, the earlier guard) the clipped
samples of path 0 at D_b = 8 are gone, and at D_b = 40 paths 1 and 2 reach
30 dB sooner (3.6 and 4.93 ms instead of 9.6 and 19.6 ms). Paths 0 and 3 at
D_b = 40 end at 29.9 and 29.3 dB and every path at D_b = 8 stays near the
closed-loop bias bound, so the 30 dB target is not met on those. These are
figures of the model, which the RTL matched sample for sample. The runs have
no reset, slip, setting change or feedback step in them.

Guard model ahead of its RTL
----------------------------

baaef07 lets the guard model decide the controls of sample n + 2, and the
guard RTL does not follow it yet (``guard-sim`` is a listed miss). On a clean
export of b68d66f the closed loop of ``closed_loop`` parted from the model at
sample 1 of every path, with every control of the RTL one sample ahead of the
model's::

    FAIL path 0: sample n = 1 differs from the guard model: gain 810 model 0, clear 1 model 0
    FAIL path 0: sample n = 2 differs from the guard model: clear 0 model 1
    FAIL path 0: sample n = 41 differs from the guard model: mute 0 model 1

We first checked that the difference came from that change and not from the
testbench. The same logs of ef27882 passed against the guard model of ef27882
and failed against that of b68d66f, with the transmitted samples equal in both.
The post-check now drives the model's path with the controls that the
canceller logged and compares the guard model's controls with them on their
own, so a guard that parts from its model no longer hides the path. With that,
on b68d66f:

==============================  ==============================  ========
Case                            Judged                          Result
==============================  ==============================  ========
closed_loop (``make sim``)      d(n), k_mu and tx(n) of the     PASS
                                path, guard from the log
closed_guard                    the same, and every gain,       FAIL
(``make sim-closed-guard``)     mute, adapt, clear and D_b of
                                the guard
closed_early                    the echo timing                 PASS
==============================  ==============================  ========

``closed_guard`` stays failing until the guard RTL decides for sample n + 2.
The full-length runs above were made before baaef07 and judged the guard as
well. They were not repeated after it.

Not checked
-----------

- The closed loop starts at the first tick after power-up and has no reset,
  slip or setting change in it. No 6 dB step of the feedback path was run at
  the top level.
- The canceller change of cbbfd64 (tx saturated instead of e) landed in the RTL
  before the model. Our runs matched the model at HEAD, and in them e did not
  reach its 18-bit limit, so they say nothing about the saturated case.
- D = 7 and D = 6 were run once with 1,500 samples and are not kept as cases
  apart from ``closed_early``.
- The guard RTL and model clamped at 8 in these runs. Every run above writes
  a bulk delay of 9, which both clamps pass unchanged.
