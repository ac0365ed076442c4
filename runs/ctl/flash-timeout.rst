Flash busy time-out
===================

After a page program or an erase the flash engine polled the status register
until WIP cleared, with no limit. A flash that never clears WIP (a failed
part, no part, MISO held high) kept FLASH_STATUS busy for good, and every
later command was refused as "busy", so the host could not even read the
identity to find out why.

The engine now counts clk_ctl cycles from the end of the command frame and
stops the count at ``PROGRAM_LIMIT`` (491,520, 8 ms) or ``ERASE_LIMIT``
(245,760,000, 4 s). The first poll that still reads WIP after that ends the
command with the new FLASH_STATUS bit 7, sets done and the flash interrupt,
and locks the head. The limits are about twice the maximum program and erase
times assumed for the class of 128 Mbit SPI NOR parts (3 ms and 2 s, flash
document), since the part is not chosen.

The flash model of the testbench has a stuck-busy mode in which program and
erase never clear WIP. The testbench shortens the erase time-out to 36,864
cycles (600 us), three times the model's erase, and keeps the product's
program time-out.

Runs
----

``make ctl-sim`` on commit a7b57d4 (the RTL and testbench of dbaa5bf)::

    erase ended by the time-out: busy poll of 36896 clk_ctl cycles against a limit of 36864
    program ended by the time-out: busy poll of 491558 clk_ctl cycles against a limit of 491520
    head program ended by the time-out: busy poll of 491558 clk_ctl cycles against a limit of 491520
    PASS flash_stuck: 20 checks
    PASS flash: 141 checks
    caught timeout_off in flash_stuck

With ``+fault=timeout_off`` (wait count forced to zero) the erase never ends,
the bounded wait of the test runs out and it prints ``FAIL flash_stuck: 13
errors in 20 checks``.

``make ctl-synth`` (``synth_ecp5 -nowidelut -noflatten``), before on the
control sources of 9f49c4d and after on dbaa5bf:

==============================  ================  ================
Cells                           Before            After
==============================  ================  ================
flash_upgrade LUT4              661               673
flash_upgrade TRELLIS_FF        423               452
control LUT4, total             3,964             3,976
control TRELLIS_FF, total       4,298             4,327
DP16KD                          129               129
==============================  ================  ================

The 28-bit wait count and the time-out flag account for the 29 flip-flops.
``make ctl-cov`` on a7b57d4 reached every line of ``flash_upgrade.v`` (269 of
269) and 708 of 710 lines of the block.

Not run: the product's 4 s erase time-out (only the shortened one was
simulated), a real flash part, and the out-of-context place and route of the
changed block. The assumed program and erase figures must be checked against
the chosen part's data sheet.
