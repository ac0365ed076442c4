Field image with block RAMs and guards floorplanned
===================================================

The field sign-off run of 8159c68 placed the field image on all four seeds,
and its two routed seeds missed clk_cxl by 0.44 and 0.25 ns
(``runs/flow/field-run.rst``). We read the routed netlists of both seeds
before changing anything.

Cause
-----

On both seeds the worst paths lie in path 2's guard, between flops 50 to 65
rows apart. The guards of paths 0 and 2 were split in two. About 2,250 of
the 3,840 logic cells of path 2's guard sat in the top half beside its
canceller and multiplier, and about 1,590 in the bottom half beside the
control block. That half took 531 connections to the status link
(``ctl.statuses``) and 111 to the setting link of the path, which sit at
the bottom of the die, so the placer drew the guard's status and phase logic
towards them. The guard's estimate block RAM had been legalised to (64,22),
some 50 columns from the guard. The block RAMs fill 187 of 208 sites, and
the static placer moves them a long way when it first legalises the block
RAMs and multipliers. The 128 capture block RAMs of the control block lay all
over the die, and so did the handoff block RAMs of each solver, whose output
reaches the canceller's ``cap_rh`` flops 3.85 ns away on seed 2.

Two more misses were logic in series. The residual-rise test of the
step-size schedule had an adder and a comparison in one cycle (8.16 to 8.28
ns on all four paths), and the capture recorder's write enable drove the 32
block RAMs of its store as well as the recorder state (8.20 to 8.24 ns).

Changes
-------

============  =============================================================
Commit        Change
============  =============================================================
8a97e25       capture store stage: enable, address and sample registered
              before the block RAMs; schedule rise test compared at stage D
              against a registered threshold
ca05cf8       floorplan memory rows: each solver's 12 block RAMs beside its
              multiplier row, the canceller's delay ring and the guard's
              estimate RAM in the row next to the canceller's multipliers,
              each capture's 32 block RAMs on its path's half
f83f571       the guards of paths 0 and 2 kept to rows 0 to 52 of their
              canceller's half
50a8735       schedule rise test back at stage C, as the carry out of one
              chain after a carry-save LUT level
============  =============================================================

The store stage costs 82 flip-flops per path. The field synthesis of 50a8735
gives 70,886 LUT4, 58,544 flip-flops and 73,880 logic cells (88%), against
70,662, 58,361 and 73,672 at 8159c68.

Runs
----

Variant A is the netlist of 8a97e25 with the table of ca05cf8, run with
``make field-pnr``. Variant B is the ``make field-full`` run on a clean clone
of f83f571 with an empty HOME, which also has the guards' logic rows. Both
ran beside each other and beside CI, so their routing times are long.

=====  ====  ================  ==============  ==============  ================================
Run    Seed  Router1 s         clk_cxl MHz     clk_slv MHz     Worst clk_cxl path
=====  ====  ================  ==============  ==============  ================================
A      1     6,804             126.09 (+0.21)  91.58 (-0.07)   none over; clk_slv: path 2's
                                                               serial solver loop
A      6     not placed                                        in strict legalisation after
                                                               20 minutes, stopped
A      2, 8  stopped                                           12,285 and 41,368 arcs left
                                                               after 7,253 s, stopped
B      6     4,446             121.30 (-0.11)  94.10 (+0.22)   path 1's schedule, stage D
                                                               comparison to the count enables
B      1     5,569             92.58 (-2.66)   97.13 (+0.56)   path 2's canceller word
                                                               ``other_im``, flop at (14,71)
B      8     7,955             78.34 (-4.63)   97.96 (+0.64)   path 2's ``cap_rh`` reset,
                                                               12.76 ns
=====  ====  ================  ==============  ==============  ================================

On A seed 1 and B seed 6 every other clock passes, hold is 0.32 ns or more,
and the crossing check finds no failing crossing among 1,346 endpoints. No
guard endpoint is among the 20 worst of clk_cxl on either. A seed 1 is the
first field placement on which clk_cxl is met::

    A1  Info: Max frequency for clock 'clk_cxl': 126.09 MHz (PASS at 122.88 MHz)
    A1  ERROR: Max frequency for clock 'clk_slv': 91.58 MHz (FAIL at 92.17 MHz)
    B6  ERROR: Max frequency for clock 'clk_cxl': 121.30 MHz (FAIL at 122.88 MHz)

The 21 endpoints over the period on B seed 6 are all in path 1's schedule.
The comparison of 8a97e25 sits beside the residual sums at (55,75), and its
result goes 2.91 ns to the level and count logic at (14,91) in the same
cycle. Commit 50a8735 takes the test at stage C again, in one carry chain,
so that the cycle before the enables starts from a register. The schedule
alone then reaches 196.04, 177.21 and 195.08 MHz on seeds 1 to 3.

Seeds 1 and 8 of B show a different kind of miss. A flop of path 2's
canceller that feeds the transmit word (``other_im``) was placed at (14,71),
6.36 ns from its logic, and the reset of ``cap_rh`` reached its flops after
12.76 ns. Both are single routes across the die, which the floorplan does not
bound.

Closed seeds of 50a8735
-----------------------

Variant C is the netlist of 50a8735 (70,886 LUT4, 73,880 logic cells) with
the table of f83f571, run with ``make field-pnr`` on seeds 6, 1, 2 and 8 and
then seed 4. Seeds 1 and 2 meet every clock and hold, every endpoint is
within its bound and the crossing check finds no failing crossing among
1,346 endpoints:

=============  ==========  =================  =================
Clock          Target MHz  Seed 2 MHz (ns)    Seed 1 MHz (ns)
=============  ==========  =================  =================
clk_cxl        122.88      125.72 (+0.18)     130.92 (+0.50)
clk_slv        92.17       100.12 (+0.86)     98.15 (+0.66)
clk_ctl        61.44       89.32 (+5.08)      93.08 (+5.53)
rx_clk[0..3]   122.88      186.12 or more     185.63 or more
hold                       0.36 ns or more    0.32 ns or more
router1                    3,536 s            4,972 s
=============  ==========  =================  =================

From the nextpnr log of seed 2::

    Info: Max frequency for clock                         'clk_slv': 100.12 MHz (PASS at 92.17 MHz)
    Info: Max frequency for clock                         'clk_ctl': 89.32 MHz (PASS at 61.44 MHz)
    Info: Max frequency for clock                         'clk_cxl': 125.72 MHz (PASS at 122.88 MHz)
    Info: Router1 time 3535.60s

Every PLL, reference and oscillator clock passes on both. The worst clk_cxl
endpoints of seed 2 are the canceller's capture of the handoff words and the
status link::

    7.95 ns of  8.14  path[2].cxl.cap_pi_TRELLIS_FF_Q_68.M
    7.71 ns of  8.14  ctl.statuses.path_word[2]_TRELLIS_FF_Q_10.DI
    7.67 ns of  8.14  path[1].guard.mul_a.p_2_TRELLIS_FF_Q_18.M

Seed 6 stayed in the static placer's strict legalisation of all 76,563
cells for 30 minutes and was stopped, as A's seed 6 had been. Seed 4 took
its place. Seeds 4 and 8 were stopped in router1 (see Not run).
``make field-pack FLOW_FIELD_SEED=2`` packed the field bitstream after
``flow/seeds.py`` passed seed 2 (1,919,592 bytes, SHA-256 c3fdea30...226331),
and ``make field-image`` put it at address 0 beside the
golden bitstream, whose hash it checked (d421e989...e48dee) and found in both
golden slots. The 17 boot cases pass on that image. The committed field seed
is now 2 (``mk/flow.mk``). The placement of seed 2 is pictured in
``runs/flow/field-floorplan.png``.

Sign-off jobs of f83f571
------------------------

The ``make field-full`` run of variant B judged 16 jobs passed, 7 known
misses and 2 failed, as on 8159c68. field-pack and field-image fail because
no seed passes, so there is no field bitstream. Seed 2 reached the limit of
10,800 s with 63,012 arcs left.

=========================  ========  =======  ======================================
Job                        Status    Seconds  Result
=========================  ========  =======  ======================================
field-synth                0         297      70,795 LUT4, 58,616 flip-flops, 73,807
                                              logic cells, 187 block RAMs
field-pnr, seeds 6 1 2 8   2         10,802   table above, seed 2 timed out
golden                     0         5,395    a1e08da rebuilt with its committed hash
model-field                2         1,322    listed miss, the model did not change
                                              since 8159c68
sim-full                   0         772      bit-exact, 15.360039 MS/s at the
                                              transmit pins
sim-closed-full            0         949      D_b 9 and 40 bit-exact, no clipped
                                              sample, planted tap caught
sim-closed-wander          0         11       no echo due before its frame had left
sim-gate-flat, planted     0         1,472    netlist equal to the RTL from power-up,
                                              planted copy fails
coverage                   0         197      2,836 of 2,883 lines (98.4%)
sim-x                      0         395      no unknown control output after reset
canceller-ooc-field 1..4   2/0/0/0   121-160  163.80, 172.47, 164.42 and 169.58 MHz
guard-ooc 1..3             0         49-78    168.21, 169.84 and 170.74 MHz
solver-ooc-field 1..4      2         106-145  listed miss, as on 8159c68
=========================  ========  =======  ======================================


Not run
-------

- ``make field-full`` on 50a8735 or later. The field image of this RTL was
  placed, routed, packed and imaged with ``make field-pnr``,
  ``make field-pack FLOW_FIELD_SEED=2`` and ``make field-image`` one by
  one, beside the sign-off run of f83f571, and the sign-off jobs that do
  not depend on the schedule's rise test (campaign, simulations, coverage,
  netlist smoke test, units alone) come from that run on f83f571. The rise
  tests of f83f571 and 50a8735 are both proven equal to that of 3df026e
  (``make schedule-equiv``), and CI's short top-level runs pass on
  ebf6ad9, but the full-length top-level runs were not repeated on 50a8735.
- Seeds 4 and 8 of 50a8735 were stopped in router1 to close the session:
  seed 4 after 5,147 s with 3,061 arcs left, and seed 8 after 6,304 s with
  147 arcs left. Their estimates after placement were 82.75 and 75.44 MHz
  on clk_cxl. ``flow/seeds.py --committed 2`` over seeds 2, 1, 4 and 8
  passes on seeds 2 and 1 and counts 4 and 8 as failed.
- A floorplan of the canceller's transmit word and its handoff capture,
  whose single routes across the die failed two seeds of f83f571.
