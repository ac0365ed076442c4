Place and route 5: registered step size, guard fixes and pad groups
===================================================================

We synthesized d0bf500 (``make synth``) and placed and routed it with
``make pnr`` on seeds 1 to 4 and the same rule on seeds 5 and 6 (router1, the
committed floorplan). This commit has the registered step size of the
schedule and the canceller's constants formed a cycle after the tick
(bad9fd2), the guard's synchronous phase line, its separate shifters and
registered cut gains and the -a register of its LUT multiplier (03b216b),
and a toggle flop of its own for the arrival samplers (fe2029d).

Synthesis gave 68,783 LUT4, 57,979 flip-flops, 161 block RAMs and 156 of 156
multipliers. ``flow/apart.py`` found all 16 strobe and phase flops in each
guard with no load outside it. On the netlist of a293973 the same check fails
with 11 of 16 flops in each guard and 381 to 384 loads outside it.

=========  ======  ======  =====  =====
Unit       LUT4    FF      EBR    MULT
=========  ======  ======  =====  =====
canceller  24,403  20,072  4      92
solver     19,436  18,732  24     60
guard      16,336  12,856  4      4
others     8,608   6,319   129    0
=========  ======  ======  =====  =====

Pad groups
----------

The first start had the pad groups of ``flow/groups.csv`` on: the arrival
toggle, the four samplers and their retiming flops of each path in a box of
four columns and five rows beside the receive clock pad. All four seeds
reached the final strict legalisation of 76,390 cells and were still in it
about five minutes later, while seeds 5 and 6 without the boxes, started five
minutes after them, had gone through it. We stopped the four and started them
again without the boxes (``FLOW_GROUPS`` empty, now the default). The 26-tap
field image without boxes (79,415 cells, 94% of the logic cells) stayed in the
same legalisation for more than an hour and was stopped.

Results
-------

Seeds 3, 6, 5 and 4 routed in 3,718, 4,404, 9,744 and 9,872 s. Seeds 1 and
2 were stopped at about 8,500 s with 34,606 and 28,116 overused wires and
more than 100 s per thousand iterations.

=================  ==========  ========  ========  ========  ========
Clock              Target MHz  Seed 3    Seed 4    Seed 5    Seed 6
=================  ==========  ========  ========  ========  ========
clk_cxl            122.88      92.69     90.11     97.35     93.78
clk_slv            92.17       88.78     96.62     93.16     92.71
clk_ctl            61.44       85.81     81.14     78.25     82.49
clk_txfwd          122.88      231.59    213.68    183.96    136.46
receive, PLL, osc              pass      pass      pass      pass
hold (SDF)                     0.36 ns   0.36 ns   0.36 ns   0.36 ns
sampler misses                 5         1         3         5
=================  ==========  ========  ========  ========  ========

clk_cxl fails on every seed. clk_slv meets on seeds 4, 5 and 6, clk_ctl,
clk_txfwd, the receive, PLL and oscillator clocks and hold on all four.

Before and after, on the best routed seed of each commit:

=========  ===============  ===============  ============
Clock      a293973 seed 1   d0bf500 seed 6   Target MHz
=========  ===============  ===============  ============
clk_cxl    82.14            93.78            122.88
clk_slv    95.29            92.71            92.17
clk_ctl    87.84            82.49            61.44
clk_txfwd  123.64           136.46           122.88
=========  ===============  ===============  ============

From the routed SDF of seed 6 (every clk_cxl endpoint, with the clock
insertion and setup), only 60 of 97,980 endpoints exceed 8.14 ns, and every
one is in the step-size schedule: 53 behind the step-size candidates and 7
behind the octave counts. The worst starts at the MU_SHIFT word in the host
registers across the die::

    Info:   clk-to-q  0.40  0.40 Source ctl.paths[3].link.copies[4].kept.copy_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  10.66 Source path[3].schedule.mu_shift_..._TRELLIS_FF_DI_1.DI
    Info: 3.62 ns logic, 7.05 ns routing

The guard, the canceller and the handoff, which held the worst paths of
earlier runs, are all within 8.14 ns on this seed. On seed 5 (97.35 MHz)
43 of the 55 endpoints over 8.14 ns are in the schedule as well (10.27 ns at
worst); the others are the -a register of the guard's LUT multiplier
(8.47 ns, 11 endpoints) and one bit of the guard's log window (8.18 ns). The
-a register is also the worst path of the guard alone. 8a1af0a registers the
octave counts and eb5c315 the settings where they enter the schedule; place
and route 6 runs that netlist.

The crossing check fails on one to five arrival samplers per seed (2.11 to
3.68 ns on seeds 3 and 6 against 2.03 ns), on paths 1 to 3, since nothing keeps them beside
their toggle now that the boxes are off. Every other crossing passes. The
multiplier rows hold each path's multipliers as planned.

The placement picture ``runs/flow/placement.png`` is seed 5.

Not checked
-----------

Seeds 1 and 2 have no timing. The field image was not placed. ``make
pack`` was not run, because no seed meets its clocks.
