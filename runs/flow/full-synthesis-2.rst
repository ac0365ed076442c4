Whole-design synthesis after the area work
==========================================

We ran ``make synth fit`` on a clean export of commit 6a95e00, after the
canceller, solver and guard had each been reworked for area and the receive
path had gained its restart. Synthesis took 626 s of yosys time.

===========  ====  ======  ======  ======  ===  ===  ====  ====  ===  ====
Unit         Inst  LUT     req     FF      EBR  req  plan  MULT  req  plan
===========  ====  ======  ======  ======  ===  ===  ====  ====  ===  ====
receive      4     1,977   2,800   1,344   0    4    4     0     0    0
transmit     4     161     1,800   417     0    4    0     0     0    0
canceller    4     32,116  20,000  22,500  4    8    4     92    72   88
solver       4     25,309  10,400  21,264  12   4    12    52    48   52
guard        4     28,081  3,600   12,350  0    0    0     4     4    0
capture      4     1,619   1,600   1,380   128  128  128   0     0    0
control      1     2,344   2,600   2,173   1    1    1     0     0    0
clock        1     94      700     106     0    0    0     0     0    0
total              91,701  43,500  61,534  145  149  149   148   124  140
===========  ====  ======  ======  ======  ===  ===  ====  ====  ===  ====

The netlist holds 58,087 LUT4, 14,831 CCU2C, 720 PFUMX, 988 TRELLIS_DPR16X4,
61,534 flip-flops, 145 DP16KD and 148 MULT18X18D. nextpnr packs it into::

    TRELLIS_COMB     99415 of 83640    118%  over
    TRELLIS_FF       61534 of 83640     73%  fits
    MULT18X18D         148 of 156       94%  fits
    DP16KD             145 of 208       69%  fits
    TRELLIS_IO          50 of 365       13%  fits
    FAIL the design does not fit the device

Against the first whole-design synthesis (111,052 LUTs, 118,402
TRELLIS_COMB) the design lost 17% of its logic, but it still needs 18% more
logic cells than the device has. The guard (7,020 per path against an
estimate of 900), the solver (6,327 against 2,600) and the canceller (8,029
against 5,000) remain over their estimates. Every unit has a run record of
its own area work (``runs/guard/ooc-timing.rst``, ``runs/solver/area.rst``,
``runs/canceller/area.rst``).

Multipliers are 23 per canceller, 13 per solver and one per guard, 148 in
all, against 140 in the architecture. The 26-tap image needs two more per
canceller.

Not run: placement and routing of the whole design, the other seeds and the
bitstream, because the design does not fit.
