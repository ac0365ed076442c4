First synthesis of the whole design
===================================

We ran ``make synth`` on the work tree as soon as ``repeater_top`` existed,
while several units were still uncommitted and changing. The figures show the
state of the RTL at that point, not a release. Synthesis took 1,093 s
(18 minutes) of yosys time and 2.6 GB of memory.

Utilization by unit, from ``build/flow/synth/utilization.txt`` (LUT4
equivalents, ``req`` from the requirement's estimate, ``plan`` from the
architecture):

===========  ====  =======  ======  ======  ===  ===  ====  ====  ===  ====
Unit         Inst  LUT      req     FF      EBR  req  plan  MULT  req  plan
===========  ====  =======  ======  ======  ===  ===  ====  ====  ===  ====
receive      4     1,708    2,800   1,008   0    4    4     0     0    0
transmit     4     161      1,800   417     0    4    0     0     0    0
canceller    4     34,583   20,000  29,718  4    8    4     92    72   88
solver       4     35,005   10,400  19,148  12   4    12    52    48   52
guard        4     34,566   3,600   8,812   0    0    0     0     4    0
capture      4     1,621    1,600   1,380   128  128  128   0     0    0
control      1     3,315    2,600   2,122   1    1    1     2     0    0
clock        1     93       700     103     0    0    0     0     0    0
total              111,052  43,500  62,708  145  149  149   146   124  140
===========  ====  =======  ======  ======  ===  ===  ====  ====  ===  ====

As a check of the attribution of LUTs to units, we synthesized the guard
alone with the same script (``FLOW_TOP=guard``). It came to 8,488 LUT4
equivalents and 2,559 flip-flops, so four guards make 33,952 LUTs against
34,566 attributed in the whole design (2% apart) and 10,236 flip-flops
against 8,812. Flip-flops that lost their instance path in the flat netlist
are attributed by their loads, which moves some of them to neighbouring
units.

The netlist holds 77,236 LUT4, 15,316 CCU2C, 796 TRELLIS_DPR16X4, 62,708
flip-flops, 145 DP16KD and 146 MULT18X18D. nextpnr packs this into 118,402
TRELLIS_COMB cells against 83,640 in the LFE5U-85F (141%)::

    Info:           TRELLIS_FF:   62708/  83640    74%
    Info:         TRELLIS_COMB:  118402/  83640   141%
    Info:           MULT18X18D:     146/    156    93%

The design therefore does not fit the device, and no place and route, timing
or bitstream result exists yet. The excess is in the guard (about ten times
its estimate, with no multiplier used), the solver (over three times) and the
canceller. These are reported for the known-issues list. The flow itself ran
up to placement, where the floorplan script constrained the multipliers as
planned::

    floorplan: path[0].cxl (canceller) -> row 10: 23 multipliers
    floorplan: path[0].slv (solver_path) -> row 34: 13 multipliers
    floorplan: path[1].cxl (canceller) -> row 58: 23 multipliers

That is 46 multipliers on rows 10 and 58 each and 52 on row 34, against 44,
52 and 44 in the architecture, because each canceller has 23 multipliers instead of
22.

We stopped that nextpnr run (static placer, seed 1) after 50 minutes, still
in global placement with the cells far from legal. It wrote no result.

Not run: place and route to completion, the other seeds, the field image and
the pin check of this netlist. The synthesis time alone is close to the CI
aim of twenty minutes, which CI cannot meet with the full design once place
and route is added.
