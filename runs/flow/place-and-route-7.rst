Place and route 7: the worst paths of place and route 6 shortened
=================================================================

Place and route 6 (eb5c315) routed two seeds, and their misses lay in the
step-size register and the schedule's stage D, the capture trigger, the
alignment's peak register, the guard's logarithm and multiplier B select, the
serial solver's exponent, the clock gate of clk_txfwd and the arrival
samplers (``runs/flow/place-and-route-6.rst``). 60670a9 changes each of them
(design review rows 48 to 54) and adds the pre-route cluster step
(``flow/cluster.py``). We synthesized 60670a9 and started ``make pnr`` on
seeds 1 to 4 and the same rule on seeds 5 to 10 (router1, the committed
floorplan, no pad groups).

Synthesis
---------

69,214 LUT4, 58,128 flip-flops, 161 block RAMs and 156 of 156 multipliers,
packed into 73,082 of 83,640 logic cells (87%). ``flow/apart.py`` found the
16 strobe and phase flops and the 8 flops of multiplier B's select line of
each guard with no load outside it. yosys's ABC9 pass reports an abort of
ABC's ``&mfs`` step after ABC had written its mapped netlist, as it did on
eb5c315; see Not checked.

The cluster step
----------------

The first form of ``flow/cluster.py`` stopped the run when a flop found no
valid free site within reach (four tiles for the samplers, six for the gate
flops). Seeds 1, 5, 8 and 10 stopped there after placement, for example::

    ClusterError: cluster: path[0].rx.align.at_180_TRELLIS_FF_Q at
    X26/Y60/SLICEB.FF0 finds no valid free flop site within 4 tiles of X52/Y24

nextpnr accepts a flop in a tile only if its clock, reset and their modes
match those of the tile's other flops. A sampler on the falling edge of
clk_cxl or clk_txfwd, or a gate flop on its raw PLL clock, therefore needs a
tile without flops, and the receive logic around the toggle leaves few. From
037383b a flop without a site stays where the placer put it, and the reach is
ten tiles. Seeds 7 and 9 had reached the step after that change; seeds 1, 5,
8 and 10 were started again with it, and seeds 2, 3, 4 and 6 were still in
the placer's final legalisation.

======  ===============================================================
Seed    Cluster step (60 flops: 44 receive, 16 clock gate)
======  ===============================================================
1       34 moved, 20 left in place, the others already nearest
5       26 moved, 24 left in place
7       18 moved, 33 left in place
8       23 moved, 23 left in place
9       30 moved, 21 left in place
10      24 moved, 25 left in place
11      29 moved, 26 left in place
12      20 moved, 24 left in place
======  ===============================================================

On seeds 1, 5, 7, 8 and 12 none of the 16 gate flops found a site within ten
tiles of the DCCAs, and most falling-edge samplers stayed. On seed 10 six
gate flops moved, among them the falling-edge pair of the clk_txfwd gate,
while its rising-edge pair stayed 49 tiles from them; the half cycle
between them then took 5.96 ns (below). On seed 9 the placer had put
the 180-degree sampler of path 3 105 tiles from its toggle, and the step
moved its retiming flop next to the toggle, which lengthened the half cycle
between the two (below).

Seeds 2, 3, 4 and 6 were still in the placer's final legalisation 40
minutes after they started it, where the other seeds had passed it within
about 15 minutes, and seed 13 (started later) 35 minutes after; we stopped
them. Seeds 1 and 5 were stopped at about 2,300 s of router1 with 282,000
and 321,000 arcs still overused and no progress, and seed 8 at about 5,000 s
with 38,000 overused arcs and a batch of 1,000 iterations taking 800 s.

Field image
-----------

``make field`` with ``FLOW_PLACER=heap`` (BUILD=build/field7), the 26-tap
image with the field floorplan, as a different attempt after the static
placer had stayed in its final legalisation for more than an hour at
d0bf500. Synthesis gave 74,301 LUT4, packed into 78,585 of 83,640 logic
cells (94%) and 61,124 of 83,640 flops. nextpnr's heap placer stopped in its
first legalisation::

    ERROR: Unable to find legal placement for cell 'path[1].cxl.cap_rh_TRELLIS_FF_Q_70'
    of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.

The field floorplan constrains only the multipliers, so the limit is the
density: at 94% of the logic cells a flop finds no tile whose other flops
share its clock and reset. The field image was not placed.

Routing
-------

Seeds 9, 10, 12, 11 and 7 routed, in 5,208, 4,523, 6,072, 7,230 and 10,786 s
of router1. The flow's timing report (``flow/timing.py``) and
``flow/endpoints.py`` ran on each:

=================  ==========  =============  =============  =============  =============  =============
Clock (MHz, hold)  Target MHz  Seed 7         Seed 9         Seed 10        Seed 11        Seed 12
=================  ==========  =============  =============  =============  =============  =============
clk_cxl            122.88      111.79 (0.36)  97.89 (0.36)   110.11 (0.36)  116.37 (0.36)  116.66 (0.36)
clk_slv            92.17       99.23 (0.32)   99.42 (0.36)   94.30 (0.36)   99.05 (0.36)   91.03 (0.32)
clk_ctl            61.44       79.33 (0.36)   70.39 (0.36)   81.18 (0.36)   81.57 (0.36)   85.92 (0.36)
clk_txfwd          122.88      175.93 (5.20)  143.72 (5.17)  196.16 (5.02)  210.44 (4.76)  145.18 (6.11)
clocks.pll_txfwd   122.88      447.23 (4.49)  532.48 (4.32)  169.15 (3.76)  301.93 (4.22)  450.05 (4.36)
=================  ==========  =============  =============  =============  =============  =============

The receive, reference, oscillator and other PLL clocks pass on all five.
On seed 7, 21 of its 25 clk_cxl endpoints over the bound lie in the
schedule; the others are one bit of the status word of path 0 (8.95 ns), two
guard registers and one receive pipeline flop. Three samplers exceed their
bound (2.08 to 3.04 ns), one of them the rising-edge 90-degree sampler of
path 0 at 2.08 ns.
On seed 11 every one of the 11 clk_cxl endpoints over 8.14 ns lies in the
schedule of paths 1 and 2 (8.18 to 8.59 ns), behind the settings register,
which is the logic that 89e3a7d splits; clk_slv is met, and two samplers
exceed their bound (2.43 and 3.36 ns). Seed 12 has the best clk_cxl of any
routed run so far. Its 20 clk_cxl
endpoints over the bound are 14 in the schedule (the candidates and climb
tests that 89e3a7d registers), four in the guard's scaled residual of path 2
(8.15 to 8.32 ns) and two synchronous resets of path 3's canceller capture
register at 8.15 ns; clk_slv misses by 0.13 ns at one multiplier input after
the Gauss-Seidel step (10.98 ns), and six falling-edge samplers exceed their
bound (2.23 to 3.10 ns).

On seeds 9 and 10 clk_slv is met, and the serial solver's exponent register, 11.04 and
11.07 ns on place and route 6, is no longer among its worst endpoints (the
worst are the multiplier inputs after the Gauss-Seidel step, 10.06 ns on seed
9 and 10.60 ns on seed 10).

clk_cxl misses on all three. ``flow/endpoints.py`` finds 26 endpoints over
their bound on seed 9 and 23 on seed 10:

- the half cycle from the 180-degree sampler of path 3 to its retiming flop
  (5.11 ns on seed 9, 4.54 ns on seed 10, against 4.07 ns). On seed 9 the
  sampler lay 105 tiles from its toggle, where the placer had put it, and
  this path alone sets nextpnr's 97.89 MHz;
- the step-size candidates and the schedule's climb and dwell tests: two
  carry chains in series from the settings (8.71 ns), and the sums of the
  level at stage C (about 8.5 ns), 15 endpoints on each seed;
- the guard's scaled residual registers of path 2 (8.19 to 8.37 ns), whose
  shift register reaches the residual shifters through 3.38 ns of routing;
- on seed 9 the enables of path 2's setting copies (8.47 ns), where the
  crossing's index is decoded across the die.

The alignment's peak register, the capture trigger, the guard's logarithm
and multiplier B select and the old step-size path, which held the worst
endpoints of place and route 6, are not among them.

The crossing check fails on the arrival samplers only: five on seed 9 (2.18
to 5.37 ns) and four on seed 10 (2.17 to 4.35 ns) against 2.03 ns, all of
them falling-edge samplers (180 degrees on clk_cxl, 270 degrees on
clk_txfwd), which the cluster step could not move.

On seed 10 ``flow/endpoints.py`` puts the rising-edge flop of the clk_txfwd
clock gate 5.96 ns after its falling-edge source against a half cycle of
4.07 ns, with the insertion delays of the raw PLL clock's local routing,
while nextpnr's own figure for that clock passes (169.15 MHz). The flow's
timing report takes its setup figures from nextpnr, so it passes the clock.

Not checked
-----------

- ABC9's ``&mfs`` step aborts on the whole design (assertion in
  ``Abc_LitIsCompl``) after ABC wrote its netlist, and yosys reads that
  netlist and goes on with a warning. The netlist smoke test on the
  flattened netlist of 60670a9 (``make sim-gate-flat``) matched the RTL on
  the traffic and host reset cases from power-up, which is the only check
  of that netlist's function.

The placement picture ``runs/flow/placement.png`` was seed 10 until place and route 8 replaced it.
