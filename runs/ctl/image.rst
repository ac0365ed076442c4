Multiboot image
===============

``make ctl-image-test`` builds two stand-in bitstreams from
``tb/unit/ctl/image_top.v`` (a counter, ``ecppack --compress``) and runs
``make image`` on them, which calls ecpmulti and then
``scripts/check_multiboot.py``.

ecpmulti 1.4 (``1.4-12-ge821bcb``) offers ``--golden`` and ``--goldenaddr``, but
every form we tried failed:

===================================================================  ===========================================
Command line (images, addresses)                                     Outcome
===================================================================  ===========================================
``--input field --golden golden --goldenaddr X``                     aborts, ``std::out_of_range`` (``map::at``)
``--input field --address X --golden golden --goldenaddr X``         "There must be one address specified per
                                                                     extra bitstream"
``--input a --input b --address Y --golden g --goldenaddr X``        second input placed at the golden address,
                                                                     then "Addresses must be ordered", output
                                                                     cut
===================================================================  ===========================================

The plain chained form works, and ``make image`` uses it::

    ecpmulti --flashsize 128 --input field.bit --input golden.bit \
        --address 0x400000 --output multiboot.bin

The layout check then reports::

    image 6122285 bytes, flash 16777216 bytes
    field slot 0x000000, used to 0x1d6b29
    golden slot 0x400000, preamble at 0x40011d, used to 0x5d6b29
    FAIL no jump table in the last 256 bytes of the flash

Both slots start with 256 erased bytes and hold an uncompressed bitstream of
0x1D6A29 bytes. ecpmulti sets the boot address of the field bitstream to the
golden slot and that of the golden bitstream back to 0, but writes no jump
table, so the dual-boot fallback of the sysCONFIG usage guide is not in the
image. ``make image`` fails on this until the jump table is written, by a
fixed ecpmulti or by a script of our own. Nothing was loaded on a device.

Jump table
----------

The crash on ``--golden`` comes from the option parser: with no ``--address``
the address list does not exist, and with one ``--address`` the counts of
inputs and addresses no longer match after the golden image is inserted. A
third input resolves both. ``make ctl-image-test`` with a second golden copy
at 0x800000::

    ecpmulti --flashsize 128 --input field.bit --input golden.bit \
        --address 0x800000 --golden golden.bit --goldenaddr 0x400000 \
        --output multiboot.bin

gives::

    field slot 0x000000, used to 0x1d6b29
    golden slot 0x400000, preamble at 0x40011d, used to 0x5d6b29
    spare slot 0x800000, jump table to 0x400000
    pass multiboot layout

The jump table at 0xFFFF00 holds the preamble, a control word and the jump
command 0x7E with the read word 0x03400000. The same check run with a golden
address of 0x500000 fails on the missing preamble and on the jump target.
Nothing was loaded on a device.

Boot model
----------

``scripts/boot_model.py`` loads a flash image the way the dual boot of the
sysCONFIG usage guide describes, and ``scripts/boot_cases.py`` writes the
cases of doc/flash.rst (section "Boot model") into the build folder and runs
the model on each. On a clean export of 70c0d2c, with the two stand-in
bitstreams of ``make ctl-image-test``::

    make boot-test BUILD=<build folder>

gives::

    pass good: boot field (image as ecpmulti wrote it)
    pass frame_bit_flipped: boot golden (one bit of a data byte of field frame 1000 flipped)
    pass wrong_idcode: boot golden (field IDCODE of the LFE5U-45F, first frame CRC recomputed)
    pass erase_stopped: boot golden (erase stopped after block 0, older image in the rest)
    pass pages_to_3766: boot golden (pages 2 to 3766 of 7531 programmed)
    pass head_page_1: boot field (verified, page 1 programmed, page 0 still erased)
    pass golden_corrupt: boot none (field and golden slot each with a bit flipped)
    pass ecpunpack reads the field slot of good
    pass ecpunpack rejects the field slot of frame_bit_flipped on its CRC
    pass 17 boot cases on .../ctl/image-test/multiboot.bin
    caught the model without its CRC check

All 17 cases passed. The model gives its reason for each failed load, for
example::

    field slot 0x000000
      preamble at 0x00011d
      IDCODE 0x41113043
      FAIL CRC of frame 1000 at 0x023837 reads 0x5e01, computed 0x7e70
    jump table 0xffff00
      preamble at 0xffff10
      jump to 0x400000
    golden slot 0x400000
      preamble at 0x40011d
      IDCODE 0x41113043
      13294 frames, DONE at 0x5d6b25
    boot golden

With ``--no-crc`` three cases fail (``frame_bit_flipped``, ``golden_corrupt``
and ``jump_table_erased`` boot the field image), and the target requires the
first of them. Every upgrade row that stops before page 1 is programmed fails
on the missing preamble, and both rows with page 1 programmed boot the new
image. The model also reads both ``.bit`` files of the stand-ins directly
(compressed frames) and reaches DONE. From an empty build folder the target
took 41 s, the stand-in bitstreams included.

A one-off design with one initialised DP16KD, packed without compression,
checked the EBR commands (LSC_EBR_ADDRESS, LSC_EBR_WRITE and their CRC). The
model reached DONE on it and failed it on a flipped bit of the EBR data
(``CRC of EBR data at 0x1d7331``).

The refusal of the flash engine to erase or program at or above the golden
address is checked by the ``flash`` test of ``make ctl-sim`` (block "GOLDEN
REGION REFUSED" of the flash tests). On a clean export of 7cd65ce it printed
``PASS flash: 141 checks``, and the planted ``golden_pattern`` fault failed it
with 2 errors. The testbench uses a golden address of 0x020000 in a 256 KiB
flash model, not the product's 0x400000. A one-off probe on a copy, with the
engine's golden comparison tied low, failed 9 of the 141 checks. No planted
fault of ``ctl-sim`` removes that comparison, so CI does not repeat the probe.
Nothing was loaded on a device.

Release image
-------------

``make release-image`` builds the flash image with the same 24-tap design
bitstream in the golden and the field slot, then runs the layout check and the
boot cases on it. The bitstream of ``make pack`` does not exist yet, because
the routed design fails timing and ``make pack`` refuses it. We packed one
from the routed configuration of seed 4 of 8fcda47 (clk_cxl 94.71 MHz and
clk_slv 91.47 MHz, both short of their targets)::

    ecppack --compress --input <seed 4 of 8fcda47>/repeater_top.config --bit repeater_top.bit
    make release-image BUILD=<build folder> GOLDEN_BIT=repeater_top.bit

The compressed bitstream is 1,838,522 bytes, and the model reads it directly
to DONE. On the boot-model commit a89c176 the target gave::

    field slot 0x000000, used to 0x23412f
    golden slot 0x400000, preamble at 0x40011d, used to 0x63412f
    spare slot 0x800000, jump table to 0x400000
    pass multiboot layout
    pass good: boot field (image as ecpmulti wrote it)
    pass erase_done: boot golden (erase of blocks 0 to 35 done)
    pass pages_to_9024: boot golden (pages 2 to 9024 of 9025 programmed)
    pass verify_failed: boot golden (pages 2 to 9025 programmed with a bit lost in frame 4000, head refused)
    pass head_page_1: boot field (verified, page 1 programmed, page 0 still erased)
    pass golden_corrupt: boot none (field and golden slot each with a bit flipped)
    pass ecpunpack rejects the field slot of frame_bit_flipped on its CRC
    pass 17 boot cases on .../ctl/release/multiboot.bin
    caught the model without its CRC check

All 17 cases passed in 39 s. Each slot holds 165 EBR writes, so a bitstream
of the design is 0x23402F bytes, 382,470 more than a stand-in, and it takes
pages 1 to 9025 of the field slot.

The image is not a release image. Its bitstream comes from a routed run that
misses two clocks, and the field slot holds the 24-tap bitstream, not the
26-tap field image, which is not routed. Nothing was loaded on a device.

Release image from d0bf500
--------------------------

``ecppack --compress`` on the routed seed 6 of d0bf500 (place and route 5)
wrote a 1,844,242-byte bitstream in 8 s. That seed misses clk_cxl, so
``make pack`` refuses it, and the bitstream was packed by hand only to show
that this design packs and that the boot model takes it::

    make release-image GOLDEN_BIT=<that bitstream> CTL_BUILD=<folder>

put it in both slots and passed all 17 boot cases, with ecpunpack reading the
field slot of the good image and rejecting the flipped one on its CRC, and
the model without its CRC check caught. No 26-tap bitstream exists, since the
field image did not place, and nothing was loaded on a device.

Field release image
-------------------

The field release puts the 26-tap bitstream at 0 and the release 1.0
bitstream in the golden and the spare slot. We committed the release commit
and the SHA-256 of its bitstream in ``flow/golden.csv``, added ``make golden``
to rebuild that bitstream from the commit alone, and made
``make field-image`` refuse a golden file or a golden slot that does not match
(doc/flash.rst, sections "Golden image" and "Field flash image").

The first slot check compared the golden slot with the golden file after
ecpunpack, and it failed on the stand-ins of ``make ctl-image-test``, although
the spare slot passed::

    FAIL slot 0x400000 of .../image-test/multiboot.bin: configuration differs from .../golden.bit
    pass slot 0x800000 holds the configuration of .../golden.bit (1607 lines)

The only difference was one added line in the golden slot,
``word: BOOTADDR 10000000``. ecpmulti writes a BOOTADDR word into each
bitstream that points to the next slot: 0x40 in the field slot and 0x80 in
the golden slot, none in the last (spare) slot. The earlier note above, that
the golden bitstream points back to 0, holds for the two-input form only. The
check now drops at most one BOOTADDR word from the slot and requires every
other line to be equal, and it fails when the golden file carries one of its
own.

CI targets
~~~~~~~~~~

On a clean clone of 5cb0ba0 each target below passed:

==================  =======  ====================================================================
Target              Seconds  Result
==================  =======  ====================================================================
field-image-test    90       stand-ins pass with their own hash (17 boot cases), refused with
                             the committed hash, slot check refuses two bad inputs
ctl-build-reg       30       BUILD 0x18 (release RTL), 0x11A (TAPS 26, IMAGE 1), the field
                             bench fails when it expects 0x18
upgrade-test        526      release control RTL writes the stand-in field slot, boot field,
                             a changed golden slot caught
ctl-sim             310      8 tests, 13 planted faults and the four-state run, as before
flow-test           136      139 tests, 7 of them on ``scripts/golden.py`` (12 s alone)
==================  =======  ====================================================================

``field-image-test`` refuses the stand-in golden bitstream against the
committed hash, and no image is written::

    FAIL golden bitstream: .../image-test/golden.bit has SHA-256 778884c1...bda4e, expected d421e989...e48dee
    FAIL golden bitstream: .../image-test/golden.bit is 280656 bytes, expected 1843372
    refused the stand-in golden bitstream against the committed hash

The slot check fails on the ``golden_corrupt`` boot case, where ecpunpack
stops on the CRC of the flipped frame, and on the golden slot compared with
the field stand-in (252 distinct lines). The first of these is caught by the
CRC and not by the comparison.

``upgrade-test`` spends about 200 s of its 526 s building the Verilator
model of the 16 MiB flash. The bench gave::

    field slot used to 0x1d6b29: pages 0 to 7531, blocks 0 to 29
    pages 2 to 7531: 61 through the engine, 7469 copied into the model
    upgrade done: 63 pages through the engine, 30 erases, 63 programs
    PASS upgrade: 199 checks

and the checker::

    field slot written to 0x1d6c00, erased to 0x1e0000, older image left to 0x1e0000
    pass golden slot, spare slot and jump table unchanged, boot field from the upgraded flash
    caught a golden slot that differs from the starting flash

VERIFY read all 7,530 pages from 2 through the engine, which is most of the
1.14 s of simulated time (about 3.8 ms per second in Verilator).

BUILD in the netlists
~~~~~~~~~~~~~~~~~~~~~

``make build-reg-netlists`` read the synthesis log of a rebuild of a1e08da
(``make pack`` of that commit) and that of the field synthesis of the RTL of
f4dd983, which is the RTL of a1e08da::

    pass .../golden/src/build/flow/synth/yosys.log: reg_file derived once with TAPS=8'00011000\IMAGE=8'00000000', BUILD 0x00000018
    pass build/flow/field/synth/yosys.log: reg_file derived once with TAPS=8'00011010\IMAGE=8'00000001', BUILD 0x0000011a
    refused the golden log as a field netlist

The field synthesis gave 74,304 LUT4, as in the field placement record. The
log shows the parameters that reached the register file. It does not show
that the gates of the read path return them, and no register was read on a
netlist or a device.

The first refusal of ``GOLDEN_SHA256`` with the golden bitstream of
``make golden`` sat in the recipe of ``field-image``. make ran its
prerequisite ``golden`` first, and in a build folder without a golden copy
that started a rebuild of a1e08da, which we stopped after 30 minutes. The
refusal is now an ``$(error)`` while the makefiles are read. On a clean clone
of 0bc0347, ``make field-image GOLDEN_SHA256=00`` stopped with exit status 2
and left the build folder without ``golden/``, and ``field-image-test`` (72 s)
and ``ctl-build-reg`` (30 s) passed again with the lines above.

On the release bitstream
~~~~~~~~~~~~~~~~~~~~~~~~

A rebuild of a1e08da (``make pack`` in a detached checkout of that commit,
the layout that ``make golden`` creates) exited 0 after 97 minutes, 4 in
synthesis and 91 in nextpnr, and wrote
``repeater_top.bit`` with 1,843,372 bytes and SHA-256 d421e989...e48dee, the
hash of the release run. We copied its folder into our build folder and ran
on ffb81eb:

====================================  ==================================================
Run                                   Result
====================================  ==================================================
``make golden``                       hash checked, copied to the fixed path
``make golden`` again                 ``pass reused``
one byte of the copy changed, then    ``removed ... has SHA-256 af258778...``, copied
``make golden``                       again from the checked rebuild
``make build-reg-netlists``           both logs pass, golden log refused as field
``make field-image`` (release         golden check, both golden slots equal after
bitstream in the field slot)          ecpunpack (1,279,716 lines), 17 boot cases pass,
                                      model without CRC caught, 47 s
====================================  ==================================================

The field bitstream of ``make field`` does not exist, because the 26-tap image
has not been placed (runs/flow/field-placement.rst). The image above
therefore holds the release bitstream in all three slots, and its field slot
shows only that a design bitstream of this size passes the layout, the slot
check and the boot cases::

    field slot 0x000000, used to 0x231cf7
    golden slot 0x400000, preamble at 0x40011d, used to 0x631cf7
    spare slot 0x800000, jump table to 0x400000
    pass multiboot layout
    pass slot 0x400000 holds the configuration of build/golden/repeater_top_golden.bit (1279716 lines, BOOTADDR 10000000)
    pass slot 0x800000 holds the configuration of build/golden/repeater_top_golden.bit (1279716 lines, BOOTADDR none)
    pass erase_done: boot golden (erase of blocks 0 to 35 done)
    pass pages_to_8987: boot golden (pages 2 to 8987 of 8988 programmed)
    pass 17 boot cases on build/ctl/field-image/multiboot.bin

Each slot of this bitstream is 0x231BF7 bytes after its pad page, 8,989
pages in 36 erase blocks.

Every page through the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make field-upgrade`` on a clean clone of 5cb0ba0, with the stand-in image of
``field-image-test`` (``FIELD_IMAGE_BUILD=build/ctl/field-image-test/own``),
sent every page of the field slot through the release control block::

    pages 2 to 7531: 7530 through the engine, 0 copied into the model
    upgrade done: 7532 pages through the engine, 30 erases, 7532 programs
    - Verilator: $finish at 4s; walltime 1249.712 s; speed 3.585 ms/s
    field slot written to 0x1d6c00, erased to 0x1e0000, older image left to 0x1e0000
    pass golden slot, spare slot and jump table unchanged, boot field from the upgraded flash

The run took 21 minutes, too long for CI, which therefore runs the short form.

On ffb81eb, ``make field-upgrade`` on the image of ``make field-image`` above
(the release bitstream in every slot) sent all 8,989 pages of the field slot
through the release control block in 22 minutes::

    field slot used to 0x231cf7: pages 0 to 8988, blocks 0 to 35
    pages 2 to 8988: 8987 through the engine, 0 copied into the model
    upgrade done: 8989 pages through the engine, 36 erases, 8989 programs
    - Verilator: $finish at 5s; walltime 1331.572 s; speed 3.997 ms/s
    field slot written to 0x231d00, erased to 0x240000, older image left to 0x240000
    pass golden slot, spare slot and jump table unchanged, boot field from the upgraded flash

On f173ee8, ``make field-upgrade`` on the image of ``make field-image`` with
the 26-tap field bitstream of seed 2 of 50a8735 in the field slot sent all
9,225 pages through the release control block in 21 minutes, over the
release bitstream as the older image::

    field slot used to 0x240863: pages 0 to 9224, blocks 0 to 36
    upgrade done: 9225 pages through the engine, 37 erases, 9225 programs
    - Verilator: $finish at 5s; walltime 1265.816 s; speed 4.313 ms/s
    field slot written to 0x240900, erased to 0x250000, older image left to 0x250000
    pass golden slot, spare slot and jump table unchanged, boot field from the upgraded flash

In the runs before it the older image in the field slot is the golden slot's
copy, so it differs from the new field slot only in its BOOTADDR word and the
CRC around it. A
page that the engine failed to write would still be found, because every
block was erased first and an erased page fails the comparison. The flash model's page program (50 us) and block erase (200 us) are
far shorter than a real part's, and nothing was loaded on a device.
