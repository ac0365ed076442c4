IO-only place and route
=======================

``make io-timing`` synthesizes ``tb/unit/io/io_loop.v`` (clock_reset, four
rx_path and four tx_port on the product's pins, each receive path looped to a
transmit port through a four-cycle delay) with ``synth_ecp5`` and places and
routes it with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1``
against ``constraints/repeater_top.lpf``. It times these units before the full
image exists. The figures below are nextpnr's routed summary. nextpnr also
prints a summary after placement, which is an estimate only.

Runs
----

======  ==================================================  ========  ==========  =========
Run     Change                                              clk_cxl   Worst       Result
                                                            MHz       rx_clk MHz
======  ==================================================  ========  ==========  =========
A       first version                                       69.94     <= 127.91   setup
B       histogram estimate pipelined                        106.27    150.72      setup
C       histogram peak split into pairs                     114.48    156.99      setup
D       drift check on a registered release wait            159.41    143.08      pass
E       capture register after each IDDR                    158.15    220.31      pass
F       measured arrivals registered                        169.52    225.07      pass
G       forwarded-clock ODDR without reset                  149.93    156.13      pass
H       data ODDRs without reset                            not run   not run     hold
I       gate synchronizers on alternating edges             186.32    212.09      pass
J       GSTATUS cleared on loss, alternating-edge gates     190.26    204.75      pass
K       restart request and SLIP_COUNT in rx_align          181.92    246.00      pass
L       register after phase_sync, at 8a97e25               180.57    217.20      pass
======  ==================================================  ========  ==========  =========

Only three of the four receive clocks of run A were noted. Run A failed on the
wrap choice, which took the histogram peak, the estimate,
the distance to the stored edge and the new edge in one clk_cxl cycle. It is
taken once per alignment, so B to D spread it over five registered cycles and
register the drift before it is compared with the limits::

    A  ERROR: Max frequency for clock 'clk_cxl': 69.94 MHz (FAIL at 122.88 MHz)
    D  Info: Max frequency for clock 'clk_cxl': 159.41 MHz (PASS at 122.88 MHz)

In D the receive clocks had the least margin, because the placer put the port
logic far from its IOLOGIC (3.83 ns of routing from the frame IDDR of UL1). E
adds a capture register after each IDDR. That costs one cycle of latency, and
the early wander limit went from 14 to 13 cycles. F registers the arrival decode
before the histogram update (6.3 ns in E).

In G the longest clk_cxl path was the datapath reset crossing the die into the
LSR of a transmit IOLOGIC (6.18 ns of routing). H removed that reset from the
data ODDRs and then failed hold on the raw clk_txfwd, whose gate synchronizer
runs on local routing::

    H  ERROR: Hold/min time violation for clock 'posedge clocks.pll_txfwd':
       clk-skew -0.55, hold -0.13 ns on clocks.gate[1].enable_seen

I alternates rising and falling edges in that synchronizer, which gives each
step half a cycle of hold margin::

    I  Info: Max frequency for clock 'clk_cxl': 186.32 MHz (PASS at 122.88 MHz)
    I  Info: Max frequency for clock '$glbnet$rx_clk[2]$TRELLIS_IO_IN': 212.09 MHz (PASS at 122.88 MHz)

Two commit messages of this series quote earlier figures that came from the
post-placement estimate or from two runs that overlapped in one build folder.
The table above is from clean runs only.

Run J in full
-------------

Run K adds the restart request of rx_align, which enters the path reset
chain of clock_reset, and moves SLIP_COUNT into rx_align. It has no hold
violation, and the request reaches the reset synchronizer of clk_slv in
1.96 ns::

    K  Info: Max frequency for clock 'clk_cxl': 181.92 MHz (PASS at 122.88 MHz)
    K  Info:    routing  0.25  1.96 Net clocks.path[0].slv_reset.rst_in

Its receive clocks ran at 285.88, 302.76, 246.00 and 249.19 MHz, clk_slv at
422.83, clk_ctl at 485.44 and clk_osc at 258.40 MHz. The table below is still
run J.

Run J was the RTL before the restart, with no hold violation.

=========  ========  =========
Clock      MHz       Target
=========  ========  =========
clk_cxl    190.26    122.88
rx_clk[0]  324.36    122.88
rx_clk[1]  320.82    122.88
rx_clk[2]  232.45    122.88
rx_clk[3]  204.75    122.88
clk_slv    426.44    92.16
clk_ctl    502.01    61.44
clk_osc    274.95    72.00
=========  ========  =========

clk_slv and clk_ctl carry only the harness's reset chains and counters here.
The cross-clock delays of this run are listed with their bounds in the clock
and reset plan.

=============  =====
Resource       Used
=============  =====
TRELLIS_COMB   2,577
TRELLIS_FF     1,583
TRELLIS_RAMW   32
IOLOGIC        28
TRELLIS_IO     50
DCCA           9
EHXPLLL        1
OSCG           1
=============  =====

The harness adds a 32-bit hold register and a delay line per path, so the
units alone are somewhat smaller. The elastic buffers are distributed RAM
(TRELLIS_RAMW), not block RAM.

Not checked here: timing against the external converters (nextpnr does not
time pads against an outside clock), other seeds, and the units inside the full
image, where their placement will differ.

Run L repeats the run on 8a97e25, after rx_align gained a register behind
phase_sync in cdaf3c1. The IO-only design is synthesized with plain
``synth_ecp5`` and not with ``flow/synth.tcl``, so the short adders and
compares that the whole-design synthesis builds in LUTs in the receive
sources are on carry chains here, as before. Their timing with that mapping
rests on the whole-design runs::

    L  Info: Max frequency for clock 'clk_cxl': 180.57 MHz (PASS at 122.88 MHz)
    L  Info: Max frequency for clock '$glbnet$rx_clk[3]$TRELLIS_IO_IN': 217.20 MHz (PASS at 122.88 MHz)
