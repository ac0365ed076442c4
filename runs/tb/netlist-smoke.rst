Netlist smoke test
==================

``make sim-gate`` synthesizes ``repeater_top`` with yosys 0.69
(``synth_ecp5 -nowidelut -noflatten``), builds the netlist with Verilator 5.046
into the pins-only top-level testbench (``-DTB_PINS``), runs the traffic case
for ``TB_GATE_SAMPLES`` samples per path (600) on the netlist and on the RTL,
and compares what appears on the pins with ``tb/top/compare_pins.py``. The
primitive models are the installed ``ecp5/cells_sim.v`` of yosys, the
MULT18X18D stand-in of ``tb/top/gate_models.v`` and the io unit's stand-ins in
``tb/unit/io/ecp5_models.v``.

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

- The smoke test has not passed. It ran to its comparison and failed, and the
  block RAM stand-in is missing.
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
