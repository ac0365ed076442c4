Whole-design place and route, first attempts
============================================

This records the first placements and routings of the whole design, four paths
at full width with every pin. The design fits the device only since the third
area round, so these are the first runs of the product on the full
LFE5U-85F. Every run used the flow's settings (``--85k --package CABGA756
--speed 8``, the committed LPF, ``--placer static``, the multiplier floorplan,
no allow-fail or allow-unconstrained option) from a clean export of its
commit, seeds side by side.

At 95 and 96 percent
--------------------

============  ===========  =======================================================
Commit        Logic cells  Outcome
============  ===========  =======================================================
ed4a8d0       80,624       seed 1: strict legalisation of 76,438 cells did not
(96%)                      end in 50 minutes and was stopped. HeAP: "Unable to
                           find legal placement for cell ... after 10001
                           attempts"
63f091f       79,549       all four seeds placed (SA placement 1,064 s on seed
(95%)                      2). Routing with router1, 359,069 arcs: seed 2 still
                           had 79,826 arcs to route after 4,916 s and was
                           stopped; seeds 3 and 4 were slower
============  ===========  =======================================================

The static placer could not spread the logic cells at this density (overlap
stayed at 12.5% through the analytic phase) and left the congestion to the
legaliser and the router.

Cause and fix
-------------

Two changes brought the design to 88% of the logic cells at commit 11ace6a:

- ``flow/carry.py`` disconnects carry-outs that nothing reads. nextpnr spends
  a CCU2C on every chain with a connected carry-out, so this alone took 2,386
  cells off 63f091f (1,054 chains at 11ace6a).
- The solvers took the eight spare multipliers for their normalization
  products (741 logic cells per solver), and the guard lost 171 per path. All
  156 multipliers are now used, so the floorplan pins each solver's 13
  loop-side multipliers to row 34 and leaves the normalization products and
  the guards to the placer.

At 88 percent
-------------

Commit 11ace6a packs into 73,880 of 83,640 logic cells, 57,281 flip-flops,
156 multipliers and 165 block RAMs. All four seeds legalised in about 15
minutes and placed (SA placement 899.5 s on seed 3). nextpnr's estimate after
placement, seed 3::

    Max frequency for clock 'clk_cxl': 43.97 MHz (FAIL at 122.88 MHz)
    Max frequency for clock 'clk_slv': 70.63 MHz (FAIL at 92.17 MHz)
    Max frequency for clock 'clk_ctl': 66.60 MHz (PASS at 61.44 MHz)
    Max frequency for clock '$glbnet$rx_clk[3]$TRELLIS_IO_IN': 113.44 MHz (FAIL at 122.88 MHz)

Seed 1 was placed once more with ``--no-route`` to keep the placed netlist.
``flow/placement.py`` counts the multipliers per row and draws the
placement (multipliers and block RAMs coloured by unit on the three rows,
canceller red, solver blue, guard green, capture cyan; logic density in
grey). ``runs/flow/placement.png`` now shows the routed placement of the
second round (``runs/flow/place-and-route-2.rst``)::

    row    total  canceller      guard     solver
    10        52         46          0          6
    34        52          0          0         52
    58        52         46          4          2

nextpnr's estimate after that placement is 66.70 MHz for clk_cxl, 62.67 MHz
for clk_slv and 77.44 MHz for clk_ctl. A report written without routing
holds no critical paths, so the path behind these figures was not traced.

Routing with router1 (344,500 arcs) slowed to a stall: after 47 minutes seed
3 still had 151,675 arcs to route at 489 s per thousand iterations, and seeds
1, 2 and 4 stood at 235,000 to 253,000. We stopped them and placed the same
seeds again for router2.

Router2 (``--router router2``, the same placements for seeds 1 and 2) did
not converge either. Overused wires, at the iteration given:

======  ===============  ===============  ===============
Seed    lowest           last seen        iterations
======  ===============  ===============  ===============
1       30,080 (7)       50,216 (17)      17
2       27,540 (9)       54,148 (18)      18
3       30,710 (10)      40,874 (14)      14
4       28,354 (7)       48,465 (18)      18
======  ===============  ===============  ===============

Each iteration took about a minute. After its lowest point, between the
seventh and the tenth iteration, the overuse grew again on every seed, so
the runs were stopped.

What this leaves open
---------------------

- No routed netlist of the product exists, so there is no routed timing, hold
  figure, crossing check of the whole design or bitstream. The README lists
  this among its known issues.
- The post-placement estimates of clk_cxl (43.97 MHz on seed 3, 66.70 MHz
  on seed 1) are far below the units' out-of-context figures (122 to 160
  MHz). Their critical paths were not traced.
- The next runs should first cut congestion: fewer logic cells (the guard's
  time-shared rewrite), a placement without the multiplier floorplan
  (``FLOW_FLOORPLAN=0``) and one with HeAP at this density, and a report of
  the critical paths after placement.
- The field image (``TAPS`` 26) packs into 79,359 logic cells (94%) at
  3f1bff9; its placement, with ``flow/floorplan_field.csv``, was still in
  strict legalisation after more than an hour.
