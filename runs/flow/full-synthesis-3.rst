Whole-design synthesis after the third area round
=================================================

We ran ``make synth fit`` on a clean export of commit 63f091f, after a further
round of area work on the guard (``runs/guard/ooc-timing.rst``, third round),
the solver (``runs/solver/area-2.rst``) and the canceller
(``runs/canceller/area.rst``). The field image was synthesized from the same
export with ``TAPS`` 26 and packed with nextpnr on its own.

===========  ====  ======  ======  ======  ===  ===  ====  ====  ===  ====
Unit         Inst  LUT     req     FF      EBR  req  plan  MULT  req  plan
===========  ====  ======  ======  ======  ===  ===  ====  ====  ===  ====
receive      4     1,976   2,800   1,348   0    4    4     0     0    0
transmit     4     160     1,800   417     0    4    0     0     0    0
canceller    4     24,198  20,000  20,178  4    8    4     92    72   88
solver       4     21,920  10,400  19,912  24   4    12    52    48   52
guard        4     20,874  3,600   12,737  8    0    0     4     4    0
capture      4     1,621   1,600   1,378   128  128  128   0     0    0
control      1     2,339   2,600   2,174   1    1    1     0     0    0
clock        1     95      700     107     0    0    0     0     0    0
total              73,183  43,500  58,253  165  149  149   148   124  140
===========  ====  ======  ======  ======  ===  ===  ====  ====  ===  ====

The netlist holds 43,897 LUT4, 13,563 CCU2C, 720 PFUMX, 540 TRELLIS_DPR16X4,
58,253 flip-flops, 165 DP16KD and 148 MULT18X18D. nextpnr packs it into::

    TRELLIS_COMB     79549 of 83640     95%  fits
    TRELLIS_FF       58253 of 83640     69%  fits
    MULT18X18D         148 of 156       94%  fits
    DP16KD             165 of 208       79%  fits
    fit: the design fits the device

Against the second synthesis (commit 6a95e00, 99,415 logic cells) the design
lost 20% of its logic cells and now fits. Per path the canceller went from
8,029 to 6,050 LUTs, the solver from 6,327 to 5,480 and the guard from 7,020
to 5,219, all still above the requirement's estimates. The logic cells exceed LUT4 + 2 x CCU2C + 6 x DPR16X4 (74,263) by 5,286.
Packing the netlist with ``--write`` shows where: nextpnr holds 16,205 CCU2C
cell pairs against 13,563 in the netlist, because it adds a cell to every
carry chain whose carry enters or leaves the fabric, which the comparators and
short counters cause.

Block RAMs went from 145 to 165: the guard keeps its lag sums and reference
history in two DP16KD per path, and the solver three words of every handoff
entry in three more.

The field image (``TAPS`` 26) does not fit::

    TRELLIS_COMB     85789 of 83640    102%  over
    MULT18X18D         156 of 156      100%  fits

Its cancellers take 30,110 LUTs against 24,198 at 24 taps.

Not run here: placement and routing, which have their own record.
