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
7       18 moved, 33 left in place, the others already nearest
9       30 moved, 21 left in place, the others already nearest
======  ===============================================================

On seed 7 none of the 16 gate flops found a site within ten tiles of the
DCCAs, and most falling-edge samplers stayed.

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

Not checked
-----------

- ABC9's ``&mfs`` step aborts on the whole design (assertion in
  ``Abc_LitIsCompl``) after ABC wrote its netlist, and yosys reads that
  netlist and goes on with a warning. The netlist smoke test on the
  flattened netlist of 60670a9 (``make sim-gate-flat``) matched the RTL on
  the traffic and host reset cases from power-up, which is the only check
  of that netlist's function.
