Field image after the control block and guard mends
===================================================

Seven faults of the control block and the guard were mended in the RTL of
the field image, which had closed on 50a8735 (``runs/flow/field-floorplan.rst``).
Each change is small, but every one of them moves the placement, so the
image was placed and routed again.

============  =============================================================
Commit        Change
============  =============================================================
528d192       register file: only a read of CAP_DATA or FLASH_BUF_DATA moves
              its pointer, read-only writes of the flash and capture blocks
              set ACCESS_STATUS[2], field masks of ISO_MARGIN, TX_LIMIT and
              ALIGN_CFG
a423dbc       capture: a FORCE or STOP that meets a strobe records its sample
8bace8f       top level: the capture trigger takes the receive reset
87eb1ff       guard: the isolation estimate over the TAPS lags, and the FREEZE
              threshold of CUT_MIN less three quarters of an octave
f399ad5       canceller: the entry capture flops zeroed from one registered
              test (after the first run below)
============  =============================================================

The field synthesis of b2b1e77 gives 70,844 LUT4 in its unit table, 58,564
flip-flops and 73,862 logic cells (88%), 156 multipliers and 187 block RAMs,
against 70,886, 58,544 and 73,880 at 50a8735. The guard takes 3,792 LUT4 per
path.

First run, b2b1e77
------------------

``make field-pnr FLOW_FIELD_SEEDS="2 1 3 4 5 6 7 8"``, beside the golden
rebuild, the guard protection lists and CI.

=======  ======================================================================
Seed     Result
=======  ======================================================================
2        routed: clk_cxl 110.30 MHz (-0.93 ns), clk_slv 94.05, clk_ctl 89.46
         MHz, hold 0.36 ns or more; 123 clk_cxl endpoints over their bound
1, 4     stayed in strict legalisation for about 20 minutes and were stopped
3, 5     stopped in router1 after 5,943 and 5,922 s with 426 and 357 arcs
         left and the overuse growing
6, 7, 8  stopped in router1 after 5,925, 5,815 and 5,495 s with 19,358,
         58,302 and 88,227 arcs left
=======  ======================================================================

All 123 failing endpoints of seed 2 lie in path 2's canceller, and the 20
worst that the report lists are the synchronous resets of ``cap_rh``::

    clk-to-q  0.40  0.40 Source path[2].cxl.real_q_TRELLIS_FF_Q.Q
    routing   4.84  5.24 Net path[2].cxl.real_q (12,63) -> (100,40)
    logic     0.18  5.42 Source path[2].cxl.real_q_LUT4_A.F
    routing   1.76  7.18 Net path[2].cxl.real_q_LUT4_A_Z[2] (100,40) -> (116,26)
    logic     0.18  7.36 Source path[2].cxl.clear_n_LUT4_B.F
    routing   1.42  8.78 Net path[2].cxl.clear_n_LUT4_B_Z (116,26) -> (102,16)
    setup     0.29  9.07 Source path[2].cxl.cap_rh_TRELLIS_FF_Q_90.LSR

The flop ``real_q`` lay at the left edge, 88 columns from the canceller, and
the zeroing of the entry's capture flops took two LUTs after it. The
sign-off run of f83f571 had failed seed 8 on the same reset (12.76 ns).
f399ad5 registers the whole test at phase 4 (``keep_q`` and ``keep_rh_q``),
so the reset takes a single LUT after a flop that only those loads draw.
``clear_n`` changes only with the tick, so the result is the same, and
``make canceller-sim`` and ``make canceller-sim-field`` pass bit-exact.

Second run, f399ad5
-------------------

``make field-pnr FLOW_FIELD_SEEDS="2 1 3 4 5 6 7 8 9 10"``, beside CI, the
26-tap campaign and the 26-tap closed-loop runs.

========  ======================================================================
Seed      Result
========  ======================================================================
5         routed in 5,863 s of router1: every clock, hold and the crossing
          check pass, no endpoint over its bound
2, 4      stayed in strict legalisation for about 25 minutes and were stopped
3, 8, 10  stopped in router1 after 5,152, 5,179 and 5,057 s with 33,785,
          30,797 and 52,663 arcs left and the overuse growing
6         stopped in router1 after 639 s, its overuse above 200
7         routed in 7,076 s of router1: every clock, hold and the crossing
          check pass, no endpoint over its bound
1         routed in 6,444 s: every nextpnr clock passes, but two clock-gate
          half cycles are over their bound (``clocks.gate[0]`` 4.94 ns and
          ``clocks.gate[1]`` 4.71 ns against 4.07 ns), so it fails
9         stopped in router1 after 7,416 s with 5,966 arcs left
========  ======================================================================

``flow/seeds.py --committed 5`` on seeds 5, 1 and 7 passes (lines cut)::

    pnr-5                                 0          0          0          0          0   PASS
    pnr-1                                 0          0          1          0          0   FAIL
    pnr-7                                 0          0          0          0          0   PASS
    pnr-5:
      clk_ctl                        61.44     92.25      5.44     0.36  PASS
      clk_cxl                       122.88    130.75      0.49     0.36  PASS
      clk_slv                        92.17     95.77      0.41     0.36  PASS
    pnr-7:
      clk_ctl                        61.44     92.74      5.49     0.36  PASS
      clk_cxl                       122.88    135.10      0.74     0.36  PASS
      clk_slv                        92.17     99.86      0.84     0.36  PASS

On seeds 5 and 7 every receive, reference, PLL and oscillator clock passes
as well, the crossing check finds no failure among 1,346 crossing endpoints,
and ``flow/endpoints.py`` finds no endpoint over its bound. Seed 5 is now
the committed field seed. Seed 1 is the clock-gate case of the README's
known issue 27, where the placer leaves a gate flop away from its DCCA. ``make field-pack FLOW_FIELD_SEED=5`` wrote the field
bitstream (1,921,924 bytes, SHA-256 7ab792b4...aea7b2), and ``make
field-image`` put it at 0 beside the golden bitstream that ``make golden``
had just rebuilt (SHA-256 d421e989...e48dee) at both golden slots. The 17
boot cases pass on that image (multiboot SHA-256 7e4f3c67...a01397). The
picture of seed 5 is ``runs/flow/field-mends.png``.

Beside it, ``make sim-closed-full TAPS=26 IMAGE=1`` on the RTL of f399ad5
passed both cases (closed_9 in 497 s, closed_40 in 477 s): every sample of
307,851 per path bit-exact to the model's closed loop with the 26-lag guard,
15.360039 MS/s at the receive and transmit pins, the lowest ERLE of the last
eight windows 20.6 to 23.9 dB at D_b 9 and 28.2 to 30.8 dB at 40, and the
planted feedback tap caught. ``make model-field`` on dcb9234 (the same guard
model) is in the README's field table.

Not run: ``make field-full`` on f399ad5 (the seeds above took the afternoon),
``make field-upgrade`` with the new bitstream, and the units out of context
at 26 taps.
