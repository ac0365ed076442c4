Solver timing out of context
============================

We timed the solver alone (``solver_path``, ``TAPS`` 24) before any other
unit needed it, with clk_slv asked for at 123 MHz, a third above 92.16 MHz,
and clk_cxl at 164 MHz::

    make solver-ooc SLV_SEED=<seed>
    # flow/ooc/solver/run.sh: yosys synth_ecp5 -nowidelut, then
    # nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
    #     --placer static --pre-pack clocks.py --seed <seed>

This yosys always maps with abc9. A run with ``-abc9`` added gave the same
netlist and the same 74.15 MHz as the first run below, so no other ABC
option was compared.

The loop step alone
-------------------

The first run was a bare loop step in a scratch file: four MULT18X18D with
their input registers, the three-input add of one complex row, the rounding
and the saturation back into the input registers. It closed at 96.94 MHz
(10.32 ns), and at 91.09 MHz (10.98 ns) with a 2:1 operand multiplexer in
front of the input registers::

    clk-to-q  3.05  3.05 Source m0.mult.P0
    routing   1.07  4.11 Net p_rr[0]
    ...       carry chain, 5.66 to 6.85
    logic     0.19  8.86 (saturation, two PFU mux levels)
    routing   1.23 10.27 Net nre[9] -> m3.mult.B9
    setup     0.04 10.32

The multiplier alone takes 3.05 ns from its input register clock to P
(``MULT18X18D:REGS=INPUT`` in the Trellis timing data) and the routing into
and out of it about 2.4 ns, so a single-cycle step cannot reach the 8.13 ns
of 123 MHz. The sweep was therefore built with no multiplexer in front of
the loop, and the aim for the loop became 92.16 MHz with margin.

Runs on the solver
------------------

Fmax of clk_slv for each seed, and the nextpnr utilization of seed 1
(LUT4 includes the LUTs of carry chains and distributed RAM).

=======  ==============================================  =======================  =====  =====
Commit   Change                                          clk_slv MHz, seed 1/2/3  LUT4   FF
=======  ==============================================  =======================  =====  =====
fb6cde3  first complete solver                           74.15 / - / -            10622  4554
2ce9346  store read ahead, rotating sums, registered     77.66 / 72.64 / -        9032   4787
         shift controls, folded row constants
26541b9  carry-save loop adder with bound chains         79.16 / 79.00 / 81.45    8975   4926
ad1d1a1  rescale from a source register, comparator      82.49 / 81.05 / 81.41    9181   5055
         saturation
a161a62  carry-save level as LUT4 cells, one-level       91.12 / 80.28 / 84.39    9089   5055
         source multiplexer
ae4bf58  port operand in a PFUMX, registered g kinds     95.02 / 95.35 / 95.49    9160   5064
5e4002c  rescale source and port a in PFUMX slices       88.89 / 98.35 / 93.67    9190   5064
5e4002c  same, ``--placer heap``                         101.62 / 95.59 / 98.83   9190   5064
c8c1e0b  one pair of bound chains per destination        99.77 / 99.53 / 97.56    9659   5064
c8c1e0b  same, ``--placer heap``                         100.19 / - / -           9659   5064
c18685a  bound-chain copies kept apart by placed LUT4    95.21 / 95.54 / 94.80    9669   5064
         cells instead of a kept hierarchy
c2344f4  area cuts, one bound-chain pair per part        98.12 / 101.27 / 98.06   6797   5303
38016ea  further area cuts                               100.04 / 98.17 / 99.57   6512   5316
1f4f92f  second area pass                                102.50 / 99.88 / 97.47   5750   4955
23a6427  same, 38-bit sweep                              101.85 / 99.46 / 102.06  5592   4978
=======  ==============================================  =======================  =====  =====

The LUT4 column counts LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4 of the yosys
netlist. The commits after c18685a cut area, and their runs are in the two
solver area records.

The 26-tap image (``make solver-ooc-field``) closed at 102.52 MHz on seed 1
at commit 5e4002c, at 93.44 MHz at c8c1e0b (the same loop step with a
1.73 ns route back into the multiplier) and at 99.45 MHz at c18685a
(9,671 LUT4). At 38016ea it closed at 100.72 MHz on seed 1.

Cause and fix
-------------

First run. The worst path went from the sample tokens through the 4:1 pi
multiplexer and the block-exponent shift (a 50-bit shift with a carry chain
for the negated step) into a multiplier port, 13.5 ns. The shift controls
are now decoded once per sample, and the saturation of a left shift is a
compare with two per-sample thresholds.

Loop adder. With the shift fixed, the loop step was the worst path
(12.85 ns): ABC split the carry-save bits into two or three levels, because
the inverted and flipped product bits were shared with the row sums, and
the saturation took four levels after the chain. The row sums now take their
conjugation from the schedule, so they share nothing with the loop adder,
the carry-save level is placed as LUT4 cells, and sum - 2^31 and sum + 2^31
run on chains beside the sum, whose signs give the saturation.

Rescale source. pi_1..3 of the last sample are written just before their
rescale when samples are six cycles apart, so their path is as tight as
the loop. They now reach a source register straight from the loop adder,
through a single 2:1 choice.

Operand choice. At a161a62 the loop step was 10.97 ns on seed 1, with two
LUT levels between the bound chains and the next multiplier port. The
saturation and the choice of operand now sit in one slice (two LUT4 and a
PFUMX, ``solver_port``), and the same cell feeds the rescale source and, with
the shift saturation, port a of the multipliers (``solver_shift_port``). The
selection of the g operands from the tokens (11.85 ns on seed 3) is
registered a cycle ahead.

Bound chains. At 5e4002c the loop step was again the worst path on seed 1
(11.25 ns): the signs of the two bound chains each drove about seventy LUTs
(both multiplier ports, the rescale source and the pi registers), and one
route from a multiplier to its carry-save LUT took 2.1 ns. Each destination
now has its own pair of bound chains, which costs about 160 CCU2C and gives the
loop step the shape it was designed for. Run c8c1e0b, seed 1, worst path
(10.02 ns)::

    clk-to-q  3.05   3.05 core.loop_mult3.mult
    routing   1.24   4.28 core.step_im.csa[0].sum_lut
    logic     0.18   4.46 core.step_im.csa[0].sum_lut
    routing   1.15   5.61 core.step_im.bound[1].copy (carry chain)
    logic     0.29   7.32 core.step_im.bound[1].copy.up_sign
    routing   1.24   8.56 core.fresh_port_im.bits[12].limit_lut
    logic     0.31   8.86 limit_lut, PFUMX
    routing   1.12   9.98 core.fresh_mult1.mult
    setup     0.04  10.02

Seeds 2 and 3 fail at 123 MHz on the same step of the loop port (10.05 and
10.25 ns).

The kept hierarchy of those copies left ``solver_bound`` as a cell of its
own in the flat netlist, where the flow's utilization report would not
count it. At c18685a each copy places its top carry-save level as LUT4
cells instead, which keeps the copies apart in a flat netlist. The worst
paths of that commit are the same step into the rescale source register
(10.50 ns, seed 1) and into the fresh port (10.55 ns, seed 3). clk_slv
therefore closes with 3 to 8 % margin over 92.16 MHz on every seed of the
last two commits, and about 2 ns short of 123 MHz.

The crossings between the clocks were reported at 2.9 to 3.1 ns (clk_cxl
to clk_slv, delta into Q) and 3.3 to 4.5 ns (clk_slv to clk_cxl, handoff RAM
to the entry register), 3.0 and 4.3 ns at most at c18685a. Both are
bounded in the solver notes, not by these figures. clk_cxl closed above 245 MHz in every run.

What is not met or not run
--------------------------

* 123 MHz is not met for clk_slv. The single-cycle loop step is the reason
  (see above). To reach it the loop would need the complex product and the
  row sum inside the DSP slice (ALU54B, which the Trellis timing data does
  not cover, so nextpnr cannot time it), or a schedule with two cycles per
  step, which needs eight cycles per sample and a faster solver clock.
* nextpnr reports only the worst path of each clock, so whether the paths
  outside the loop would meet 123 MHz was not determined.
* Hold was not analysed. The 26-tap image was timed on one seed only.
* No simulation of the synthesized netlist was run, because yosys has no
  simulation model of MULT18X18D. The hand-placed LUT4 and PFUMX cells were
  compared with their behavioural form on random inputs instead.
