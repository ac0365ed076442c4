Solver area, second pass
========================

We cut ``solver_path`` from 6,492 to 5,592 LUT4 positions (-13.9%) and from
5,316 to 4,978 flip-flops, with the same ports, entry layout and entry
timing toward the canceller, and bit-exact against the model in every unit
case. The aim of 4,500 positions is not met. Each solver now costs 5,592
positions, so four take about 22,400 in the whole design instead of 26,000.

Positions are counted as in the first area record: LUT4 + 2 x CCU2C + 6 x
TRELLIS_DPR16X4 from the yosys ``stat`` of the flat netlist (``synth_ecp5
-nowidelut``, ``TAPS`` 24). The start is 8beb414, which gives 6,492 rather
than the 6,512 of 38016ea, because the two lint commits in between changed
the netlist slightly.

Commands::

    make solver-area                       # per module and per register fed
    make solver-sim solver-sim-field solver-cells
    make solver-ooc SLV_SEED=<seed>        # and solver-ooc-field, at 123 MHz

Every out-of-context run was made from an export of its commit, with seeds
side by side. The top-level ``make lint sim`` passed (13 of 13 cases) on
clean exports of 28ec2b6, e749722 and 23a6427.

Cause and fix
-------------

* Handoff RAM. pi_0..2 (108 bits) moved into three DP16KD in 36-bit
  pseudo-dual-port mode, written in clk_slv and read in clk_cxl. The block
  RAM registers entry_index on the clk_cxl edge that loads the entry
  register of the rest, so the entry still changes one cycle after
  entry_index. Three block RAMs read only 108 bits per cycle, so the other
  230 bits stay in distributed RAM (85 to 58 cells). The low four tag bits
  equal the address and are no longer stored (57 cells), and the feed FIFO
  keeps only the index byte that the solver uses.
* Base of the fresh row sums. Row 0 is held in ``part`` and rows 1 and 2 in
  one register that takes the loop rows in every cycle, which leaves four
  sources instead of six. They are gated into two halves that the first
  carry chain ORs in its own LUTs (``solver_or_add``), and the row chains
  lose the unused lowest position of ``solver_acc_add``.
* Port operands. The buffer LUT on the operand side of every ``solver_port``
  bit now gates the last source of that port, and the held operand of
  ``solver_shift_port`` is two registers that the spare input of its LUT
  ORs, each zero while the rescaled pt is taken. rho0_1..3 go from the LUT
  multiplier output into the operand registers of the fresh and loop ports
  a cycle ahead, so those ports need no choice in front of them.
* Normalized lags. rh_now enters a free-running 17-stage delay line, where
  rho0, g and the entry read fixed stages. It replaces the rh, rh_b, rh_c and
  rh_g copies, the rh chain and the four-way coefficient choice of g.
* Shifters. The rescale shifts {source, 18'd0} right by 18 - up or 18 + down,
  one shifter per part instead of a left and a right one. The mantissa
  comes from the real-part lag shifter of E(m-k), which is idle in tok[5],
  fed with 4Q. That needs Q < 2^37, which holds for up to 32 taps.
* Lag 0. With x(m) as its own lag, the Karatsuba real part is exactly
  x_re^2 + x_im^2 and the imaginary part zero, so lag 0 takes the same
  operands as the others on two multipliers, and the Newton product moves
  to the free one. x(m) enters a six-word history ring when it is taken.
* Rescale controls. dE is held as the shift amount 18 - clamp(dE, -17, 18),
  which changes no pt, and the limits come from a shift of a constant.
* Sweep width. A complex product of the sweep is at most 2^35 per part, a
  row sums at most three and U < 2^27, so the row sums and the loop adder
  run at 38 bits instead of 40. This also takes two bits off the bound
  chains on the loop path.

Two trials on ``solver_rshift`` alone were dropped. The spill check as an OR
along a carry chain gave 179 LUT4 and 29 CCU2C against 223 and 10 (6
positions less), and ABC removed the chain altogether unless it was kept.
Folding the saturation into the rounding chain gave 234 LUT4 instead of 223.

Results
-------

clk_slv asked for at 123 MHz, ``TAPS`` 24. TRELLIS_COMB is from nextpnr.
Every RTL commit passed ``make solver-sim`` and ``solver-sim-field`` before
it was made, and ``solver-cells`` where it touched a placed cell.

==========  =====================================  =========  ============  =====  ==========================================
Commit      Change                                 Positions  TRELLIS_COMB  FF     clk_slv MHz, seeds 1 / 2 / 3 / 4 / 5
==========  =====================================  =========  ============  =====  ==========================================
8beb414     start                                  6,492      6,880         5,316  102.71 / 102.05 / 94.57 / 99.57 / 96.70
a2f9129     pi_0..2 in block RAM                   6,343      6,731         5,208  99.85 / 100.06 / 103.34
e1477d0     row base from four registers           6,231      6,619         5,048  95.46 / 99.30 / 103.56
38982c9     last operand gated in the port         6,128      6,516         5,048  103.79 / 100.82 / 98.55
28ec2b6     rh delay line                          6,010      6,398         4,830  97.91 / 99.36 / 100.11
667d9a6     one rescale shifter per part           5,972      6,372         4,826  99.29 / 99.82 / 97.01
799f8a9     held operands in two registers         5,936      6,336         4,898  96.22 / 101.03 / 100.04
e7954e0     old exponent and mask registered       5,925      6,325         4,940  98.66 / 98.07 / 98.43 / 96.81 / 98.48
e5bfbc4     mantissa from a lag shifter            5,863      -             4,923  not timed
7ca8d2f     lag 0 as Karatsuba, x ring             5,768      6,168         4,955  98.70 / 101.47 / 97.07 / 97.79 / 92.56
1f4f92f     index byte only, low tag bits          5,750      6,150         4,955  102.50 / 99.88 / 97.47 / 96.44 / 95.61
eba54df     rho0_1, rho0_2 into the fresh port     5,677      -             4,991  not timed
dd507cc     rho0_3 into the loop port              5,671      -             4,991  not timed
1edc432     rescale amount decode                  5,636      6,014         4,990  97.05 / 102.34 / 99.66 / 99.04 / 100.87
23a6427     38-bit sweep                           5,592      5,970         4,978  101.85 / 99.46 / 102.06 / 100.86 / 101.24
==========  =====================================  =========  ============  =====  ==========================================

Seeds 6 to 8 gave 98.75, 96.78 and 99.38 MHz at 8beb414, 97.58, 96.44 and
100.44 MHz at 1f4f92f, 101.28, 99.08 and 102.66 MHz at 1edc432 and
102.22, 99.60 and 100.13 MHz at 23a6427. Over seeds 1 to 8 the mean is
98.81 MHz at the start, 98.30 MHz at 1f4f92f, 100.25 MHz at 1edc432 and
100.93 MHz at 23a6427, where the slowest seed gives 99.46 MHz.

The 26-tap image (``make solver-ooc-field``, seed 1) closed at 97.52 MHz at
8beb414, 98.56 MHz at e7954e0, 101.48 MHz at 7ca8d2f, 96.92 MHz at
1f4f92f, 101.44 MHz at 1edc432 and 103.18 MHz at 23a6427 (5,976
TRELLIS_COMB). clk_cxl closed at 203 to 340 MHz in every run. At 23a6427
the crossings were at most 3.18 ns (clk_cxl to clk_slv) and 4.28 ns
(clk_slv to clk_cxl, handoff RAM to the entry register) over the eight
seeds.

At 23a6427 the kept hierarchy (``make solver-area``) gives 5,661 positions:

=====================  =====  =========  ============================================
Unit                   Count  Positions  Content
=====================  =====  =========  ============================================
``solver_core`` own    1      2,068      operand choices, sums, rescale, g, Newton
``solver_rshift``      4      246 each   lag shifters, one also forms the mantissa
``solver_lmul``        2      330 each   normalization products
``solver_or_add``      8      38 each    partial row sums of the sweep
``solver_step``        2      215 each   with ``solver_bound``
``solver_port``        6      36 each
``solver_shift_port``  4      36 each
``solver_path`` own    1      393        handoff RAM (57 DPR16X4), tag
feed FIFO              1      94
=====================  =====  =========  ============================================

The worst clk_slv path is the loop step in every run, from a loop
multiplier through the carry-save LUT and a bound chain into the port of
the next multiplier. Seed 2 at 23a6427::

    clk-to-q  3.05   3.05 core.loop_mult2.mult.P3
    routing   1.15   4.20 core.loop_ri[3]
    logic     0.18   4.38 core.step_im.csa[3].sum_lut
    routing   1.28   5.65 core.step_im.s[3]
    ...       bound chain, 5.65 to 7.23
    routing   1.25   8.48 core.down_im
    logic     0.30   8.78 core.fresh_port_im.bits[2].limit_lut, PFUMX
    routing   1.23  10.01 core.fresh_b_im[2]
    setup     0.04  10.05 core.fresh_mult1.mult.B2

Until 1edc432 none of the changes touched those cells, and their delay
moved by about 0.7 ns from seed to seed with the placement of the
multipliers: over seeds 1 to 5 the mean went from 99.12 MHz at the start
to 98.38 MHz at 1f4f92f and back to 99.79 MHz at 1edc432. The 38-bit sweep
of 23a6427 takes two bits off each bound chain, and all eight seeds close
at 99.46 MHz or more.

Excerpts at 23a6427::

    yosys stat:   2940 LUT4, 1125 CCU2C, 67 TRELLIS_DPR16X4, 4978 TRELLIS_FF,
                  6 DP16KD, 13 MULT18X18D, 180 PFUMX
    nextpnr s2:   TRELLIS_COMB: 5970/83640, DP16KD: 6/208
                  Max frequency for clock 'clk_slv': 99.46 MHz (FAIL at 123.00 MHz)

What is not met or not run
--------------------------

* 5,592 positions against the aim of 4,500. The rest is spread out: four
  lag shifters (about 980), two LUT multipliers (660), the loop step with
  its bound chains (430), the handoff RAM and FIFO (about 490), the row
  sums (300) and the Newton step (about 300). Each of them is close to what
  its arithmetic needs, and no multiplier slot is free to take over a LUT
  product.
* pi_0..2 now leave the solver from the block RAM output, 4.25 ns after the
  clk_cxl edge, instead of from a flip-flop. They feed only the capture
  registers of the canceller in phase 4. That path lies outside the solver
  and was not timed, because the whole design has not been placed.
* 123 MHz is not met for clk_slv, for the reason in the timing record.
* The sweep width of 38 bits and the 4Q input of the mantissa rest on the
  bounds given above. The unit cases reach saturated pt and pi but were not
  built to approach those bounds.
* Hold was not analysed. The 26-tap image ran on seed 1 only. The
  synthesized netlist was not simulated (``make sim-gate`` was not run);
  the placed cells are checked alone by ``make solver-cells``.
* The four solvers need 12 more DP16KD in the whole design (157 of 208),
  and flip-flops went down by 338 per solver.

Normalization on MULT18X18D
---------------------------

At 24 taps the device keeps one spare pair of MULT18X18D per solver (148 of
156 in use), so we moved the two normalization products there. A
``SCALE_DSP`` parameter of ``solver_path`` and ``solver_core``, set when
``TAPS`` is 24 or less, builds ``solver_lmul`` as a MULT18X18D with input and
output registers and a fabric register that rounds bits 34..16 of the
product. The result comes three cycles after the operands as in the LUT form,
so the schedule and the entry timing are unchanged. The 26-tap image uses
every multiplier of the device and keeps the LUT form.

Each normalization product drops from 330 positions and 16 carry chains to
20 positions and one chain. nextpnr adds about two CCU2C per chain (189 on
94 chains before, 129 on 64 after), so the change saves 741 logic cells in
nextpnr against 621 positions in yosys. Flip-flops go down by 295.

========  =====================================  =========  ============  =====  ====  ==============================================
Commit    Change                                 Positions  TRELLIS_COMB  FF     MULT  clk_slv MHz, seeds 1 to 8
========  =====================================  =========  ============  =====  ====  ==============================================
23a6427   start                                  5,592      5,970         4,978  13    101.85 / 99.46 / 102.06 / 100.86 / 101.24 /
                                                                                       102.22 / 99.60 / 100.13
14eba30   normalization on MULT18X18D            4,971      5,229         4,683  15    100.60 / 101.58 / 103.07 / 98.58 / 93.21 /
                                                                                       101.39 / 99.32 / 102.23
========  =====================================  =========  ============  =====  ====  ==============================================

Over seeds 1 to 8 the mean is 100.00 MHz against 100.93 MHz at 23a6427.
Seeds 9 to 12 gave 93.70, 104.16, 93.09 and 101.54 MHz, so three of twelve
seeds (5, 9 and 11) close near 93 MHz, below the 98 MHz that the solver
must keep. Seed 5 has the worst path is the loop step as before, with the loop and fresh multipliers
placed 18 columns apart, so the 1.56 ns route of ``down_im`` and the 1.32 ns
route into the next multiplier make up the difference::

    clk-to-q  3.05   3.05 core.loop_mult2.mult.P2
    routing   1.55   4.60 core.loop_ri[2] (54,58) -> (63,60)
    ...       carry-save LUT and bound chain, 4.60 to 7.50
    routing   1.56   9.06 core.down_im (68,57) -> (50,60)
    routing   1.32  10.69 core.fresh_b_im[15] (50,60) -> (62,58)
    setup     0.04  10.73 core.fresh_mult2.mult.B15

Seeds 9 and 11 show the same step, with the loop multipliers in the DSP row
at y = 34 and the step logic or the next multiplier 17 to 28 rows away.
Out of context nothing holds the multipliers together, and two more of them
give the placer more ways to spread the loop group. The whole-design flow
places the multipliers of each solver from a floorplan, which now has to
hold 15 per solver at 24 taps instead of 13. The two normalization
multipliers (``core.scale_re.dsp.mult`` and ``core.scale_im.dsp.mult``) are
off the loop, with a register on both sides of their fabric logic, so they
can sit in another row and leave the 13 of the loop, fresh, correlation
and coefficient groups together.

The 26-tap image (``make solver-ooc-field``) gives 5,594 positions,
5,972 TRELLIS_COMB and 99.64 MHz (seed 1) and 102.59 MHz (seed 2) with 13
multipliers. clk_cxl closed at
204 MHz or more in every run.

Counters and a compare in LUTs were tried and not kept. The slot and fill
counters written as XOR and AND terms and ``amount_next <= 18`` as a LUT
function removed three chains and 13 logic cells (5,216 TRELLIS_COMB), but
seeds 1 to 5 gave 98.02 / 89.82 / 96.74 / 100.45 / 104.16 MHz. The change
does not touch the loop step, so the spread is placement noise, but the gain
was too small to rest a commit on runs that low.

Commands (the out-of-context runs from an export of 14eba30, with seeds
side by side)::

    make solver-sim solver-sim-field solver-cells
    make solver-ooc SLV_SEED=<seed>        # seeds 1 to 12
    make solver-ooc-field SLV_SEED=<seed>  # seeds 1 and 2
    make solver-area

A copy of the DSP form with the rounding increment removed gave 94 wrong
entries of 131 in the phase case of ``solver-sim``, so the unit cases do run
the DSP form at 24 taps.

Not met or not run
~~~~~~~~~~~~~~~~~~

* Seeds 5, 9 and 11 close at 93.09 to 93.70 MHz, below 98 MHz. The other
  nine seeds of twelve close at 98.58 MHz or more.
* The MULT18X18D form of ``solver_lmul`` is simulated only through its
  behavioural model, as every other multiplier of the solver. The synthesized
  netlist was not simulated.
* 4,971 positions are still above the aim of 4,500.
* ``make lint sim`` passed (13 of 13 cases) on a clean export of 612a9b1.

