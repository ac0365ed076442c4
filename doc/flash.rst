Configuration flash and field upgrade
=====================================

The configuration flash holds two images in the dual-boot arrangement of the
"ECP5 and ECP5-5G sysCONFIG Usage Guide" (section "Dual Boot"). The device loads
the field image at address 0. When that image fails its preamble or CRC check,
it loads the golden image through the jump table at the end of the flash. Both
images use the same pins, so either one brings the board up.

The host writes a new field image through the registers of the control block.
The flash engine (``rtl/ctl/flash_upgrade.v``) refuses every erase and program at
or above the golden address, so the golden image and the jump table can only be
written by a programmer on the configuration port. An erase clears the whole
64 KiB block of its address, so ``GOLDEN_ADDR`` must sit on a block boundary
above the head pages. Any other value stops elaboration (``make ctl-params``).

Layout
------

We plan a 128 Mbit (16 MiB) SPI NOR part with 256-byte pages and 64 KiB erase
blocks. An uncompressed LFE5U-85F bitstream as ecpmulti writes it is 0x1D6A29
bytes (1.84 MiB) without block RAM contents (the stand-in design of
runs/ctl/image.rst). Each initialised block RAM adds 2,318 bytes (165 in the
design image, 0x23402F bytes in all), so even all 208 add only 0.46 MiB and
each 4 MiB slot has room to spare.

=====================  ===================  ===========================================
Region                 Addresses            Contents
=====================  ===================  ===========================================
Field slot             0x000000..0x3FFFFF   256 erased bytes, then the field bitstream
Golden slot            0x400000..0x7FFFFF   256 erased bytes, then the golden bitstream
Spare slot             0x800000..0xFFFEFF   256 erased bytes, then a second golden copy
Jump table             0xFFFF00..0xFFFFFF   jump to the golden slot
=====================  ===================  ===========================================

The 256 erased bytes ahead of each bitstream follow the usage guide, which
allows for unreliable first bytes from some flash parts. The preamble of the
field bitstream is therefore on page 1, not page 0. The engine treats the first
``HEAD_BYTES`` = 512 bytes (pages 0 and 1) as the head of the field image.

``make image`` builds a flash image from ``GOLDEN_BIT`` and ``FIELD_BIT``
and checks its layout with ``scripts/check_multiboot.py``. The image of the
field release is built by ``make field-image`` (section "Field flash image"). The installed ecpmulti (1.4)
writes the jump table only when it is given ``--golden`` together with at least
one ``--address``, and every ``--address`` needs one more ``--input``. The
target therefore places a second copy of the golden bitstream in a spare slot
at 0x800000. It lies above the golden address, so the upgrade cannot touch it
either. The layout check reads the jump command in the last 256 bytes and
requires its read address to be the golden slot (runs/ctl/image.rst).

Golden image
------------

The golden image is the bitstream of release 1.0 (24 taps, IMAGE 0). The
sources now change for the field image, so it must never again be built from
the working tree. ``flow/golden.csv`` holds its commit, its size and its
SHA-256:

===========  ==========================================================================
Field        Value
===========  ==========================================================================
commit       a1e08da683a04a9357821f1ad76dd9e27e339611
bitstream    ``build/flow/repeater_top.bit`` of that commit, 1,843,372 bytes
SHA-256      d421e989279eca847e082becb38f817ee336c9621725eb479469fdfa29e48dee
===========  ==========================================================================

``make golden`` gives the golden bitstream at
``$(BUILD)/golden/repeater_top_golden.bit``. A file already there is reused
when its hash matches, and removed when it does not. Otherwise
``scripts/golden.py`` extracts the commit with ``git archive`` into
``$(BUILD)/golden/src`` and runs that tree's own ``make pack`` with
``BUILD=build`` and an environment cleared down to PATH, HOME, TMPDIR and
LANG, so that no variable of the calling make reaches it. The log and exit
status go to ``pack.log`` and ``pack.status`` beside ``src``. The result is
copied to the fixed path only if its size and SHA-256 match the table. A
rebuild of a1e08da took 97 minutes from extraction to exit status, 91 of
them in nextpnr, and reproduced the committed hash (runs/ctl/image.rst).

The script never starts a second build in a folder that has ``src`` but no
``pack.status``, because a rebuild may still be running there. That folder
must be removed by hand after a stopped run. A rebuild whose hash differs
fails and leaves its bitstream in ``src`` for inspection.

Field flash image
-----------------

``make field-image`` builds the flash image of the field release in
``$(BUILD)/ctl/field-image``. The field bitstream of ``make field``
(``$(BUILD)/flow/field/repeater_top_field.bit``) is placed at 0, and the golden
bitstream of ``make golden`` at ``GOLDEN_ADDR`` and again at ``SPARE_ADDR``. The
target

1. checks the size and SHA-256 of the golden file against ``flow/golden.csv``,
2. runs ``make image`` (ecpmulti and the layout check),
3. unpacks the golden and the spare slot and the golden file with ecpunpack
   and requires the same configuration, and deletes the image otherwise,
4. runs the 17 boot cases below on the image.

The slot check in step 3 cannot compare bytes, because ecpmulti rewrites
every bitstream uncompressed and adds a BOOTADDR word pointing to the next
slot. ecpunpack shows that word as 0x40 in the field slot and 0x80 in the
golden slot (the top address byte of the golden and the spare slot), and none
in the spare slot. The check allows exactly that one word and nothing else.

``GOLDEN_SHA256`` replaces the committed hash. It exists for the stand-in
test, and make stops while reading the makefiles when it is given together
with the golden bitstream of ``make golden``.

Upgrade sequence
----------------

The host follows these steps, checking FLASH_STATUS after each command:

1. ERASE every 64 KiB block of the field slot that the new image uses.
2. PROGRAM every page from page 2 to the last, from the page buffer. Each
   page is filled by a write of FLASH_BUF_ADDR = 0 and then 64 words of
   FLASH_BUF_DATA, with no other read of the flash registers in between, which
   the control block of release 1.0 needs (host interface, Release 1.0).
3. VERIFY from 0x000200 over the rest of the image, with FLASH_CRC_EXPECT set to
   the CRC the host computed over the same bytes. A match unlocks the head.
4. PROGRAM page 1 (the preamble), then page 0.

Until step 4 the head of the field slot is erased, so the field slot fails its
preamble check and the device boots the golden image. This holds wherever the
sequence stops:

=================================  ================================  ===========================
Upgrade stops                      Field slot                        Boot (expected)
=================================  ================================  ===========================
during or after the erase          head erased                       golden image
during the page programs           head erased, some pages written   golden image
after a failed VERIFY              head erased, PROGRAM of the head  golden image
                                   refused
between pages 1 and 0              preamble written, page 0 erased   field image (page 0 is
                                                                     the erased pad)
after page 0                       complete and verified             field image
=================================  ================================  ===========================

The engine enforces the order. A PROGRAM below HEAD_BYTES is refused unless the
last VERIFY matched, and any ERASE, or a PROGRAM outside the head, locks the
head again. A global reset during a command raises CS_N at once, and the flash
drops a page program cut inside a byte. A program cut on a byte boundary can
leave part of a page written, which the next VERIFY finds.

Registers
---------

The registers of the engine (0x0010 to 0x001F) and the bits of FLASH_STATUS
are specified in the host interface document, section "Flash registers".

Flash port
----------

=============  ============================================================
Item           Value
=============  ============================================================
SCK            clk_ctl / 4 = 15.36 MHz, driven through USRMCLK, high and
               low for two clk_ctl cycles each (32.6 ns)
Mode           SPI mode 0, MOSI changes on the falling edge of SCK
MISO sample    at the end of the SCK high phase, one full SCK period
               after the flash launched the bit (65 ns)
CS_N high      at least 8 clk_ctl cycles (130 ns) between commands
Commands       06 WREN, 02 page program, D8 64 KiB erase, 03 read,
               05 status (polled until WIP clears), 9F identity
Time-out       8 ms after a page program, 4 s after an erase (below)
=============  ============================================================

The configuration pins (MCLK, CS_N, D0 and D1 on bank 8) must stay user I/O
after configuration. MCLK has no ordinary I/O cell and is reached only through
USRMCLK.

Busy time-out
-------------

After a page program or an erase the engine polls the status register until
WIP clears. A flash that never clears it (a failed part, no part, MISO held
high) would keep the engine busy for good, so the poll has a limit. The part
is not chosen yet, and the limits rest on figures assumed for the class of
128 Mbit SPI NOR parts with 256-byte pages and 64 KiB erase:

=========================  ===============  ===============  ================
Operation                  Assumed maximum  Time-out         clk_ctl cycles
=========================  ===============  ===============  ================
page program (02)          3 ms             8 ms             491,520
64 KiB sector erase (D8)   2 s              4 s              245,760,000
=========================  ===============  ===============  ================

The time-outs are ``PROGRAM_LIMIT`` and ``ERASE_LIMIT`` of ``flash_upgrade``,
counted in clk_ctl from the cycle after CS_N rises at the end of the command.
The count stops at its limit, and the first poll that still reads WIP after
that ends the command with FLASH_STATUS bit 7. A poll takes about 80 clk_ctl
cycles (1.3 us), so the command ends at most that long after its limit. The
poll in progress is finished, so the flash never sees a cut frame.

A time-out also locks the head, because the page may be partly written. A
flash that is still busy ignores WREN, so every later program or erase times
out as well, and a VERIFY reads what the busy part returns and fails. The head
then stays erased and the device boots the golden image. The figures of the
chosen part must be checked against the table before release.

Verification
------------

The ``flash`` test of ``tb/unit/ctl`` runs the engine against a behavioural SPI
NOR model (``spi_nor_model.v``, program and erase times shortened to 50 us and
200 us, and the erase time-out of the testbench to 600 us). It covers the identity read, refusal of erase and program at and above
the golden address (golden region compared byte for byte afterwards), an upgrade
stopped after the erase and after some pages, a failed VERIFY, a global reset
inside a page program, the full upgrade with the head written last, and a page
read back through the buffer. Its checks catch a flipped bit planted by the
flash model and a wrong golden pattern.

The ``flash_stuck`` test sets the model's stuck-busy mode, in which program and
erase never clear WIP. An erase and a program each end by the time-out
(36,896 clk_ctl cycles of polling against the 36,864 of the testbench, and
491,558 against the product's 491,520), with bit 7 and the done interrupt set
and no flash frame cut. A head program that times out after a matching VERIFY
locks the head again. Once the flash clears WIP an erase completes with bit 7
clear. With the wait count forced to zero (``timeout_off``) the test fails.
The erase time-out of the product (4 s) was not simulated. Real flash timing
and the fallback boot on a board were not run. The boot of an ecpmulti image
was run only on the boot model below.

Boot model
----------

``scripts/boot_model.py`` reads a flash image and decides which slot a
power-up configures from. It follows the dual boot of the sysCONFIG usage
guide (section "Dual Boot") and the command set and CRC of the Project Trellis
notes on the ECP5 bitstream format. The model

- starts at address 0 and searches for the preamble 0xFFFFBDB3,
- walks the commands, skipping 0xFF dummy bytes, and checks every CRC-16
  (polynomial 0x8005, cleared by LSC_RESET_CRC and after each check),
- requires VERIFY_ID to give 0x41113043 (LFE5U-85F) before the frames and all
  13,294 frames before ISC_PROGRAM_DONE,
- on any failure reads the jump table in the last 256 bytes and loads the slot
  that its JUMP names in the same way,
- prints the slot that reached DONE, or ``boot none`` with exit status 1.

Both plain and compressed frame data are read, so the model also runs on a
``.bit`` file. It is a model of the documented behaviour, not of a device. We
bound each load to 4 MiB from its start, because the limit of the device's
own preamble search is not given in the documents we read. A device that
searched on through an erased field slot would reach the golden preamble at
0x40011D and load the same image. The model leaves out the reload on
PROGRAMN or REFRESH (the multi-boot bit of control register 0 and the
BOOTADDR word that ecpmulti sets), SPI timing, flash read errors, encrypted
bitstreams and the meaning of the frames. After a failed golden load it
reports no boot. The spare golden copy is never loaded.

``make boot-test`` (in CI) writes 17 flash images derived from the stand-in
image of ``make ctl-image-test`` and runs the model on each.
``make release-image`` does the same on the image of the design bitstream,
and ``make field-image`` on the field release image.
The upgrade rows start from an older image (the golden bitstream) in the field
slot and take the steps of the upgrade sequence in order.

=====================  ==========================================================  ======
Case                   Flash state                                                 Boot
=====================  ==========================================================  ======
good                   image as ecpmulti wrote it                                  field
frame_bit_flipped      one bit flipped in field frame 1000                         golden
wrong_idcode           field IDCODE of the LFE5U-45F, first frame CRC made to      golden
                       match
cut_short              field slot erased from inside frame 6000                    golden
head_erased            pages 0 and 1 of the field slot erased                      golden
old_image              older image in the field slot                               field
erase_stopped          block 0 erased, older image in the other blocks             golden
erase_done             every block of the new image erased                         golden
pages_to_2             page 2 programmed                                           golden
pages_to_N             pages 2 to N programmed (half, and all but the last)        golden
page_cut_inside        pages 2 to N programmed and 100 bytes of page N + 1         golden
verify_failed          every page from 2 programmed, one bit lost, head refused     golden
head_page_1            verified, page 1 programmed, page 0 still erased            field
head_page_0            verified, pages 1 and 0 programmed                          field
golden_corrupt         a bit flipped in the field slot and in the golden slot      none
jump_table_erased      a bit flipped in the field slot, jump table erased          none
=====================  ==========================================================  ======

Two checks keep the model honest. ecpunpack must read the field slot of the
good image and reject that of ``frame_bit_flipped`` on its CRC, which ties the
model's CRC to the Trellis reader. With ``--no-crc`` the model loads the
flipped field slot, and the target requires the cases to fail on it.


Upgrade by the golden image
---------------------------

In the field the flash engine of the golden image writes the field image, so
the upgrade is simulated with the control RTL of the golden commit, extracted
with ``git archive``, at TAPS 24 and IMAGE 0 with the product's golden address
and time-outs. The testbench is ``tb_control`` with a 16 MiB flash model
(``+test=upgrade``, ``tests_upgrade.vh``). The flash model starts with an older
image (the golden bitstream) in the field slot, as in the ``old_image`` boot
case. The host then

1. reads BUILD (0x18) and the golden address,
2. erases every block of the field slot that the new image uses, and checks
   that an erase at the golden address is refused,
3. programs the pages from 2 to the last through the page buffer,
4. runs VERIFY from 0x200 over the whole image with its own CRC,
5. programs page 1 and then page 0.

``scripts/upgrade_check.py`` then compares the flash with the new image. The
field slot must equal the new image up to its last page and be erased to the
end of the last erased block. Everything at and above the golden address must
equal the starting flash. The boot model must boot the field slot.

clk_cxl is held low after the first register reads to shorten the run. The
flash engine and the host port have no logic on it, but the path links and
captures of the control block are not exercised during the upgrade.

``make upgrade-test`` (in CI) runs the case on the stand-in image and sends
only these pages through the engine: pages 2 and 3, the first and the last
page of every 64 KiB block and the last page, and pages 1 and 0. The bench
copies every other page into the flash model directly. VERIFY still reads
every page through the engine. The checker must also fail when the starting
flash had a different golden slot. ``make field-upgrade`` runs the same case
on the image of ``make field-image`` with every page through the engine
(``UPGRADE_PAGES=part`` for the short form).

BUILD register
--------------

BUILD (0x0001) holds {IMAGE, TAPS}, so the golden image reads 0x00000018 and
the field image 0x0000011A. ``make ctl-build-reg`` (in CI) runs the ``regs``
test of ``tb_control`` in Icarus on the release RTL at its defaults and on the
working tree at TAPS 26 and IMAGE 1. Each run compares BUILD with a value
given on the command line (``+build=``), and the field bench must fail when
it expects 0x18. The bench sets the parameters of ``control`` itself, so it
does not show how ``repeater_top`` passes them.

``make build-reg-netlists`` covers that part. The yosys log of each full
synthesis names the derived register file after its parameters, and the
target requires exactly one ``reg_file`` in each log: TAPS 24 and IMAGE 0 in
the golden rebuild (``$(BUILD)/golden/src``), TAPS 26 and IMAGE 1 in that of
``make field``. This shows the parameters that reached the register file in
each netlist. It does not show that the gates of the read path return them,
and no bitstream was read back.
