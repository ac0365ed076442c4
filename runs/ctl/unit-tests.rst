Control block unit tests
========================

``make ctl-sim`` lints the block with Verilator, builds the testbench of
``tb/unit/ctl`` with ``verilator --binary --timing``, runs the six tests, runs
each planted fault and expects its test to fail, and runs the ``regs`` test
once more in Icarus, where the check for unknown control outputs after reset
is meaningful. The host model clocks SCK at 10 MHz with 2 ns assumed on the
input pins and 7 ns on MISO (assumed figures, not from a board).

Results
-------

=======  ======  ==============================================================
Test     Checks  Figures
=======  ======  ==============================================================
regs     136     status round 1,953 ns, MISO margin 42.2 ns
phase    145     48 start phases 0.34 ns apart, MISO margin 42.2 ns minimum
limits   98      SCK 40/60 and 60/40 ns, CS_N lead and lag 40 ns, 50 ns
                 between frames, 24 phases each
resets   276     longest resend 1,562 ns against 2,604 ns (40 samples)
capture  22      full 8,192-sample read of path 0 in one 79 ms frame
flash    141     golden region compared byte for byte, 12-page image
=======  ======  ==============================================================

The lines from the logs::

    MISO margin before the host edge: 42200 ps minimum
    PASS phase: 145 checks
    Longest resend after a path reset: 1562 ns, limit 2604 ns
    PASS resets: 276 checks

The phase margin agrees with the derivation in the host interface document
(100 ns less three clk_ctl periods and the two pin delays, 42.1 ns).

Planted faults
--------------

Each of these was caught, its test printing its FAIL line:

==============  ========  =====================================================
Fault           Test      What it plants
==============  ========  =====================================================
mosi_bit        regs      one MOSI bit flipped in every write frame
miso_late       phase     50 ns more on MISO, as a launch on the falling edge
long_hold       phase     a host that needs 45 ns of MISO hold
no_resend       resets    the end-of-reset pulse held low, so no resend
cs_early        resets    CS_N falls five cycles before the control reset ends
cfg_glitch      resets    one setting copy forced to zero for 20 ns
cap_skip        capture   one sample index skipped in the pre-trigger history
flash_corrupt   flash     one bit flipped by the flash model in page 3
golden_pattern  flash     one byte of the expected golden pattern inverted
x_out           regs      flash MOSI forced unknown after reset (Icarus only)
==============  ========  =====================================================

Earlier runs
------------

The first resets runs failed for testbench reasons, which were fixed in the
testbench: the resend was timed from the path reset edge rather than from
the end-of-reset pulse in clk_ctl, and a negative offset in an unsigned time
expression produced a 4 ms wait. Icarus ran these tests at about 54 us of
simulated time per second, too slow for the 79 ms capture read, so the tests
moved to Verilator (about 2.4 ms per second). A read burst first advanced the
capture pointer and flagged an unknown address for the word fetched ahead at
its end. Reads now count only when the host clocks their first bit.

Line coverage
-------------

``make ctl-cov`` runs the tests on a Verilator build with line coverage and
merges them (this figure is from the five tests before ``limits`` was added). Of 711 RTL lines (rtl/ctl and the three common cells it
uses), 709 were reached (99.7 %). The two lines left are the unused fourth
capture lane and the default branch of the capture register write::

    rtl/ctl/flash_upgrade.v                   270/ 270 100.0%
    rtl/ctl/capture.v                         134/ 136  98.5%
    RTL lines 709/711 99.7%

Not run: the top-level testbench with this block, gate-level simulation of the
synthesized netlist.
