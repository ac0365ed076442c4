Setting and status stores in block RAM
======================================

The field image (TAPS=26 IMAGE=1) fills about 91% of the logic cells (76,008
of 83,640 in ``make field-synth`` on 3c70c8c), and the static placer stalls at
that density. The register file kept its setting store
(64 x 32) and status store (32 x 32) in LUT RAM with asynchronous reads, 48
TRELLIS_DPR16X4 in all. Each of them takes six logic-cell positions (four RAM
LUTs and two for the write port), about 288 cells, while 23 DP16KD were free.

Change
------

Commit 6362b76 moves each store into one DP16KD (``ram_style = "block"``).

- Each store reads only in cycles in which it is not written. The DP16KD does
  not define the word read from an address that the other port writes, and
  with an unconditional read yosys adds collision logic (37 LUT4 and 72 flops
  on a 64 x 32 trial) to keep the read-first result of the RTL.
- A host read of a store is acknowledged two cycles after the request instead
  of one. A status read in the same cycle as a status word from the crossing
  is taken a cycle later and returns the new word. bus_addr holds until the
  acknowledge, so the decode needs no copy.
- The setting sender reads its word in the launch cycle and hands it to the
  crossing in the next one. It does not launch while a host read waits, and a
  clk_cxl reset in the cycle after a launch drops the word, since every
  setting goes again after that reset.

We kept one DP16KD per store. Both stores would fit one DP16KD in its 36-bit
mode, but the host writes and the status crossing would then share its one
write port, which needs a 32-bit write multiplexer and a hold for a status
word that meets a host write. That adds logic cells to save one block RAM,
and block RAMs are not the scarce resource of the field image.

Commit 54780ff adds the read fetch deadline to the unit testbench. Every read
word must be acknowledged before the target shifts out bit 1 of the status
byte (first word of a frame) or the first bit of the word (further words). The ``late_fetch`` fault drops
every acknowledge for 60 cycles after a read request and is caught by the
``regs`` test (576 errors). The ``regs`` test also reads status words at 40
SCK phases and requires that some of them meet a status write.

Figures
-------

Synthesis of the control block alone (``make ctl-synth``, ``synth_ecp5
-nowidelut``):

======================  ===================  ===================
Figure                  3c70c8c              6362b76
======================  ===================  ===================
reg_file LUT4           825                  686
reg_file flip-flops     319                  328
reg_file LUT RAM        48 TRELLIS_DPR16X4   none
reg_file DP16KD         0                    2
control LUT4            4,010                3,871
control DP16KD          129                  131
======================  ===================  ===================

Out-of-context place and route of the control block (``make ctl-pnr``, seed 1,
clk_ctl constrained at 82 MHz and clk_cxl at 164 MHz):

======================  ===================  ===================
Figure                  3c70c8c              6362b76
======================  ===================  ===================
TRELLIS_COMB            4,856                4,429
TRELLIS_RAMW            48                   0
DP16KD                  129                  131
clk_ctl                 104.20 MHz           108.81 MHz
clk_cxl                 226.30 MHz           230.95 MHz
======================  ===================  ===================

::

    Info: Max frequency for clock 'clk_cxl': 230.95 MHz (PASS at 164.02 MHz)
    Info: Max frequency for clock 'clk_ctl': 108.81 MHz (PASS at 82.00 MHz)

Before the change the worst clk_ctl path ran from the status LUT RAM through
the read multiplexer into bus_rdata. After it the worst path runs from a
capture DP16KD output (4.26 ns clock to output) into the capture read word,
and no path of the register file is the worst.

Field image synthesis (``make field-synth``, ``utilization.txt``):

======================  ===================  ===================
Figure                  3c70c8c              6362b76
======================  ===================  ===================
control cells           2,609                2,156
control LUT4            2,461                2,106
control flip-flops      2,251                2,262
control EBR             1                    3
ctl.regs DPR16X4        48                   0
design cells            76,008 (90.9%)       75,558 (90.3%)
design EBR              161 of 208           163 of 208
======================  ===================  ===================

Packing the field netlist with the LPF (``make fit``, nextpnr ``--pack-only``)
confirms the cells column:

======================  ===================  ===================
Figure                  3c70c8c              6362b76
======================  ===================  ===================
TRELLIS_COMB            76,010 of 83,640     75,560 of 83,640
TRELLIS_RAMW            568                  520
TRELLIS_FF              59,215               59,224
DP16KD                  161 of 208           163 of 208
======================  ===================  ===================

The two DP16KD of the field netlist are ``ctl.regs.settings.0.0`` and
``ctl.regs.status.0.0``. The other units move by a few tens of cells between
the two netlists (canceller -15, guard -27, top level +34), which is the
usual variation of abc, so the saving of the control block is 453 cells and
that of the design 450. The requirement's estimate for the register bus and
flash upgrade is one block RAM, and this unit now holds three.

Unit tests
----------

``make ctl-sim`` on 54780ff passed every test and caught every planted fault,
``late_fetch`` included:

=======  ======  ==============================================================
Test     Checks  Figures
=======  ======  ==============================================================
regs     177     status round 1,953 ns, MISO margin 42.2 ns, 31 status reads
                 met a status word (29 of the 40 at shifted phases)
phase    145     MISO margin 42.2 ns minimum
limits   98      MISO margin 42.2 ns
resets   277     longest resend 1,578 ns against 2,669 ns (41 samples)
=======  ======  ==============================================================

The read fetch took at most 4 clk_ctl cycles for a setting or status read
(from the request to the acknowledge, both counted), against 2 on the release
RTL, and 6 for a capture read, which was already the slowest.

Pins before and after
---------------------

As a one-off probe (not committed), we ran the ``regs`` and ``phase`` tests in
Icarus on the control RTL of 3c70c8c and of 54780ff with the same testbench,
logged every MISO change and SCK rise at the pins with its time from the CS_N
fall of its frame, and compared the two logs frame by frame:

=======  ======  ==================================
Test     Frames  Identical relative to CS_N
=======  ======  ==================================
regs     166     166
phase    193     193
=======  ======  ==================================

Both RTLs pass both tests with the same MISO margins (42,176 and 42,200 ps).
The same comparison between ``regs`` and ``regs`` with the ``mosi_bit`` fault
found 47 of 166 frames different, so the comparison does see a changed frame.

Other checks on this branch
---------------------------

- ``make ctl-params``: every case passes or stops as expected in yosys,
  Icarus and Verilator.
- ``make ctl-resets``: ``tb_reset_tree`` passes and its 11 plants are caught.
  This bench does not contain the register file.
- ``make ctl-build-reg``: BUILD reads 0x18 on the release RTL and 0x11A on the
  working tree at TAPS 26 IMAGE 1, and the field bench fails when it expects
  0x18.
- ``make lint``: clean.
- ``make sim``: 16 of 16 top-level cases pass, and 16 of 16 with TAPS=26
  IMAGE=1.
- ``make coverage``: 2,772 of 2,821 RTL lines (98.3%), reg_file 169 of 174.
  The five lines missed in reg_file are the read of ACCESS_STATUS and the
  writes of IRQ_STATUS, IRQ_ENABLE and ACCESS_STATUS, which the top-level
  cases do not make. No line of the change is among them.
- ``make ctl-cov``: reg_file 174 of 174 lines, the control block 724 of 726
  (99.7%).
- ``make boot-test``: 17 boot cases pass and the model without its CRC check
  is caught.
- ``make upgrade-test``: the release control block writes the upgrade through
  this testbench and the field slot boots.

Not run: the field image's place and route (``make field-pnr``), the netlist
smoke test (``make sim-gate``, whose DP16KD model covers the 36-bit mode that
both stores use), ctl-pnr seeds other than 1, and the full CI.
