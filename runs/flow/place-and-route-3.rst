Place and route 3: the flow's crossing and hold changes on the routed device
============================================================================

We exported 9acc0fd and ran ``make pnr FLOW_SEEDS="1 4"``. This commit has the
handoff tag flags in clk_cxl, the 270 degree sample retimed on the next
clk_txfwd edge, the hold check from the routed SDF and the canceller's timing
changes. The guard is still the RTL of the earlier schedule, and the solver
still has the serial loop. Seed 4 routed in 6,589 s of router1. Seed 1 was
still routing when this record was written, so only seed 4 is reported, and the
design was not run on seeds 2 and 3.

Synthesis gave 68,225 LUT4, 56,030 flip-flops, 165 block RAMs and 156 of 156
multipliers. nextpnr packed 71,931 of 83,640 logic cells (86%).

Seed 4
------

=====================  ==========  ==========  =========  =========  ======
Clock                  Target MHz  Fmax MHz    Setup ns   Hold ns    Result
=====================  ==========  ==========  =========  =========  ======
clk_cxl                122.88      94.71       -2.42      0.36       FAIL
clk_slv                92.17       91.47       -0.08      0.36       FAIL
clk_ctl                61.44       80.12       3.79       0.36       PASS
clk_txfwd              122.88      294.29      4.74       4.60       PASS
clocks.clk_osc         72.00       192.68      8.70       0.36       PASS
ref_clk                30.72       1154.73     31.69      0.47       PASS
rx_clk[0..3]           122.88      195.16 to   3.01 to    0.36       PASS
                                   263.30      4.34
=====================  ==========  ==========  =========  =========  ======

The PLL outputs pass with at least 3.96 ns of setup slack. Hold is met on every
clock, from the routed SDF and nextpnr's own list.

The crossing check found no failing endpoint among 2,210. The 32 ``written``
flags of the handoff, which failed before, are now clk_cxl flops. The
dual-clock RAMs (capture, feed FIFO, handoff, receive buffers) are listed with
their rule as before.

The worst clk_cxl path still runs from the canceller's phase register to the
guard, across the device, and is mostly route::

    Source path[0].cxl.ph_TRELLIS_FF_Q_11.Q
    Net path[0].cxl.move_held_TRELLIS_FF_Q_DI[1] (23,26) -> (6,53)
    Sink path[0].guard.ramp_sum_CCU2C_S1_7_B1_TRELLIS_FF_Q_2.CE
    2.26 ns logic, 8.30 ns routing

=====================  ================  ================
Figure                 b90dbe4, 7 runs   9acc0fd, seed 4
=====================  ================  ================
clk_cxl                99.04 to 107.12   94.71
clk_slv                81.42 to 93.90    91.47
hold                   not reported      met, 0.36 ns
crossing endpoints     32 failing        none failing
=====================  ================  ================

clk_cxl is lower than on any run of b90dbe4. The guard shares the canceller's
phase register here, which is the merge that the redesigned guard avoids with
its own kept phase register. The redesign has not reached the RTL.

Not done
--------

- Seeds 1, 2 and 3 have no result, so the four-seed rule was not applied.
- ``make pack`` was not run, because timing fails.
- The field image was not placed.
