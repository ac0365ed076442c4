Control block synthesis and out-of-context timing
=================================================

``make ctl-synth`` runs ``synth_ecp5 -nowidelut -noflatten`` on ``control``
alone, with the option of the top-level flow, and checks that it holds 129
DP16KD (32 per capture and one page buffer). ``make ctl-pnr`` places and routes
the flattened netlist with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --seed 1``, with clk_ctl constrained at 82 MHz
and clk_cxl at 164 MHz, a third above their own frequencies.

Figures
-------

Synthesis, cells per module (yosys ``stat``):

==============================  ======  =====  ============  ===============
Module                          LUT4    FF     RAM           Estimate (LUTs)
==============================  ======  =====  ============  ===============
capture (each of 4)             379     229    32 DP16KD     400
reg_file                        791     319    48 DPR16X4
status_link                     748     177
flash_upgrade                   661     423    1 DP16KD
spi_target                      120     166
path_link (each of 4)           19      355
control, total                  3,964   4,298  129 DP16KD    4,200
==============================  ======  =====  ============  ===============

nextpnr counts 4,648 LUT4 before packing (3,964 logic, 396 carry, 192 RAM and
96 RAM write). The four captures take 1,516 logic LUTs against the estimate of
1,600, and the register bus and flash 2,448 against 2,600.

Timing, routed:

=======  ==========  ==========  ===========
Clock    Target      Achieved    Margin
=======  ==========  ==========  ===========
clk_ctl  61.44 MHz   105.43 MHz  72 %
clk_cxl  122.88 MHz  211.10 MHz  72 %
=======  ==========  ==========  ===========

::

    Info: Max frequency for clock 'clk_cxl': 211.10 MHz (PASS at 164.02 MHz)
    Info: Max frequency for clock 'clk_ctl': 105.43 MHz (PASS at 82.00 MHz)

The clk_ctl path runs from a capture DP16KD output (4.26 ns clock to output,
no output register) through the read multiplexer. The held-data crossings of
``cdc_handshake`` route in at most 1.15 ns (clk_ctl to clk_cxl) and 1.38 ns
(clk_cxl to clk_ctl), well inside the two destination cycles for which the
held word is stable.

Clock crossings of the block:

==========================  ===============  ======================================
Crossing                    Direction        Cell
==========================  ===============  ======================================
SCK, CS_N, MOSI             pins to clk_ctl  sync_bit, no reset
setting words, per path     ctl to cxl       cdc_handshake, 36 bits
capture commands, per path  ctl to cxl       cdc_handshake, 19 bits
status words, all paths     cxl to ctl       cdc_handshake, 37 bits
capture status, per path    cxl to ctl       cdc_handshake, 31 bits
path_in_reset, per path     cxl to ctl       sync_bit
end of path reset           cxl to ctl       toggle through sync_bit
clk_cxl half in reset       cxl to ctl       reset_sync on rst_cxl_glob
capture samples             cxl to ctl       DP16KD, written in clk_cxl, read in
                                             clk_ctl after the done state crosses
==========================  ===============  ======================================

Where the LUTs went
-------------------

Runs A to F used ``synth_ecp5`` with wide LUTs (the default), G the
``-nowidelut`` of the top-level flow. Without wide LUTs, ABC maps the
multiplexers of this block into fewer LUT4 (4,919 against 3,964 for the same
RTL), so the figures above are from G.

========  ====================================================  ======
Run       Change                                                LUT4
========  ====================================================  ======
A         settings and status copies in flops, read and         14,052
          written with variable part-selects
B         settings and status in LUT RAM, one status crossing   6,776
          for all paths, per-word enables on the copies
C         per-path dirty bits and sender registers as arrays    5,218
D         status word select as one 32-way multiplexer          5,765
E         status word select per path, registered, and the      5,110
          two-page head lock of the flash engine
F         one-hot AND-OR for the status word select and the     4,919
          flash register read
G         run F synthesized with -nowidelut                     3,964
========  ====================================================  ======

Run A synthesized every indexed access into a shifter across 512 or 2,048
bits. D made the status select worse than C, so E went back to a per-path
select and registers it. A trial with the capture arrays split into eight
9-bit slices (2048 x 9 DP16KD, a four-way read multiplexer) gave 610 LUT4 per
capture against 526 for the four arrays of 1024 x 18, so it was dropped.

The status select takes 768 input bits of path_sts into one 32-bit word,
about 750 LUT4 in this out-of-context run. In the full design, status bits that the
paths tie off are removed. A trial of the same AND-OR on the capture banks
(eight 1024-word banks per field, one-hot read select, wide LUTs) gave 772
LUT4 per capture against 526, so the captures keep the multiplexer that
yosys builds. In standalone synthesis with wide LUTs the flash engine went
from 771 to 641 LUT4 with the AND-OR read, but in the hierarchical run of F
it read 886 against 825 before, so the figure moves with the rest of the
netlist.

Not run: the full design with this block in place, and seeds other than 1.
