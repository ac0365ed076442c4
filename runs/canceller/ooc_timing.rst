Canceller out of context
========================

We placed and routed one canceller alone at 164 MHz, a third above
clk_cxl, after every structural change::

    make canceller-ooc            # sh flow/ooc/canceller/run.sh build/canceller/ooc24 24 164 1
    make canceller-ooc-field      # the same with TAPS = 26

The script runs ``synth_ecp5 -nowidelut`` as the top-level flow does and then
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static --freq 164``. Out of context the clock and the high-fanout nets are
routed in fabric, and input ports have no delay, so a path that starts at a
port is only as long as its logic.

Runs
----

=====  ========  =====  ====================  ==============================================
Run    Commit    Taps   Fmax MHz (seed)       Critical path
=====  ========  =====  ====================  ==============================================
1      e5cc727   24     71.5 (1)              phase bit, selected eta word, one-cycle shift
                                              and comparator saturation into et (14.0 ns)
2      1fbe073   24     98.8 (1)              tap step: fine shift, rounding adder and
                                              comparator saturation (10.1 ns)
3      (tree)    24     127.1 (1)             eta adder: two chains and four logic levels
                                              of saturation (7.9 ns)
4      53d0db0   24     140.4 (1)             EBR output (4.1 ns clock to out) through the
                                              x select into the filter operand (7.1 ns)
4      53d0db0   26     127.9 (1)             sums of rh_3 / rh_4 and their correction,
                                              two chains in one cycle (7.8 ns)
5      580a5b6   24     137.3 (1)             eta adder (7.3 ns)
5      580a5b6   26     132.6 (1)             ring read address through the
                                              read-during-write compare (7.5 ns)
6      3d48149   24     150.8 (1), 149.9 (2)  eta adder (6.6 ns)
6      3d48149   26     139.5 (1)             tail tap write behind a shared phase bit (7.2 ns)
7      8f01b67   24     150.1 (1), 143.1 (2)  eta_3 operand register routed to the far
                                              lane's update multiplier (6.7 ns)
7      8f01b67   26     133.7 (1)             tail tap write (7.5 ns)
8      ef652ec   26     137.8 (1), 139.7 (2)  filter multiplier, operand routing (7.2 ns)
9      de34c69   24     136.4 (1), 137.5 (2)  eta adder, and the tag compare into tag_error
9      de34c69   26     140.3 (1)             tail tap write (7.1 ns)
10     e15abde   24     146.3 (1), 146.8      update multiplier whose lane operand copies
                        (2), 146.3 (3)        yosys merged back into one register (6.8 ns),
                                              eta adder on seed 3
10     e15abde   26     142.8 (1), 142.4 (2)  filter multiplier output routing (7.0 ns),
                                              tail tap write on seed 2
11     bcb3ea3   24     142.5 (1), 149.4 (2)  eta adder, now alone at the top (6.7 ns)
11     bcb3ea3   26     139.7 (1)             eta adder (7.2 ns)
12     cbe6357   24     139.5 (1), 158.9 (2)  gain multiplier, fabric operand registers
                                              (7.2 ns) on seed 1
12     cbe6357   26     147.0 (1), 133.0 (2)  phase bit with a 2 to 3 ns fanout into the
                                              tail operand select or the loop operand
                                              select and its correction chain
13     9b99d85   24     150.2 (1), 156.3 (2)  operand selects into the DSP input
                                              registers: e(n) into the gain multiplier,
                                              et into the Karatsuba sum (6.4 to 6.7 ns)
13     9b99d85   26     147.4 (1), 136.7 (2)  the same, and a phase bit with a 2.6 ns
                                              fanout into the tail update operand
14     9b34753   24     144.6 (1), 153.4 (2)  et sum and e(n) into the gain multipliers
14     9b34753   26     138.6 (1), 146.2 (2)  filter products from the DSP output
                                              registers through three lane adders
15     2f1e0b0   24     158.6 (1), 146.5      e(n) into the gain multiplier on seeds 1
                        (2), 148.6 (3),       to 3, et sum into the gain multiplier on
                        148.7 (4)             seed 4
15     2f1e0b0   26     151.8 (1), 141.2      e(n) into the gain multiplier, and the
                        (2), 141.7 (3),       tail filter product through its phase
                        140.8 (4)             gate on seed 4
16     (tree)    24     154.5 (1), 144.2 (2)  f + c one cycle early: the c shift and the
                                              sum into the new register (6.5 to 7.0 ns)
16     (tree)    26     140.4 (1), 137.6 (2)  the same, dropped
17     c5d978b   24     152.4 (1), 154.6      e(n) into the gain multiplier on every
                        (2), 152.2 (3),       seed (6.6 to 6.7 ns)
                        148.6 (4)
17     c5d978b   26     143.1 (1), 145.1      tail update operand select, tail filter
                        (2), 142.2 (3),       product into the lane sum, and e(n) into
                        144.0 (4)             the gain multiplier on seed 4
18     996f5b0   26     148.4 (1), 148.6      eta shifter coarse stage on seed 1, a
                        (2), 139.5 (3),       register in front of d - f - c on seed 3
                        154.0 (4)
19     1a97d80   24     154.6 (1), 155.9      second area round, see ``area.rst``
                        (2), 150.7 (3),
                        152.4 (4)
19     1a97d80   26     155.2 (1), 148.8
                        (2), 146.4 (3),
                        151.8 (4)
20     fe5152a   24     155.0 (1), 146.7      eta addend behind the phase decode and the
                        (2), 154.9 (3),       correction rounding select on seed 2 (6.8 ns)
                        155.3 (4)
20     fe5152a   26     144.7 (1), 150.6      tail filter product through its phase gate
                        (2), 155.1 (3),       and two lane chains on seed 1
                        152.5 (4)
21     86bfa3d   24     154.9 (1), 155.9      e(n) into the gain multiplier (6.6 ns)
                        (2), 162.3 (3),
                        152.3 (4)
21     86bfa3d   26     145.0 (1), 148.4      tail filter product on seeds 1 and 4
                        (2), 150.1 (3),
                        142.6 (4)
22     0fec1ab   26     157.4 (1), 154.2      e(n) into the gain multiplier on every
                        (2), 151.7 (3),       seed (7.1 ns on seed 4)
                        140.9 (4)
23     144d091   24     155.6 (1), 157.7      e(n) into the gain multiplier, one LUT
                        (2), 159.7 (3),       level shorter (6.4 ns)
                        155.5 (4)
23     144d091   26     149.3 (1), 152.7      tail line read into its operand sum, tail
                        (2), 147.2 (3),       tap update
                        155.7 (4)
=====  ========  =====  ====================  ==============================================

Runs 3 and 16 were made on the working tree. Runs 14 to 23 follow the area
changes of ``area.rst``, and the table there has the runs of the other
commits of the second round. From run 6 on,
the results move by up to 15 MHz between seeds and small changes, because
some 100 to 200 endpoints sit within 1 ns of the worst one.

Last run, seed 2, 24 taps::

    ERROR: Max frequency for clock 'clk': 156.32 MHz (FAIL at 164.00 MHz)
    Info: 2.07 ns logic, 4.33 ns routing
    clk-to-q 0.40  move_et.q_im -> ab_im -> sum_ab carry chain -> loop multiplier input

Causes and fixes
----------------

Runs 1 and 2 failed on single cycles that held a select, a barrel shift, an
adder and a saturation in series. Yosys maps a signed compare against a
constant to a carry chain, so every ``v > max`` saturation cost a chain of
the full input width. We replaced them with tests of the top bits, split
the moved-eta shifter and the tap step over two and four stages, and moved
the rounding half of the tap step in with the products, so the step only
floors and decides saturation from v with masks set once per sample.

Runs 3 to 5 moved the limit to the single-cycle eta adder, which the
schedule cannot lengthen: eta_3 feeds the tap update whose pass must end
in time for the filter, and eta_0..2 feed the et products whose slots end
at phase 11. We gave it carry-save form with one chain and a biased sum, so
that its saturation test is a zero check. On the way, the EBR output (about
4.1 ns from the clock at speed 8) was taken into plain registers, the ring
address was set a cycle ahead, and selects were given their own flags where
a shared phase bit had a large fanout.

Runs 9 and 10 showed multiplier paths: a fabric operand register, routed
across lanes to the DSP, then 3.07 ns through the multiplier and out again.
Per-lane copies did not help, because yosys merges registers with the same
input. From run 11 every multiplier holds its operands in the MULT18X18D
input registers, and from run 12 the carry-save level of the eta sum sits
behind the multiplier outputs, so the eta cycle is one carry chain and the
saturation.

Figures
-------

Run 13 (commit 9b99d85), from the yosys statistics and the nextpnr
utilization:

=================  ==========  ==========
Resource           24 taps     26 taps
=================  ==========  ==========
LUT4               5,869       6,934
CCU2C              1,426       1,694
TRELLIS_COMB       9,211       10,888
TRELLIS_FF         7,108       8,054
DP16KD (EBR)       1           1
MULT18X18D         23          25
=================  ==========  ==========

Counting two LUTs per CCU2C, one canceller uses about 8,700 LUTs (24 taps)
and 10,300 (26 taps), against the estimate of about 5,000. The tap step
shifters, the regressor line selects and the 38- to 44-bit error-loop sums
take most of it.

Not met and not checked
-----------------------

- 164 MHz is not met for either tap count. On the last commit the 24-tap
  canceller reaches 150.2 and 156.3 MHz (seeds 1 and 2) and the 26-tap one
  147.4 and 136.7 MHz. All are above 122.88 MHz but short of the third of
  margin.
- The remaining paths end at the DSP input registers: an operand select
  with a carry chain (the Karatsuba sums and the e(n) saturation) and the
  long route into the DSP row. The next steps are to register those sums a
  cycle earlier where the schedule allows, and to give the phase flags
  their own registers that yosys cannot merge with the lane selects.
- Seeds 3 and 4 were run only on e15abde. No run has been made inside the
  full design, where the clock is global and the floorplan places the
  canceller along its multiplier row.
- Hold is not reported out of context.
