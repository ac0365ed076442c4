Place and route 8: step-size candidates in two registers
========================================================

On the two routed seeds of place and route 7 (60670a9) 15 of the 23 and 26
clk_cxl endpoints over 8.14 ns lay in the step-size schedule, behind two
carry chains in series in each step-size candidate and behind the sums of the
level in the climb and dwell tests, and seven in the guard's scaled residual
behind its shift register (``runs/flow/place-and-route-7.rst``). 89e3a7d gives
each candidate two registers and tests the sums every cycle (design review
row 55), and 90fff44 gives the guard's estimate shifters their own copy of the
shift. We synthesized 89e3a7d and started ``make pnr`` on seeds 1 to 4 and the
same rule on seeds 5 to 8 (router1, the committed floorplan, the cluster
table of 037383b, no pad groups).

Synthesis
---------

68,771 LUT4 and 58,219 flip-flops, 161 block RAMs and 156 of 156 multipliers.
``flow/apart.py`` found the 16 strobe and phase flops and the 8 flops of
multiplier B's select line of each guard with no load outside it.

Routing
-------

Seed 4 routed in 4,491 s of router1, and the flow's timing report and
``flow/endpoints.py`` ran on it:

=================  ==========  ==============  =========  =======
Clock              Target MHz  Seed 4 MHz      Setup ns   Hold ns
=================  ==========  ==============  =========  =======
clk_cxl            122.88      122.71          -0.01      0.36
clk_slv            92.17       95.47           0.38       0.36
clk_ctl            61.44       80.35           3.83       0.36
clk_txfwd          122.88      95.60           -2.32      4.81
clocks.pll_txfwd   122.88      244.50          4.05       5.41
=================  ==========  ==============  =========  =======

The receive, reference, oscillator and other PLL clocks pass. clk_cxl misses
by 0.01 ns at one endpoint of 98,425 (``flow/endpoints.py``)::

    clock clk_cxl: period 8.138 ns, 98425 endpoints, 1 over their bound
         8.15 ns of  8.14  path[0].schedule.adapt_n_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
         7.93 ns of  8.14  path[0].schedule.follow_LUT4_B_Z_CCU2C_S1_CIN_CCU2C_COUT_A0_TRELLIS_FF_Q.DI

That path runs from the schedule's settings register through one carry chain
and two LUTs to a schedule flop, most of it routing. The step-size
candidates, the guard's scaled residual, the capture and status paths that
missed on place and route 7 are all under the bound; the next endpoint is
7.93 ns.

clk_txfwd misses on one half cycle: the placer put the 270-degree retiming
flop of path 3 76 tiles from its toggle and 88 columns from its sampler, and
neither found a valid free site within ten tiles in the cluster step::

    Info:   clk-to-q  0.40  0.40 Source path[3].rx.align.at_270_TRELLIS_FF_Q.Q
    Info:    routing  4.84  5.23 Net path[3].rx.align.at_270 (118,53) -> (30,77)

The crossing check fails on five samplers (2.15 to 2.86 ns against 2.03 ns),
four of them on falling edges and the 90-degree sampler of path 3.

This is the first routed run whose clk_cxl is within 0.2 ns of 122.88 MHz.
It does not close: clk_cxl, clk_txfwd and the sampler crossings miss, and
``make pack`` refuses it.


The placement picture ``runs/flow/placement.png`` is now seed 4 of 89e3a7d.

Seeds 2, 5, 6 and 7
-------------------

Four more seeds routed before the machine that ran them was replaced, and
their report files went with it. The figures below are those that the flow's
timing report, ``flow/endpoints.py`` and the crossing check printed then
(clk_ctl of seeds 2, 5 and 6 was not noted).
Seed 3 stayed in the static placer's final legalisation for more than 35
minutes and was stopped; seeds 1 and 8 had not converged in router1 and were
lost with the machine.

=================  ==========  =======  =======  =======  =======
Clock (MHz)        Target      Seed 2   Seed 5   Seed 6   Seed 7
=================  ==========  =======  =======  =======  =======
clk_cxl            122.88      120.38   104.54   114.60   125.98
clk_slv            92.16       98.71    97.65    99.04    97.35
clk_ctl            61.44       \-       \-       \-       81.91
clk_txfwd          122.88      104.65   131.61   124.69   128.50
router1 (s)                    7,983    6,724    6,548    7,240
=================  ==========  =======  =======  =======  =======

On seed 7 every clock passes: clk_cxl by 0.20 ns, the receive, reference,
PLL and oscillator clocks by nextpnr, hold with 0.32 ns or more from the
routed SDF, and ``flow/endpoints.py`` finds no endpoint over its bound on any
clock. It is the first routed run of the whole design that meets every
clock. Its only failures are four arrival samplers in the crossing check
(2.23, 2.38, 2.40 and 3.92 ns against 2.03 ns), so ``make pack`` refuses it
as it refuses every seed with a failing crossing.

Seed 2 misses clk_cxl by 0.17 ns at two endpoints, clk_txfwd behind a
sampler retime half cycle, and the gate synchronizers of pll_cxl and pll_slv
at one endpoint each. Seeds 5 and 6 miss clk_cxl at seven and three
endpoints. Three, four and five samplers fail the crossing check on seeds 2,
5 and 6.

Every seed of this netlist fails the crossing check on its samplers, all but
one on a falling edge, which the cluster step cannot move. The next netlist
pins the samplers beside their toggle before placement
(``runs/flow/place-and-route-9.rst``).

