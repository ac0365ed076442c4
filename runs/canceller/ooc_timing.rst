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

=====  ========  =====  ===================  ==============================================
Run    Commit    Taps   Fmax MHz (seed)      Critical path
=====  ========  =====  ===================  ==============================================
1      e5cc727   24     71.5 (1)             phase bit, selected eta word, one-cycle shift
                                             and comparator saturation into et (14.0 ns)
2      1fbe073   24     98.8 (1)             tap step: fine shift, rounding adder and
                                             comparator saturation (10.1 ns)
3      (tree)    24     127.1 (1)            eta adder: two chains and four logic levels
                                             of saturation (7.9 ns)
4      53d0db0   24     140.4 (1)            EBR output (4.1 ns clock to out) through the
                                             x select into the filter operand (7.1 ns)
4      53d0db0   26     127.9 (1)            sums of rh_3 / rh_4 and their correction,
                                             two chains in one cycle (7.8 ns)
5      580a5b6   24     137.3 (1)            eta adder (7.3 ns)
5      580a5b6   26     132.6 (1)            ring read address through the
                                             read-during-write compare (7.5 ns)
6      3d48149   24     150.8 (1), 149.9 (2) eta adder (6.6 ns)
6      3d48149   26     139.5 (1)            tail tap write behind a shared phase bit (7.2 ns)
7      8f01b67   24     150.1 (1), 143.1 (2) eta_3 operand register routed to the far
                                             lane's update multiplier (6.7 ns)
7      8f01b67   26     133.7 (1)            tail tap write (7.5 ns)
8      ef652ec   26     137.8 (1), 139.7 (2) filter multiplier, operand routing (7.2 ns)
9      de34c69   24     136.4 (1), 137.5 (2) eta adder, and the tag compare into tag_error
9      de34c69   26     140.3 (1)            tail tap write (7.1 ns)
10     e15abde   24     146.3 (1), 146.8     update multiplier whose lane operand copies
                        (2), 146.3 (3)       yosys merged back into one register (6.8 ns),
                                             eta adder on seed 3
10     e15abde   26     142.8 (1), 142.4 (2) filter multiplier output routing (7.0 ns),
                                             tail tap write on seed 2
=====  ========  =====  ===================  ==============================================

Run 3 was made on the working tree between the two commits. From run 6 on,
the results move by up to 15 MHz between seeds and small changes, because
some 100 to 200 endpoints sit within 1 ns of the worst one.

Last run, seed 1, 24 taps::

    ERROR: Max frequency for clock 'clk': 146.26 MHz (FAIL at 164.00 MHz)
    clk-to-q 0.40  taps.lane[2].lane_im   routing 2.11
    logic    3.07  taps.lane[0] MULT18X18D  routing 1.27   (6.84 ns)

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

Figures
-------

Run 10 (commit e15abde), from the yosys statistics:

=================  ==========  ==========
Resource           24 taps     26 taps
=================  ==========  ==========
LUT4               5,946       7,029
CCU2C              1,430       1,698
TRELLIS_COMB       9,296       10,991
TRELLIS_FF         7,751       8,732
DP16KD (EBR)       1           1
MULT18X18D         23          25
=================  ==========  ==========

Counting two LUTs per CCU2C, one canceller uses about 8,800 LUTs (24 taps)
and 10,400 (26 taps), against the estimate of about 5,000. The tap step
shifters, the regressor line selects and the 40-bit error-loop sums take
most of it.

Not met and not checked
-----------------------

- 164 MHz is not met for either tap count. The best 24-tap result is
  150.8 MHz (run 6), the last is 146.3 to 146.8 MHz, and the last 26-tap
  result is 142.4 to 142.8 MHz. All are above 122.88 MHz but short of the
  third of margin.
- The next fix is to hold the multiplier operands in the MULT18X18D input
  registers, as the solver does. Yosys merges the per-lane operand copies,
  so behavioural registers cannot spread that fanout. The single-cycle eta
  adder stays near 6.6 ns after that and needs a longer solver budget or an
  ALU54B to shorten.
- No run has been made inside the full design, where the clock is global
  and the floorplan places the canceller along its multiplier row.
- Hold is not reported out of context.
