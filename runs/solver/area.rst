Solver area
===========

Four solvers took about 35,000 of the 111,000 LUTs of the whole design, on a
device of 83,640. We cut ``solver_path`` from 9,669 to 6,512 LUT4 positions
without changing its ports, its entry or a single bit of its output, and
without losing clk_slv timing. The aim of about 4,500 positions is not met.

Positions are counted as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4 from the
yosys ``stat`` of the flat netlist (``synth_ecp5 -nowidelut``, ``TAPS`` 24),
which is the figure of the earlier solver notes. nextpnr reports
TRELLIS_COMB, which is a few hundred higher because it also counts the
PFUMX halves and the RAM write cells.

Commands::

    make solver-area          # flow/ooc/solver/area.sh: stat per module, positions per register fed
    make solver-sim solver-sim-field solver-cells
    make solver-ooc SLV_SEED=<seed>        # and solver-ooc-field, at 123 MHz

The out-of-context runs were made from a snapshot of each commit, three
seeds side by side (one for 26 taps).

Where the LUTs went
-------------------

At c18685a the kept hierarchy (``synth_ecp5 -noflatten``) gave these
positions per instance type:

=====================  =====  =========  ============================================
Unit                   Count  Positions  Content
=====================  =====  =========  ============================================
``solver_core`` own    1      5,096      operand multiplexers, exact sums, g, sweep rows
``solver_rshift``      4      376 each   lag normalization shifters
``solver_lmul``        2      622 each   radix-4 LUT multipliers of the normalization
``solver_step``        2      119 each   carry-save level and sum chain of the loop
``solver_bound``       6      114 each   bound-chain copies, three per loop part
``solver_path`` own    1      565        handoff RAM (85 DPR16X4), tag, delta
feed FIFO              1      108
=====================  =====  =========  ============================================

Charging every LUT of the flat netlist to the register it feeds
(``flow/ooc/solver/area.py``) split the core further: about 1,450 positions
for g (a four-way choice of coefficient and state for each multiplier,
three kinds of Karatsuba sum, and two three-input accumulators with
negation), 870 for the partial row sums of the sweep, 1,700 for the loop
step with its bound chains, ports and the rescale, 360 for the Newton step
and 700 for the correlation.

Cause and fix
-------------

The g schedule was the largest single cost. Each coefficient multiplier now
forms one kind of product in a fixed order (K1 or K2 for j = 0..3, then K3),
the states come from a shift chain of pt, and two accumulators that add or
subtract replace the three-input ones. The four lag shifters now shift by
32 first, so each stage only carries the bits that the later stages still
need, and the spill mask is decoded as gates once for both parts.

Synthesis maps an adder with gated operands as a LUT per gate in front of a
plain CCU2C chain. The CCU2C generate is its own LUT evaluated with C and D
low, which is the first addend whenever it depends on A and B only, so a sum
X(A, B) + Y(C, D) with Y(0, 0) = 0 fits the cell with no LUT in front. Two
product rows (a b[2k] + 2a b[2k+1]) take one CCU2C half per bit this way,
which rebuilt the LUT multipliers and the Newton product, and the g
accumulator steps take their start value and add-or-subtract inside the
cell. An inverting input fits the same way (Y = C ^ D with D high), so the
window sums take the leaving product off in the cell, and the partial row
sums of the sweep became two inverting chains per part instead of a
carry-save level in LUTs and one chain. ``make solver-cells`` checks these
cells in their placed form.

The bound chains had one pair per destination of the loop adder, bought at
c8c1e0b when the sign fan-out limited the loop. We ran one and two pairs on
the netlist of 75cad2a: one pair closed best, so it stays. The fresh
partial sums of rows 0 and 3 now share the adder of the held row sums, the
rho0 operands and the x history come from shift chains instead of
multiplexers, and the mantissa of Q is shifted with the large steps first.
E is at most 39, so the top bits of the 32 step of the lag and mantissa
shifters need no choice.

One change made timing worse and was fixed at once. At 75cad2a the head of
the pt chain had a multiplexer for its rotation behind the rescale
saturation, and seed 1 failed at 93.73 MHz on that path::

    clk-to-q  0.40   0.40 core.source_re
    ...       over_high compare chain and rescale, seven LUT levels
    setup     0.00  10.67 core.pt_q0[28]

A fifth stage of plain shift (2b78147) removed the multiplexer.

Results
-------

Seeds 1/2/3 of clk_slv at 123 MHz requested, 24 taps. Positions from yosys,
TRELLIS_COMB from nextpnr seed 1. Every commit in the table passed
``make solver-sim`` before it was made.

==========  =====================================  =========  ============  =====  ========================
Commit      Change                                 Positions  TRELLIS_COMB  FF     clk_slv MHz
==========  =====================================  =========  ============  =====  ========================
c18685a     start                                  9,669      10,005        5,064  95.21 / - / -
2783c97     fixed product order and plain          8,943      9,259         5,068  97.67 / 99.29 / 99.02
            accumulators for g
36663e3     large-first lag shifters, shared       8,569      8,869         5,068  97.30 / 97.82 / 98.06
            spill mask
75cad2a     LUT multipliers from gated rows        7,996      8,376         5,109  93.73 / 95.29 / 95.83
(75cad2a)   same, two bound-chain pairs            -          8,120         5,109  99.10 / 87.32 / 99.74
(75cad2a)   same, one bound-chain pair             -          7,874         5,109  100.68 / 102.55 / 100.62
28d81a9     shared fresh row adder, gated Newton   7,176      7,536         5,123  99.30 / 100.33 / 96.67
            rows, pt chain without multiplexer,
            one bound-chain pair
25a7532     rho0 operands from a chain             7,135      7,495         5,303  98.44 / 95.45 / 98.92
c22b9a4     g accumulator steps in the cell        6,951      7,311         5,303  97.48 / 98.53 / 101.18
c2344f4     rotating x history, large-first        6,797      7,157         5,303  98.12 / 101.27 / 98.06
            mantissa shift
a2b450a     Newton rows in pairs, row sums on      6,635      7,015         5,316  99.43 / 98.18 / 99.76
            inverting chains
38016ea     leaving product in the cell, top of    6,512      6,900         5,316  100.04 / 98.17 / 99.57
            the 32 step without choice
==========  =====================================  =========  ============  =====  ========================

The start run is our own rerun of c18685a, which matched the 95.21 MHz of
the timing record. The 26-tap image (seed 1) closed at 98.74 MHz at
25a7532, 96.29 MHz at c2344f4, 96.43 MHz at a2b450a and 100.72 MHz at
38016ea (6,891 TRELLIS_COMB). 9f28850 (the Newton pairs) was timed only
within a2b450a.

At 38016ea the worst paths are the loop step again, 10.00, 10.19 and
10.04 ns on seeds 1 to 3, and 9.93 ns with 26 taps. Seed 1::

    clk-to-q  3.05   3.05 core.loop_mult0.mult.P0
    routing   1.25   4.29 core.loop_rr[0]
    logic     0.18   4.47 core.step_re.csa[0].carry_lut
    routing   1.05   5.53 core.step_re.c[1]
    ...       bound chain, 5.53 to 7.22
    routing   1.17   8.39 core.down_re
    logic     0.31   8.70 core.fresh_port_re.bits[4].limit_lut, PFUMX
    routing   1.25   9.95 core.fresh_b_re[4]
    setup     0.04  10.00 core.fresh_mult0.mult.B4

clk_cxl closed at 231 to 282 MHz. The crossings were at most 3.04 ns
(clk_cxl to clk_slv) and 4.12 ns (clk_slv to clk_cxl). The kept hierarchy
at 38016ea gives 6,599 positions against 9,799 at the start.

What is not met or not run
--------------------------

* 6,512 positions against the aim of about 4,500, which is 26,000 for four
  solvers instead of 18,000. The largest remaining parts are the loop step
  with its ports and the rescale (about 1,450), the four lag shifters (about
  750 with their rounding), the handoff RAM and feed FIFO in distributed RAM
  (about 670), the partial row sums of the sweep with their base choice
  (about 580), g (about 500) and the two LUT multipliers (about 330 each).
* The handoff RAM stays in LUTs. A DP16KD read at entry_index gives the entry
  one cycle later only from its unregistered output, 4.25 ns after the
  clk_cxl edge (``DP16KD:REGMODE_B=NOREG`` in the Trellis timing data), which
  would land on the canceller's capture path. It would save about 510
  positions for ten EBRs if the canceller accepts that delay or one more
  read cycle.
* No multiplier slot is free, so the normalization and the Newton step stay
  in LUTs.
* 123 MHz is still not met for clk_slv, for the reason in the timing record.
* The synthesized netlist was not simulated as a whole. The CCU2C cells are
  checked alone by ``make solver-cells``.
* Hold was not analysed, and the 26-tap image was run on seed 1 only.
