Two-path placement, a diagnostic
================================

The whole design does not fit the device (``runs/flow/full-synthesis-2.rst``),
so no run of the product can show how it places and times on the die. To see
that before the area work is done, we removed paths 1 and 3 (DL1 and UL1)
from the synthesized netlist of commit 50ebf85, kept DL0 and UL0 with the
control block, the clocks and every pad, and placed it with the flow's own
settings. This is not the product and proves no requirement.

Commands, from a clean export of 50ebf85::

    make synth
    # delete every cell whose name starts with path[1]. or path[3].
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json two_paths.json \
        --lpf constraints/repeater_top.lpf --placer static --seed 1 \
        --pre-place flow/floorplan.py (canceller 0 and 1 on row 10, solvers on row 34)

The netlist packed into 55,677 logic cells (66%), 32,778 flip-flops, 74
multipliers and 137 block RAMs. Placement took 781 s of simulated annealing
after the analytic placer. nextpnr's estimate after placement was 74.59 MHz
for clk_cxl and 91.34 MHz for clk_slv.

Routing took 1,519 s. The routed timing, from ``flow/timing.py`` on the
report (seed 1):

=======================  ========  ========  ========  =======  ======
Clock                    Target    Fmax      Setup ns  Hold ns  Result
=======================  ========  ========  ========  =======  ======
clk_cxl                  122.88    78.66     -4.58     0.41     FAIL
clk_slv                  92.17     98.18     0.67      0.63     pass
clk_ctl                  61.44     83.70     4.33      0.41     pass
rx_clk[0]                122.88    157.41    1.78      0.64     pass
rx_clk[2]                122.88    186.15    2.77      0.64     pass
=======================  ========  ========  ========  =======  ======

The clk_cxl path is 12.71 ns inside the guard of UL0, from a carry chain of
its decision to ``gain_next``. The solver meets 92.16 MHz with 6.5% margin.
Hold is met on every clock with nextpnr's ideal clocks.

The placement was drawn by ``flow/placement.py`` (canceller red
on row 10, solver blue on row 34, guard green, capture cyan, other logic
grey). ``flow/placement.py`` counts 46 multipliers on row 10, 26 on row 34
and the two guard multipliers on row 58.

The crossing check of ``flow/timing.py`` failed, with 86 lines of findings
that the next round must resolve one by one:

- the arrival-phase samplers of rx_align (``at_0``, ``at_180``, ``retimed``)
  are first flops of their own and not the synchronizer cell, so the check
  calls them unsynchronized;
- the reset synchronizers have gates ahead of their asynchronous inputs
  (logic before synchronizer, 1.86 to 4.80 ns);
- the clock-gate enables driven from clk_osc and the asynchronous mute set
  are reported unsynchronized;
- clk_txfwd has no constraint of its own in the report, and the four PLL
  outputs ahead of their DCCA gates are not in the expected clock list.

What follows for the product: at the netlist of 50ebf85, clk_cxl in the device
is far below its out-of-context figures, and clk_slv has little margin with
only two solvers placed. The guard of that commit (82 to 86 MHz alone,
``runs/guard/ooc-timing.rst``) is the slowest unit on clk_cxl, as the routed
path shows.
