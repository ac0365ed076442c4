Place and route 6: schedule settings registered
===============================================

Place and route 5 left every clk_cxl endpoint over 8.14 ns of seed 6, and 43
of 55 on seed 5, in the step-size schedule, behind the MU_SHIFT word that
comes from the host registers across the die and behind the octave count of
the gain. eb5c315 registers the settings and the target where they enter the
schedule (8a1af0a had registered the octave counts). We synthesized eb5c315
and started ``make pnr`` on seeds 1 to 4 and the same rule on seeds 5 and 6
(router1, the committed floorplan, no pad groups).

Synthesis gave 69,180 LUT4, 58,080 flip-flops, 161 block RAMs and 156 of 156
multipliers, packed into 73,048 of 83,640 logic cells (87%). ``flow/apart.py``
found the 16 strobe and phase flops of each guard with no load outside it.

Routing
-------

The runs started at the same time. About 78 minutes in, router1 stood at:

======  ===========  =====================
Seed    Router1 s    Arcs still overused
======  ===========  =====================
1       2,704        34,871
2       2,778        179,430
3       2,991        40,120
4       2,783        129,412
5       2,913        24,417
6       2,765        36,289
======  ===========  =====================

Seed 1 finished routing at 5,085 s. nextpnr's figures for it, read from its
log before the flow's timing report had run:

=========  ==========  ===============  ===============
Clock      Target MHz  d0bf500, best    eb5c315 seed 1
=========  ==========  ===============  ===============
clk_cxl    122.88      97.35 (seed 5)   110.02
clk_slv    92.17       96.62 (seed 4)   90.59
clk_ctl    61.44       85.81 (seed 3)   78.35
clk_txfwd  122.88      231.59 (seed 3)  128.21
=========  ==========  ===============  ===============

The schedule is no longer on the worst clk_cxl path. That path is now in the
receive alignment of path 1, from a counter into the synchronous reset of the
peak register, mostly routing::

    Info:   clk-to-q  0.40  0.40 Source path[1].rx.align.high_count_TRELLIS_FF_Q_1.Q
    Info:      setup  0.29  9.09 Source path[1].rx.align.peak_reg_TRELLIS_FF_Q.LSR
    Info: 1.60 ns logic, 7.49 ns routing

At 5,330 s seed 6 had 115 overused arcs left and seed 5 3,013, seed 3 15,659,
seed 4 62,799 and seed 2 90,186.

Seeds 1 and 5 at the end
------------------------

Seed 5 finished routing at 5,454 s, and the flow's timing report
(``flow/timing.py`` on the routed SDF and netlist) ran on both seeds. The
other four seeds were still routing when the session stopped, at about
5,500 s of router1 (seed 6 at 94 to 144 overused arcs, seed 3 at about
16,000, seeds 2 and 4 at 63,000 to 69,000), and have no figures.

=================  ==========  =====================  =====================
Clock              Target MHz  Seed 1 MHz (hold ns)   Seed 5 MHz (hold ns)
=================  ==========  =====================  =====================
clk_cxl            122.88      110.02 (0.36)          114.39 (0.36)
clk_slv            92.17       90.59 (0.36)           90.31 (0.32)
clk_ctl            61.44       78.35 (0.36)           75.34 (0.36)
clk_txfwd          122.88      128.21 (4.80)          121.09 (5.22)
clocks.pll_txfwd   122.88      108.08 (7.22)          273.52 (4.10)
=================  ==========  =====================  =====================

The receive, reference, oscillator and the other PLL clocks pass on both
seeds. The misses and their endpoints, read from the routed SDF (the counts
with ``flow/endpoints.py``, which a later commit added to the flow; it adds
the half-cycle paths within a clock that the first reading left out):

- clk_cxl, seed 5: 11 endpoints over 8.14 ns, nine of them in the step-size
  register (8.74 ns, the step arithmetic of the path between stages D) and
  two in the capture unit's recorder state of path 2 (8.57 ns, the capture
  trigger from the guard's mute through the die), then a peak register of
  the alignment (8.19 ns).
- clk_cxl, seed 1: 28 endpoints over 8.14 ns: the alignment's peak register
  (9.09 ns), the guard's logarithm window (8.95 ns, a priority chain of ten
  LUTs), the step-size register and the schedule's level and counter
  (8.08 to 8.74 ns), the -a register of the guard's multiplier B (8.21 ns,
  3.44 ns of it the route from the shared phase line) and the capture state.
- clk_slv, both seeds: one endpoint over 10.85 ns, the exponent register of
  the serial solver (11.04 and 11.07 ns, a priority chain of 14 LUTs over 40
  bits). The next endpoints are the DSP inputs after the Gauss-Seidel step,
  at 10.81 ns and below.
- clk_txfwd, seed 5: the retiming flop of the 270-degree sampler of path 1,
  half a cycle after it (0.12 ns short).
- clocks.pll_txfwd, seed 1: the clock gate's falling-edge flop lay 93 tiles
  from the rising-edge flop that takes it half a cycle later (4.21 ns of
  route against 4.07 ns in nextpnr's path). With the insertion delays of the
  raw clock's local routing, the SDF puts the two falling-edge flops of that
  gate over their half cycle (5.51 and 5.52 ns against 4.07 ns).
- Crossing check: the arrival samplers only, five on seed 1 (2.19 to
  4.38 ns) and four on seed 5 (2.58 to 4.82 ns) against 2.03 ns. On seed 5
  the samplers of path 0 lay up to 14 tiles from their toggle.

Each of these has a change in 60670a9 (design review rows 48 to 54), which
place and route 7 tests.

Not checked
-----------

Seeds 2, 3, 4 and 6 did not finish routing, so this run has two routed
seeds and no bitstream (``make pack`` refuses a seed that fails timing). The post-placement estimates
of clk_cxl were 88.58 to 93.89 MHz on seeds 2, 3 and 5, which on place and
route 5 turned into 92.69 to 97.35 MHz routed, so the estimate says little
about whether the schedule's fix closes the clock.
