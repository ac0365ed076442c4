Netlist smoke test
==================

``make sim-gate`` synthesizes ``repeater_top`` with yosys 0.69
(``synth_ecp5 -nowidelut -noflatten``), builds the netlist with Verilator 5.046
into the pins-only top-level testbench (``-DTB_PINS``), runs the traffic case
for ``TB_GATE_SAMPLES`` samples per path (600) on the netlist and on the RTL,
and compares what appears on the pins with ``tb/top/compare_pins.py``. The
primitive models are the installed ``ecp5/cells_sim.v`` of yosys, the
MULT18X18D and DP16KD stand-ins of ``tb/top/gate_models.v`` and the io unit's
stand-ins in ``tb/unit/io/ecp5_models.v``.

The rules copy ``rtl/`` into ``build/gate/rtl`` when the synthesis starts and
build both the netlist and the RTL side from that copy, so the RTL can move
during the run without the two sides parting. The commit of the copy is
written to ``build/gate/commit.txt``. We ran every step below on a clean export
of the named commit with our own files of the time on top.

Cause of the slow build
-----------------------

The earlier route flattened the design, which gave a netlist of 1.86 million
lines in which the four paths were four copies. Verilator inlined every cell
into one root class, whose header alone was 40 MB, so every C++ file carried a
275 MB precompiled header, and the build had not finished after 75 minutes.

We now keep the hierarchy (``-noflatten``), so each unit of the path is
synthesized once and the netlist has 447,840 lines. Verilator keeps the larger
units as classes of their own. The Verilator options are in
``tb/verilator/tb_gate.vc``: ``--output-split 20000``,
``--output-split-cfuncs 2000``, ``--x-assign fast``, ``--x-initial fast``, no
tracing, and ``-O1`` for the fast C++ only. The slow C++ is left unoptimized
because the symbol-table constructor alone took 11 minutes at ``-O1``.

=====================================  ==============  ==============
Step                                   flat            hierarchical
=====================================  ==============  ==============
synthesis, wall time                   14 min 12 s     3 min 8 s
netlist lines                          1,860,418       447,840
LUT4                                   64,307          66,692
TRELLIS_FF                             61,334          62,554
CCU2C                                  14,967          14,992
TRELLIS_DPR16X4                        988             996
DP16KD, MULT18X18D                     145, 144        145, 144
Verilator front end                    over 20 min     about 12 min
C++ compile                            not finished    13 min (-O1)
netlist simulation, 600 samples        not run         215 s
=====================================  ==============  ==============

Both synthesis columns are of commit a4ff878 on the same machine, run side by
side. The hierarchical netlist has 2,385 more LUT4 and 1,220 more flip-flops,
because no logic is merged or removed across unit boundaries. It is therefore
not the netlist that nextpnr places, which the smoke test leaves unchecked.

First run
---------

On a4ff878 with the first version of the rules, ``make sim-gate`` built and ran
to its comparison and failed. The transmitted samples of all four paths matched
for the first 3.2 us after the mute was released (437.7 us) and differed from
440.96 us on (``ffc100c7`` in the RTL run, ``fffd011f`` in the netlist run on
path 0). We first took the MULT18X18D stand-in for the cause, because it loaded
every register on CE0 while ``canceller_mult`` holds its B operand on CE1. The
stand-in now takes the clock, enable and reset of each register from its own
select, and stops the run on an asynchronous reset or the bypass, which it does
not model. The rerun below shows the same difference, so that was not the
cause.

Run on df3afe4
--------------

We exported df3afe4, put our files of the time on top and ran
``make -k -j2 sim-gate sim-gate-planted GATE_COMMIT=df3afe4`` from scratch. The
two netlist builds shared the machine with each other and with other runs.

=====================================  ====================================
Step                                   Result
=====================================  ====================================
synthesis                              3 min 10 s, 59,860 LUT4, 62,474
                                       TRELLIS_FF, 148 MULT18X18D, 145 DP16KD
Verilator build of the netlist         25 min 45 s, 434,249 netlist lines
RTL run, 600 samples per path          5.7 s
netlist run, 600 samples per path      195 s (2.68 us/s), finished
compare_pins self-test                 PASS, all five planted differences
                                       caught
comparison, RTL against netlist        FAIL
planted netlist against RTL            FAIL as required
planted netlist against netlist        FAIL from the first frame
whole make run                         32 min 39 s
=====================================  ====================================

The comparison failed on every path and on the STATUS reads::

    FAIL path 0: pin record 0 differs: RTL A 0 0, netlist A 0 1
         (934 of 6673 RTL records not in the netlist run)
    FAIL host: access 65 differs: RTL H 470268368 read 0110 00001106 00,
         netlist H 470268368 read 0110 0000200c 00
    compare_pins: FAIL

The transmitted samples differ from 440.96 us on, exactly as on a4ff878. In the
RTL run the guard raises alarm at 447.1 us and then toggles the mute every
12.5 us, while in the netlist run it never does. The RTL run sends 917 frames
with data on path 0, the netlist run 1,205.

We then found that the DP16KD of the installed ``ecp5/cells_sim.v`` is an empty
blackbox, so all 145 block RAMs read zero in the netlist run. The netlist
places them in the canceller (one per path), the solver core (three per path),
the capture buffer (32) and the flash upgrade (one). Since the output leaves the
RTL once the taps start to adapt, this is the most likely cause of the data
difference. It has not been confirmed by a rerun. A
DP16KD stand-in in ``tb/top/gate_models.v`` is needed before the comparison can
say anything about the synthesis.

The alarm line differs during the control reset for a separate reason. In the
netlist the flip-flop ``mute_hold`` of ``repeater_top`` powers up at the value
of its asynchronous set, as the device does after GSR, so alarm is high from
time 0 until the datapath reset ends at 82.76 us. In the RTL ``mute_hold`` has
no initial value and Verilator starts it at 0. The RTL should state the
power-up value. The comparison keeps this difference.

Run on ad1e73d, with the DP16KD stand-in
----------------------------------------

The DP16KD of the installed ``ecp5/cells_sim.v`` is an empty blackbox. The
rules now cut it from a copy of the cell library in the build folder, and
``tb/top/gate_models.v`` gives a behavioural DP16KD after the DP16KD
description of the ECP5 and ECP5-5G Memory Usage Guide. The netlist uses these
modes, all without output registers or chip-select decoding and with both
clocks on the rising edge:

==============================  =====  ===================================  =========
Unit                            Width  Ports                                Contents
==============================  =====  ===================================  =========
canceller                       36     A writes with byte enables, B reads  none
solver core                     36     A writes with byte enables, B reads  none
solver core seed table          18     A reads                              INITVAL
flash upgrade                   36     A writes with byte enables, B reads  none
capture buffer                  2, 9   A writes, B reads on clk_ctl         none
==============================  =====  ===================================  =========

The stand-in stops the run on an output register, write-through, a reset or a
port width it does not model. ``make sim-gate-models`` checks it on its own
against a plain array in the 1, 2, 4, 9, 18 and 36 bit modes, with the other
port reading the written word on the same edge, and requires a planted error in
every width to fail. ``sim-gate`` now runs it first.

The RTL leaves the power-up value of ``mute_hold`` undefined, so alarm differs
until the first reset release (the netlist flip-flop starts at its
asynchronous set, the RTL one at 0). ``compare_pins.py`` therefore compares
mute and alarm from the end of the reset on, taken as the first transmit record
of the RTL run (82.77 us). The levels at that time and every edge and frame
after it are still compared, and so is every register access. The self-test
shows an alarm pulse during the reset ignored, and an alarm or mute level that
is held past the reset end caught.

We exported 1f23917, synthesized it, and then put our files of 1260ecb,
9196746 and ad1e73d on top, so ``rtl/``, ``tb/``, ``tests/`` and ``mk/`` equal
ad1e73d. The other commits up to ad1e73d change only documents, CI and a script
that the smoke test does not use. The command was
``make -k -j2 GATE_BUILD=build/gate2/out sim-gate sim-gate-planted``. Its
``sim-gate`` stopped on a fault of the rule (the stand-in check had become the
first prerequisite and was passed to the simulator), which ad1e73d fixes, and
we then reran ``make GATE_BUILD=build/gate2/out sim-gate`` with the netlist
already built.

=====================================  ====================================
Step                                   Result
=====================================  ====================================
synthesis                              3 min 6 s, 59,832 LUT4, 62,778
                                       TRELLIS_FF, 148 MULT18X18D, 145 DP16KD
DP16KD stand-in check                  PASS, six planted errors caught
Verilator build of the netlist         about 26 min (planted copy alongside),
                                       434,849 netlist lines
netlist run, 600 samples per path      175 s (2.96 us/s), finished
compare_pins self-test                 PASS, seven planted differences
                                       caught, one ignored as intended
comparison, RTL against netlist        PASS
planted netlist against RTL            FAIL as required
whole first make run                   29 min 28 s
=====================================  ====================================

The comparison passed on every path and on the host::

    path 0: 6673 pin records equal from 82.77 us on, 917 frames carry data
    path 1: 6673 pin records equal from 82.77 us on, 917 frames carry data
    path 2: 6673 pin records equal from 82.77 us on, 916 frames carry data
    path 3: 6673 pin records equal from 82.77 us on, 916 frames carry data
    host: 73 register accesses equal
    compare_pins: PASS

The data difference from 440.96 us on is gone, which confirms the empty block
RAM model as its cause. The planted netlist fails from its first frame on every
path (``00000000`` against ``aaaaaaaa`` at 82.77 us).

=====================================  ==============  ==============
Comparison                             df3afe4         ad1e73d
=====================================  ==============  ==============
DP16KD model                           empty blackbox  stand-in
alarm during the reset                 compared        not compared
first difference                       alarm at 0 us   none
transmitted data                       differs from    equal
                                       440.96 us
register accesses                      differ at 65    73 equal
=====================================  ==============  ==============

Checks seen failing
-------------------

Every ``sim-gate`` run first plants five differences in copies of the RTL run
and requires ``compare_pins.py`` to catch each (one data bit, one mute edge,
one register read bit, a missing end record, a missing log). The
``sim-gate-planted`` target inverts bit 0 of every transmit data lane in the
``tx_port`` module of a copy of the netlist and requires the comparison to fail
on a pin record. Because the real netlist already fails, we also compared the
planted run with the netlist run. It differs from the first transmitted frame
at 82.77 us (``00000000`` against ``aaaaaaaa``) on every path, while the
register accesses are equal.

Not checked
-----------

- The smoke test passed on one case, the traffic case with 600 samples per
  path. Other cases were not run on the netlist.
- Mute and alarm are not compared before the end of the reset, because their
  power-up values are not defined by the RTL. ``mute_hold`` should be given a
  power-up value in the RTL.
- The DP16KD stand-in gives the old word when one port reads the word the
  other writes on the same edge, where the device result is not defined. Its
  layout of the 1, 2 and 4 bit modes inside the 18-bit word only matters for
  initial contents or mixed port widths, which the netlist does not use, and
  was not checked against the device.
- The hierarchical netlist is not the flattened netlist that nextpnr places.
  The flattened netlist of a4ff878 took 14 minutes to synthesize and was not
  simulated.
- The run is zero-delay and two-state. The specify blocks of the cell models
  are ignored, and registers without an initial value start at 0 in the RTL
  run.
- The DDR cells, the PLL and the oscillator are the io unit's stand-ins, not
  device models.
- The pins-only testbench flags 24 readbacks with status 01 in both runs. The
  smoke test does not judge the testbench's own checks.
- The installed ``cells_sim.v`` includes ``cells_ff.vh`` and ``cells_io.vh``
  twice. Verilator warns (MODDUP), and Icarus refuses the file, so we did not
  try Icarus on the netlist.
- The flattened synthesis of a4ff878 warned 32 times of conflicting drivers on
  the loop index ``j`` of ``solver_core``, which three processes assign.

Rerun on the third area round
-----------------------------

``make sim-gate`` on a clean export of commit 11ace6a, after the guard moved
its lag sums into two DP16KD per path, the solver three words of every
handoff entry into three more and its normalization products onto MULT18X18D,
and the canceller's tap step was narrowed. It passed::

    dp16kd_check: planted error in width 1 caught   (and widths 2, 4, 9, 18, 36)
    compare_pins selftest: PASS
    path 0: 6673 pin records equal from 82.77 us on, 917 frames carry data
    path 1: 6673 pin records equal from 82.77 us on, 917 frames carry data
    path 2: 6673 pin records equal from 82.77 us on, 916 frames carry data
    path 3: 6673 pin records equal from 82.77 us on, 916 frames carry data
    host: 73 register accesses equal
    compare_pins: PASS

The solver's MULT18X18D with its input and output registers and the guard's
DP16KD, whose read during a write of the same address the RTL declares a
don't-care, ran through the stand-ins of ``tb/top/gate_models.v``. The limits
above still hold: one case, the hierarchical netlist, mute and alarm compared
from the end of the reset. ``mute_hold`` now has a power-up value in the RTL,
but the comparison was not changed to start earlier.

Run on b90dbe4, with the read-port reset
----------------------------------------

The guard now clears a first-round lag sum through the synchronous output
reset of its 36-bit block RAM read port, and the stand-in stopped on it. The
stand-in now resets the read word at the clock edge whatever the clock enable
(yosys maps this reset as ungated), and still stops on every other reset.
Its own check drives the reset at random in the 36-bit mode, and a planted
error that ignores the reset (plant 37) fails.

We exported b90dbe4, put ``tb/top/gate_models.v`` and ``mk/tb.mk`` of 96556b9
on top and ran ``make sim-gate`` from scratch, beside four place-and-route
jobs.

=====================================  ====================================
Step                                   Result
=====================================  ====================================
synthesis                              43,705 LUT4, 11,888 CCU2C, 57,437
                                       TRELLIS_FF, 156 MULT18X18D, 165 DP16KD
DP16KD stand-in check                  PASS, seven planted errors caught
Verilator build of the netlist         8 min, 377,429 netlist lines
netlist run, 600 samples per path      144 s (3.59 us/s), finished
compare_pins self-test                 PASS, seven planted differences
                                       caught
comparison, RTL against netlist        PASS
whole make run                         about 14 min
=====================================  ====================================

::

    path 0: 6673 pin records equal from 82.77 us on, 917 frames carry data
    path 1: 6673 pin records equal from 82.77 us on, 917 frames carry data
    path 2: 6673 pin records equal from 82.77 us on, 916 frames carry data
    path 3: 6673 pin records equal from 82.77 us on, 916 frames carry data
    host: 73 register accesses equal
    compare_pins: PASS

``sim-gate-planted`` was not rerun on this netlist.

Flattened netlist from power-up, 4b197b3
----------------------------------------

The smoke test above ran on a netlist of its own, synthesized with
``-noflatten``. ``make sim-gate-flat`` now takes the netlist that nextpnr
places: the json that ``flow/synth.tcl`` writes after ``flatten -scopename``
and ``synth_ecp5 -nowidelut``, with the carry-outs that ``flow/carry.py`` cuts.
yosys reads that json and writes it back as Verilog. ``flow/carry.py`` leaves
1,021 unread carry-outs on x, which ``write_verilog`` gives as ``.COUT(1'hx)``
and Verilator refuses on an output port (PORTSHORT), so the rule writes them as
open ports and checks that none is left.

``compare_pins.py`` now compares every pin record from time 0 on, the mute and
alarm levels at power-up included, since ``mute_hold`` has a power-up value in
the RTL. Three planted differences were added to its self-test: the alarm of
one path and the mute of another inverted at power-up, and an alarm dropped for
1 us during the reset, which the old comparison ignored by design.

We exported 4b197b3, put the smoke-test rules and ``compare_pins.py`` of
343617d on top and ran ``make sim-gate-flat GATE_CASES="traffic path_reset"``
(``GATE_COMMIT=4b197b3``), with the Verilator build at three jobs, beside other
runs.

=====================================  ====================================
Step                                   Result
=====================================  ====================================
flow synthesis (``make synth``)        9 min 2 s, 42,233 LUT4, 11,727
                                       CCU2C, 56,013 TRELLIS_FF, 165
                                       DP16KD, 156 MULT18X18D
netlist written back                   1,614,601 lines, one module
Verilator build of the netlist         24 min: front end about 11 min, a
                                       212 MB precompiled header 6 min,
                                       six grouped C++ files
netlist run, traffic, 600 samples      124.7 s for 516 us (4.16 us/s)
netlist run, path_reset, 600 samples   171.5 s for 684 us
DP16KD stand-in check                  PASS, seven planted errors caught
compare_pins self-test                 PASS, ten planted differences caught
comparison, traffic                    PASS
comparison, path_reset                 PASS
=====================================  ====================================

::

    == traffic
    path 0: 6674 pin records equal from power-up on, first frame at 82.77 us, 917 frames carry data
    path 2: 6674 pin records equal from power-up on, first frame at 82.77 us, 916 frames carry data
    host: 73 register accesses equal
    == path_reset
    path 2: 9284 pin records equal from power-up on, first frame at 82.77 us, 2524 frames carry data
    path 3: 9280 pin records equal from power-up on, first frame at 82.77 us, 2873 frames carry data
    host: 88 register accesses equal
    compare_pins: PASS

The levels at time 0 agree (mute and alarm high on every path) and so does
every edge after them. In ``path_reset`` path 2 is held in reset by RUN three
times in traffic, and its mute and alarm edges, its cut frames and the
register accesses around each reset are equal in both runs.

The flattened netlist of a4ff878 (1.86 million lines) had not built in 75
minutes. This one has 1.61 million lines, and at three jobs Verilator grouped
its C++ into six files, each of which includes the 28 MB root header.

=====================================  ==============  ==============
Comparison                             b90dbe4         4b197b3
=====================================  ==============  ==============
netlist                                hierarchical,   flattened, the
                                       own synthesis   flow's json
mute and alarm compared from           end of reset    power-up
cases                                  traffic         traffic,
                                                       path_reset
result                                 PASS            PASS
=====================================  ==============  ==============

The host reset case hung in the pins-only testbench. It waited for the fall of
the control reset, which the pins-only bench takes from host_rst_n, and that
had already risen, so the run ended at the 20 ms limit. The pins-only bench now
reads ID until it answers; the host reset case has not been rerun on the
netlist with that change.

Host reset on the flattened netlist, 7b4983c
--------------------------------------------

We ran ``make sim-gate-flat`` with its default cases (``traffic host_reset``)
on a clean export of 7b4983c, the commit that delays the transmit reset by one
clk_cxl edge, with ``GATE_COMMIT=7b4983c`` and the Verilator build at three
jobs. The flow synthesis gave 50,750 LUT4, 13,752 CCU2C, 59,575 TRELLIS_FF,
161 DP16KD and 156 MULT18X18D, and the written-back netlist has 1,777,581 lines.

=====================================  ====================================
Step                                   Result
=====================================  ====================================
flow synthesis and write-back          8 min
Verilator build of the netlist         23 min
netlist run, traffic, 600 samples      129.0 s for 516 us (4.01 us/s)
netlist run, host_reset, 600 samples   259.7 s for 890 us (3.43 us/s)
DP16KD stand-in check                  PASS, seven planted errors caught
compare_pins self-test                 PASS, ten planted differences caught
comparison, traffic                    PASS
comparison, host_reset                 PASS
=====================================  ====================================

::

    == host_reset
    path 0: 12437 pin records equal from power-up on, first frame at 82.78 us, 4096 frames carry data
    path 3: 12399 pin records equal from power-up on, first frame at 82.78 us, 1342 frames carry data
    host: 127 register accesses equal
    compare_pins: PASS

The host reset pin falls at 502.6 us and rises 1 us later. The pins-only bench
then read ID until it answered, configured the four paths again and ran to its
end in both runs, so the fix of 9acc0fd works on the netlist. The mute and
alarm edges and the cut frames of the reset, now cut one clk_cxl edge after
the datapath reset, are equal in the RTL and netlist runs, and so are the 127
register accesses around the reset.

Each run counts 24 readbacks with status 01 per configuration (24 in
``traffic``, 48 in ``host_reset``), the same in both runs. These are the reads
of a path that is still in reset, which the pins-only bench cannot see, and
their data is the value written. ``sim-gate-planted`` was not run.

Flattened netlist of d0bf500
----------------------------

``make sim-gate-flat`` ran again on the netlist of d0bf500, the one that place
and route 5 placed, with the registered step size, the guard's synchronous
phase line and its separate shifters. Both cases match the RTL from power-up
on::

    == traffic
    path 0: 6674 pin records equal from power-up on, first frame at 82.78 us, 916 frames carry data
    host: 73 register accesses equal
    compare_pins: PASS
    == host_reset
    path 0: 12437 pin records equal from power-up on, first frame at 82.78 us, 4096 frames carry data
    host: 127 register accesses equal
    compare_pins: PASS

The pin records of paths 1 to 3 are equal as well (6,674 in ``traffic``,
12,399 to 12,425 in ``host_reset``). The later octave registers of the
schedule (8a1af0a) were not in this netlist.

Flattened netlist of 60670a9, with a planted copy
-------------------------------------------------

``make sim-gate-flat`` ran on the netlist of 60670a9, the one that place and
route 7 placed (``BUILD=build/final7``, Verilator at four jobs), and both
cases match the RTL from power-up on::

    == traffic
    path 0: 6674 pin records equal from power-up on, first frame at 82.78 us, 916 frames carry data
    path 3: 6674 pin records equal from power-up on, first frame at 82.78 us, 915 frames carry data
    host: 73 register accesses equal
    compare_pins: PASS
    == host_reset
    path 3: 12399 pin records equal from power-up on, first frame at 82.78 us, 1342 frames carry data
    host: 127 register accesses equal
    compare_pins: PASS

``sim-gate-planted`` inverts a bit in the ``tx_port`` module, which the
flattened netlist does not have. ``make sim-gate-flat-planted`` instead
inverts the output of path 0's first data DDR cell in a copy of the flattened
netlist and requires the traffic comparison to fail on a pin record. It did,
on path 0 only, from its first frame::

    FAIL path 0: pin record 3 differs: RTL P 82780736 00000000, netlist P 82780736 aaaaaaaa (6657 of 6674 RTL records not in the netlist run)
    compare_pins: FAIL

Paths 1 to 3 and the 73 register accesses stayed equal.


Run on the netlist of place and route 9
---------------------------------------

``make sim-gate-flat`` and ``make sim-gate-flat-planted`` ran on the flattened
netlist that place and route 9 placed (RTL of 89e3a7d, flow of 5067048, the
same synthesis as the committed seed 5). Both cases match the RTL from
power-up on, with the same pin-record and register counts as on 60670a9::

    == traffic
    path 0: 6674 pin records equal from power-up on, first frame at 82.78 us, 916 frames carry data
    host: 73 register accesses equal
    compare_pins: PASS
    == host_reset
    path 3: 12399 pin records equal from power-up on, first frame at 82.78 us, 1342 frames carry data
    host: 127 register accesses equal
    compare_pins: PASS

The planted copy failed on path 0 alone, as before::

    FAIL path 0: pin record 3 differs: RTL P 82780736 00000000, netlist P 82780736 aaaaaaaa (6657 of 6674 RTL records not in the netlist run)

The two targets took 1,710 s and 1,193 s beside the place-and-route runs.

Not checked
-----------

- The other limits of the earlier runs still hold: zero delay, two states, the
  stand-ins of ``tb/top/gate_models.v`` and ``tb/unit/io/ecp5_models.v``, and
  readbacks with status 01 that the pins-only bench flags in both runs.
