Top-level runs at 26 taps
=========================

Until now the top-level testbench was built and judged at 24 taps only. Its
DUT took the default parameters, ``run_case.py`` drew the model streams at
24 taps and the post-check was never given ``--taps``, so ``make sim TAPS=26``
would have built a 24-tap DUT and judged it at 24. We made ``TAPS`` and
``IMAGE`` reach the DUT, the model and the post-check (e5c71d8), and the
testbench now reads BUILD back against the configuration that the run is
judged at (verification document, Tap count and image). The field closed
loops at the minimum run at D_b = 9.

We ran every target on the working tree of 706829b, whose RTL is that of
9bf18b2, under Verilator 5.046, Icarus 13.0, yosys 0.69 and nextpnr 0.11.1,
on three cores beside other work. ``make sim TAPS=26`` and ``make
sim-closed-guard TAPS=26`` ran first, on a tree whose ``tb/`` and
``mk/tb.mk`` equal e5c71d8.

Results
-------

The testbench targets ran with ``TAPS=26``, and so with ``IMAGE=1``. The
unit targets are the field variants at 26 taps.

=================================  ======  =======  ============================================
Target                             Status  Seconds  Figures
=================================  ======  =======  ============================================
``sim``                            0       116      16 of 16 cases pass
``sim-closed-guard``               0       81       bit-exact at D = 9, guard controls equal to
                                                    the guard model, planted tap caught
``sim-full``                       0       1,261    307,200 samples per path bit-exact,
                                                    15.360039 MS/s at the receive and transmit
                                                    pins
``sim-closed-full``                0       1,454    closed_9 and closed_40 bit-exact to the
                                                    model's closed loop, planted tap caught
``sim-closed-wander``              0       16       passes at D = 9, least 6.00 cycles from a
                                                    frame of path 0 to its echo
``sim-x``                          0       437      no unknown control output after reset
``coverage``                       0       345      2,801 of 2,850 lines, 98.3%
``sim-gate-flat``                  0       2,438    traffic and host_reset on the field netlist
                                                    equal to the RTL from power-up on
``sim-gate-flat-planted``          0       1,661    the inverted output of path 0 caught, pin
                                                    record 3 differs
``canceller-ooc-field``, seed 1    0       154      clk 168.15 MHz (164)
``canceller-ooc-field``, seed 2    0       229      clk 169.87 MHz
``canceller-ooc-field``, seed 3    0       157      clk 169.46 MHz
``canceller-ooc-field``, seed 4    0       111      clk 171.35 MHz
``solver-ooc-field``, seed 1       2       211      clk_slv 100.96 MHz (123), clk_cxl 239.92 MHz
                                                    (164)
``solver-ooc-field``, seed 2       2       207      clk_slv 100.32 MHz, clk_cxl 231.48 MHz
``solver-ooc-field``, seed 3       2       176      clk_slv 98.90 MHz, clk_cxl 240.62 MHz
``solver-ooc-field``, seed 4       2       136      clk_slv 100.12 MHz, clk_cxl 242.19 MHz
=================================  ======  =======  ============================================

The closed loops at 26 taps reach these model ERLE figures (dB) at 20 ms,
over the last window of each path:

=========  ======  ======  ======  ======
D_b        path 0  path 1  path 2  path 3
=========  ======  ======  ======  ======
9          21.6    24.4    23.2    22.1
40         29.7    32.3    32.5    29.4
=========  ======  ======  ======  ======

These are the testbench's own closed loops with the guard's ramp from a start
gain 20 dB below the target. The convergence targets are judged by the
campaign of the model.

The early-wander case, which fails at 24 taps and D_b = 8, passes at D_b = 9.
Its least margins were::

    path 0: 3654 echoes at D = 9, 0 needed before their frame had left, least time from the last bit of a frame to the first bit of its echo 48.83 ns (6.00 cycles)
    path 3: 3652 echoes at D = 9, 0 needed before their frame had left, least time from the last bit of a frame to the first bit of its echo 85.45 ns (10.50 cycles)

The solver core alone misses a third above clk_slv at 26 taps on every seed
(98.90 to 100.96 MHz), as it does at 24, where seeds 1 to 4 gave 99.10 to
102.75 MHz. The four seeds are listed in the field's known misses. The
canceller at 26 taps meets its 164 MHz on all four seeds.

BUILD check seen failing
------------------------

We ran the traffic case on the 26-tap Verilator build with ``--taps 24
--image 0``. The run failed on the BUILD readback and on the transmitted
samples, so the model reference depends on the tap count::

    FAIL host: readback 0001 got 0000011a status 00 expected 00000018 at 104700000 ps
    FAIL path 0: 570 transmitted samples differ from the reference

The 24-tap targets of CI still pass with the changed testbench: ``make sim``
(16 of 16 cases), ``make sim-closed-guard`` and ``make sim-selftest``.

The field campaign ran beside these runs and has its own record
(``runs/model/field-campaign.md``).

Not run
-------

- ``guard-ooc``, which does not depend on the tap count.
- ``make field-full``, and field place and route beyond a five-minute smoke
  run of seed 5. The field image has not been placed on this RTL
  (``runs/flow/field-placement.rst``).
- ``sim-gate`` (the hierarchical netlist) at 26 taps.
