Place and route 9: samplers pinned beside their toggle
======================================================

On every seed of place and route 7 and 8 two to six arrival samplers missed
their 2.03 ns bound from the toggle, all but one on a falling edge. The
cluster step moved flops only after placement and found no tile for a
falling-edge flop near the dense receive logic, and the crossing nets are not
timed, so the placer never pulled the samplers together. On seed 4 of place
and route 8 the same cause put the 270-degree retiming flop 76 tiles from its
sampler and cost clk_txfwd a half cycle (``runs/flow/place-and-route-8.rst``).

5067048 pins each path's arrival toggle, its four samplers, the 270-degree
retiming flop, ``retimed`` and ``phase_vec`` to five tiles beside the path's
receive clock pad before placement (``flow/sites.csv``), with each
falling-edge sampler in a tile of its own, and leaves only the clock-gate
synchronizers to the cluster step. The RTL is that of 89e3a7d, whose
synthesis is unchanged (68,771 LUT4, 58,219 flops, 161 block RAMs, 156 of
156 multipliers; 72,507 of 83,640 logic cells after packing). We ran seeds 1
to 12 side by side (router1, static placer, committed floorplan, no pad
groups, no allow-fail option).

Beside them, seed 7 of the unpinned netlist was placed and routed again on
9e55ffa, whose place-and-route inputs equal those of 89e3a7d. It gave the
same figures as the lost run of place and route 8 to the hundredth
(clk_cxl 125.98 MHz, clk_slv 97.35, clk_ctl 81.91, clk_txfwd 128.50; samplers
at 2.23, 2.38, 2.40 and 3.92 ns), so the flow repeats on this machine.

Results
-------

=================  ======  ===========  ===========  ===========  ===========
Clock (MHz)        Target  Seed 5       Seed 4       Seed 7       Seed 8
=================  ======  ===========  ===========  ===========  ===========
clk_cxl            122.88  125.88       125.39       123.75       117.21
clk_slv            92.16   93.11        94.15        99.40        100.51
clk_ctl            61.44   80.94        83.49        79.40        76.94
clk_txfwd          122.88  517.06       517.06       517.06       517.06
hold, worst (ns)           0.32         0.32         0.36         0.32
sampler (ns)       2.03    0.97         0.97         0.97         0.97
router1 (s)                5,338        6,571        6,985        6,071
verdict                    pass         pass         pass         clk_cxl
=================  ======  ===========  ===========  ===========  ===========

Seeds 5, 4 and 7 meet every clock: the receive, reference, PLL and
oscillator clocks pass in nextpnr, hold passes on every clock from the routed
SDF, ``flow/endpoints.py`` finds no endpoint over its bound, and the crossing
check passes on all 2,210 crossing endpoints. ``flow/seeds.py`` judges them::

    run                             nextpnr     timing  endpoints  placement  io_budget   result
    pnr-5                                 0          0          0          0          0   PASS
    pnr-4                                 0          0          0          0          0   PASS
    pnr-8                                 1          1          1          0          0   FAIL
    pnr-7                                 0          0          0          0          0   PASS

The crossing check on seed 5, the samplers of path 3 (the 270-degree one
diagonal from its toggle) and its summary line::

    rx_clk[3]$TRELLIS_IO_IN clk_cxl                 async_reg phase sampler          0.92     2.03  PASS    path[3].rx.align: path[3].rx.align.at_0_TRELLIS_FF_Q.M
    rx_clk[3]$TRELLIS_IO_IN clk_cxl                 async_reg phase sampler          0.91     2.03  PASS    path[3].rx.align: path[3].rx.align.at_180_TRELLIS_FF_Q.M
    rx_clk[3]$TRELLIS_IO_IN clk_txfwd               async_reg phase sampler          0.97     2.03  PASS    path[3].rx.align: path[3].rx.align.at_270_TRELLIS_FF_Q.M
    rx_clk[3]$TRELLIS_IO_IN clk_txfwd               async_reg phase sampler          0.85     2.03  PASS    path[3].rx.align: path[3].rx.align.at_90_TRELLIS_FF_Q.M
    2210 crossing endpoints, 4 clock pairs with unclocked I/O

The cluster step moved none of the 16 clock-gate flops on seeds 4 and 5 and
two on seeds 7 and 8; every gate half cycle passes where the placer put the
flops (2.34 ns of 4.07 ns at worst on seed 5).

Seed 5 is now the committed seed (``FLOW_SEED``), with 4, 7 and 8 as the
others. ``make pack`` wrote ``repeater_top.bit`` from it (1,843,372 bytes),
and ``make release-image`` on that bitstream in both slots passed its 17 boot
cases.

Before and after, on the same RTL:

=======================  ===================================  =============================
                         Place and route 8 (89e3a7d)          Place and route 9 (5067048)
=======================  ===================================  =============================
Samplers over 2.03 ns    3 to 5 per seed (3.92 ns, seed 7)    none (0.85 to 0.97 ns)
clk_txfwd                95.60 to 131.61 MHz                  517.06 MHz (4 endpoints)
Seeds meeting clk_cxl    1 of 5 (seed 7)                      3 of 4 above (4, 5, 7)
Seeds passing all        none                                 seeds 4, 5 and 7
=======================  ===================================  =============================

Worst paths
-----------

``flow/endpoints.py`` on seed 5::

    clock clk_cxl: period 8.138 ns, 98421 endpoints, 0 over their bound
         7.94 ns of  8.14  path[1].schedule.adapt_n_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
         7.87 ns of  8.14  path[1].guard.a_looks_TRELLIS_FF_DI_2_Q_TRELLIS_FF_Q.DI
    clock clk_slv: period 10.851 ns, 41994 endpoints, 0 over their bound
        10.74 ns of 10.85  path[1].slv.sweep.core.loop_mult0.mult.mult.B4
        10.72 ns of 10.85  path[1].slv.sweep.core.loop_mult0.mult.mult.B15
    clock clk_ctl: period 16.276 ns, 7716 endpoints, 0 over their bound
        12.35 ns of 16.28  ctl.regs.status.0.5_DO_2_LUT4_B_Z_LUT4_Z_1_C_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q.DI
    clock clk_txfwd: period 8.138 ns, 4 endpoints, 0 over their bound
         0.97 ns of  4.07  path[2].rx.align.late_270_TRELLIS_FF_Q.M

clk_cxl keeps 0.19 ns. Its worst endpoints are the schedule's settings path
of place and route 8 and the guard's look counter. clk_slv keeps 0.11 ns, in
the serial solver's loop multiplier, as on every earlier run.

Seed 8 misses clk_cxl by 0.39 ns at three endpoints of the tick logic of path
0 in ``rx_align`` (8.53 ns at worst). The path starts at ``phase_last``
near the left edge (4,60), which the pinned ``phase_vec`` at the pad pulls
there, and crosses 51 columns in one route of 2.61 ns to the tick logic near
the canceller (x 55)::

    Info:   clk-to-q  0.40  0.40 Source path[0].rx.align.phase_last_TRELLIS_FF_Q_1.Q
    Info:    routing  2.61  6.15 Net path[0].rx.align.measure_regular_LUT4_A_Z_LUT4_Z_5_B[1] (4,73) -> (55,75)
    Info: 1.65 ns logic, 6.88 ns routing

On seed 7 the same endpoint is the worst of clk_cxl at 8.08 ns. A register between
``phase_sync`` and the tick logic would give it back, at one more cycle of
latency, and was not tried.

Other seeds
-----------

Seed 6 routed after 9,113 s of router1 and passes every check as well:
clk_cxl 127.32 MHz (+0.28 ns), clk_slv 97.23, clk_ctl 85.31 MHz, hold 0.36 ns,
worst sampler 1.02 ns. The other seven were stopped while router1 made little
progress, to free cores for the sign-off runs. Seeds 1 and 12 were close to
the end, but their last batches of 1,000 iterations took 461 and 147 s:

=====  ================  ================
Seed   router1 (s)       arcs left
=====  ================  ================
1      13,012            117
2      9,206             25,053
3      8,899             37,385
9      12,895            8,803
10     6,523             181,543
11     8,054             47,613
12     12,829            749
=====  ================  ================

What was not run
----------------

- ``make full`` from a clean checkout (synthesis, the four seeds, the field
  image and the bitstream) was not run in one go here. The committed seed
  alone was synthesized, placed, routed and packed from a clean checkout of
  542cfa5 (``make lint synth``, ``make pnr-seed``, ``make pack``, 7,887 s in
  all, router1 5,341 s). Its netlist, timing report, endpoint report and
  bitstream equal those above (SHA-256 of the bitstream d421e989...e48dee).
  The release run on a1e08da later repeated all four seeds as part of
  ``make full`` (``runs/flow/release-run.rst``).
- The field image was not placed again (known issue 17 of the README).
