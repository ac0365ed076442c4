Whole-design place and route, second round
==========================================

The whole design now routes on the LFE5U-85F, in seven runs on four seeds of the netlist
of b90dbe4. Every run below used
``--85k --package CABGA756 --speed 8``, the committed LPF, ``--placer
static`` and no allow-fail or allow-unconstrained option, seeds side by
side. It does not meet its clocks.

Floorplan by path
-----------------

The first floorplan gave each canceller a whole multiplier row, shared with a
second canceller, so the multipliers of two paths alternated along the row
and each path's logic spread over the full width. A router2 congestion map of
that placement (907c906, seed 1, iteration 11) was hot in every region, most
of all around row 34 at both ends.

The floorplan now takes an optional column range. Each canceller and its
guard get half of row 10 or row 58, each solver a quarter of row 34, and each
path's two normalization products one DSP slice beside its canceller
(``doc/flow.rst``). On the netlist of 907c906 (73,880 logic cells, 88%):

=====================  =========  ==========  ================================
Run                    Placer     Wirelength  Routing
=====================  =========  ==========  ================================
row floorplan, seed 1  static     688,404     router2, lowest overuse 30,080
(first round)                                 at iteration 7, then rising
columns, seed 1        static     615,119     router2, lowest 15,576 at
                                              iteration 12, 58,119 at 26,
                                              stopped
columns, seed 2        static     617,286     router2, lowest 16,316 at
                                              iteration 13, 48,871 at 24,
                                              stopped
columns, seed 1        HeAP       1,176,811   stopped during placement
                                              (HeAP took 2,197 s)
columns, seed 3        static     609,794     router2, lowest 7,887 at
                                              iteration 16, 44,893 at 33,
                                              stopped
columns, seed 3        static     609,794     router1 on the same placement,
                                              routed in 5,031 s
=====================  =========  ==========  ================================

Wirelength is the placer's last figure. HeAP left twice the wirelength of the
static placer at this density. Router2's overuse fell for about fifteen
iterations and then grew on every run, while router1 finished, so the flow
keeps router1.

The congestion map of the seed 3 placement at router2's lowest point put
7,633 of 15,794 overuse units on nets of the solver cores, 1,671 on control,
1,482 on the guards and 1,383 on the canceller taps. The solvers are the
densest logic of the device (4,855 LUTs around 13 multipliers each, in a
quarter of the width), so the remaining congestion is theirs.

First routed design
-------------------

The router1 run above (907c906, seed 3) is the first routed netlist of the
product. ``flow/timing.py`` on it::

    clock                     target MHz  Fmax MHz  setup ns  hold ns  result
    clk_ctl                        61.44     88.88      5.02     0.64  PASS
    clk_cxl                       122.88     93.82     -2.52     0.63  FAIL
    clk_slv                        92.17     92.06     -0.01     0.41  FAIL

The hold column is the shortest same-clock path, since nextpnr does no hold
analysis. This run was routed from a placed netlist reloaded into nextpnr,
which dropped the LPF frequency of the receive, reference and PLL output
nets (they show as 12 MHz), and the check fails on that as it should. The
runs of the next section are whole flow runs.

The worst clk_cxl path (10.66 ns, 2.82 ns logic and 7.84 ns routing) starts at
the canceller's phase register of path 0 at (44,25), crosses 3.05 ns to the
guard's log unit at (4,44), runs through the isolation count's carry chain
and ends on the clock enable of a saturation flag. The guard's logic sat
20 rows below its multiplier, pushed away by the density. The worst clk_slv
path is the solver's loop step in path 2: multiplier output (3.05 ns clock
to out), 1.41 ns to the carry-save adder, then the carry chain.

Two findings of the crossing check on this run:

- Multipliers of different clocks shared DSP slices. The slice's two
  multipliers share four clock inputs, and nextpnr's packer moved a clk_cxl
  canceller multiplier to CLK2 when a clk_slv normalization product took
  CLK0, but nextpnr still timed all its registers on CLK0. Nine canceller
  and solver multipliers, and the flops around them, thus made 608 of the
  673 failing crossing lines, in both directions between clk_cxl and
  clk_slv, and their paths were left out of both clocks' figures.
  ``flow/timing.py`` now fails on any multiplier register clocked by a net
  other than CLK0 (26 on this run), and the floorplan gives the
  normalization products a slice of their own.
- The tag of the handoff entry is read in clk_cxl from the ``written``
  flags of ``solver_path``, which are clk_slv flops (eight endpoints per path).
  They are set together with the entry, which the schedule writes samples
  before the canceller reads it, but unlike the handoff RAM they are not
  accepted by any rule of the check, so these endpoints fail.
- The arrival-phase sampler at 270 degrees of path 3 (negedge clk_txfwd)
  reaches its retiming flop in 2.24 ns, against the quarter-period bound of
  2.03 ns to the next clk_cxl edge.

``ecppack --compress`` turned this run's configuration into a bitstream of
1,872,875 bytes. It is not a product image (timing is not met and the
netlist is older than the guard's last area round), and ``make pack`` does
not build it, because the committed seed fails.

Four seeds of b90dbe4
---------------------

The guard's fifth area round (``runs/guard/ooc-timing.rst``) took 1,913 LUTs
off the four guards. ``make synth`` at b90dbe4::

    unit         inst     LUT     req      FF   EBR  req  plan  MULT  req  plan
    receive         4    1973    2800    1348     0    4     4     0    0     0
    transmit        4     160    1800     417     0    4     0     0    0     0
    canceller       4   24193   20000   20182     4    8     4    92   72    88
    solver          4   19420   10400   18732    24    4    12    60   48    52
    guard           4   18446    3600   11956     8    0     0     4    4     0
    capture         4    1624    1600    1377   128  128   128     0    0     0
    control         1    2356    2600    2179     1    1     1     0    0     0
    clock           1      95     700     108     0    0     0     0    0     0
    total               68267   43500   56301   165  149   149   156  124   140

nextpnr packs it into 71,917 of 83,640 logic cells (86%). The commit 568aaf7,
whose RTL differs only in how the multiplier cell is read, synthesizes to the
same totals. Every multiplier row is full::

    row    total  canceller      guard     solver
    10        52         46          2          4
    34        52          0          0         52
    58        52         46          2          4

The first four seeds ran ``make pnr`` with the first column floorplan, in
which the normalization products shared slices with canceller multipliers.
The second four (marked "own slices") ran the committed floorplan, on the
same netlist. Fmax in MHz from ``flow/timing.py``; the shortest path is the
least over clk_cxl, clk_slv and clk_ctl:

=====  ==========  =========  =========  =======  =======  =======  ========
Seed   Floorplan   Placement  Routing    clk_cxl  clk_slv  clk_ctl  Shortest
                   s          s                                     ns
=====  ==========  =========  =========  =======  =======  =======  ========
1      columns     914        5,306      107.12   87.60    75.96    0.60
2      columns     1,092      6,207      99.74    83.31    79.25    0.41
3      columns     1,021      4,131      99.04    81.42    81.46    0.61
4      columns     914        6,819      104.00   91.73    78.82    0.60
1      own slices  880        7,551      107.12   87.68    80.00    0.63
3      own slices  949        7,424      105.41   87.48    76.50    0.60
4      own slices  883        5,446      105.04   93.90    74.50    0.60
=====  ==========  =========  =========  =======  =======  =======  ========

With their own slices the solvers' normalization products no longer pull
canceller multipliers onto the wrong clock, and on seed 4 clk_slv meets its
clock for the first time (93.90 MHz), while seeds 1 and 3 reach about 87.5
MHz. Seed 2 of the committed floorplan was still routing when this record
was written, with 49 arcs left after 122 minutes.

Targets are 122.88, 92.16 and 61.44 MHz. Every other clock passes on every
seed: the receive clocks at 189.5 to 246.6 MHz, the oscillator domain at
196.3 to 241.5 MHz and the PLL output nets above 220 MHz (first four seeds).

On seed 4 of the committed floorplan the worst clk_cxl path (9.52 ns, 2.02
ns logic and 7.51 ns routing) runs from the canceller's residual register of
path 3 at (101,60) 1.83 ns to the guard's residual scale shifter at (91,81),
which takes the residual at tx_strobe without a register, and through nine
LUT levels to the shifted copy. The worst clk_cxl path of seed 3 (10.10 ns)
runs from the guard's phase register of path 0 at (23,19), which yosys merged with the canceller's
phase register, 2.63 ns to the guard's gain logic at (9,48), and then through
a comparator chain and six LUT levels of the gain function. The guard's
multiplier is on row 10, but its logic lies some 25 rows lower, where the
placer found room. The worst clk_slv paths are the solver's loop step as
before.

Crossing check
~~~~~~~~~~~~~~

The committed ``flow/timing.py`` was run on every routed netlist (the first
four seeds had run an older copy in ``make pnr``).

=====  ==========  ===========  =======================  ======================
Seed   Floorplan   Multipliers  Handoff tag endpoints    270-degree sampler
                   off CLK0
=====  ==========  ===========  =======================  ======================
1      columns     8            32                       2.93 ns (path 0),
                                                         2.07 ns (path 2)
2      columns     8            32                       2.75 ns (path 0)
3      columns     8            32                       3.01 ns (path 0)
4      columns     8            32                       within 2.03 ns
1      own slices  0            32                       within 2.03 ns
3      own slices  0            32                       within 2.03 ns
4      own slices  0            32                       within 2.03 ns
=====  ==========  ===========  =======================  ======================

All other crossings are accepted by their rules (2,768 crossing endpoints on
seed 3). The 270-degree sampler and its retiming flop need to be placed
together, or the sample retimed on a later edge with the other phases
delayed to match; neither was done.

On seeds 1, 3 and 4 of the committed floorplan the handoff tags are the only
failing crossings (2,258 crossing endpoints each).

Bitstream
---------

``make pack`` builds no bitstream, because the committed seed fails timing.
``ecppack --compress`` on the configuration of seed 4 with the committed
floorplan wrote 1,839,330 bytes. It is not a product image and was not
loaded on a device.

Field image
-----------

The 26-tap image of b90dbe4 synthesizes to 73,440 LUTs and packs into 77,510
logic cells (92%) with 156 multipliers. The image of 3f1bff9 (79,359 cells,
94%) placed with the column floorplan in 29 minutes, where the row floorplan
had stalled in legalisation, but router1 still had 246,854 arcs to route
after 82 minutes and was stopped. ``make field`` on the 92% netlist placed
and still had 61,327 arcs to route after 64 minutes when this record was
written, so the field image has no routed timing.

What is open
------------

- clk_cxl misses 122.88 MHz on every seed (99.0 to 107.1 MHz), and clk_slv
  meets 92.16 MHz on one seed of seven. Its worst
  paths are in the guard, whose logic lands far from the canceller it reads
  and whose residual shifter has no input register. clk_slv met on one seed
  only.
- The handoff tag flags cross from clk_slv to clk_cxl without a rule of the
  check, and the 270-degree sampler missed its edge bound on three of the
  four seeds of the earlier floorplan.
- The field image and seed 2 of the committed floorplan are not routed.
- The picture ``runs/flow/placement.png`` is of seed 4 with the committed
  floorplan.
