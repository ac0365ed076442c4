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
bytes (1.84 MiB, the stand-in design of runs/ctl/image.rst), and its size does
not depend on the logic, so each 4 MiB slot has room to spare.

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

``make image`` builds the flash image from ``GOLDEN_BIT`` and ``FIELD_BIT``
(by default the bitstreams of ``make pack`` and ``make field``) and checks its
layout with ``scripts/check_multiboot.py``. The installed ecpmulti (1.4)
writes the jump table only when it is given ``--golden`` together with at least
one ``--address``, and every ``--address`` needs one more ``--input``. The
target therefore places a second copy of the golden bitstream in a spare slot
at 0x800000. It lies above the golden address, so the upgrade cannot touch it
either. The layout check reads the jump command in the last 256 bytes and
requires its read address to be the golden slot (runs/ctl/image.rst).

Upgrade sequence
----------------

The host follows these steps, checking FLASH_STATUS after each command:

1. ERASE every 64 KiB block of the field slot that the new image uses.
2. PROGRAM every page from page 2 to the last, from the page buffer.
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

The registers sit in the global block of the host interface.

=======  ================  ====  ==============================================
Address  Name              Type  Contents
=======  ================  ====  ==============================================
0x0010   FLASH_CMD         W     [2:0] 1 READ_PAGE, 2 PROGRAM, 3 ERASE,
                                 4 VERIFY, 5 READ_ID. Reads the last command.
0x0011   FLASH_STATUS      RO    see below
0x0012   FLASH_ADDR        RW    [23:0] byte address of the command
0x0013   FLASH_LENGTH      RW    [23:0] bytes covered by VERIFY
0x0014   FLASH_BUF_ADDR    RW    [5:0] word pointer of the page buffer
0x0015   FLASH_BUF_DATA    RW    buffer word at the pointer, which then
                                 advances. The address stays in a burst.
0x0016   FLASH_CRC         RO    CRC of the last VERIFY
0x0017   FLASH_CRC_EXPECT  RW    CRC that VERIFY compares against
0x0018   FLASH_GOLDEN      RO    golden address (0x400000)
0x0019   FLASH_ID          RO    [23:0] JEDEC identity from READ_ID
=======  ================  ====  ==============================================

FLASH_STATUS:

===  ========================================================================
Bit  Meaning
===  ========================================================================
0    busy
1    done, set when the last command finished or was refused
2    refused, address at or above the golden address
3    refused, head locked (no matching VERIFY since the last erase or program
     outside the head)
4    refused, unknown command, unaligned PROGRAM address, or a command or
     buffer access while busy
5    the last VERIFY matched FLASH_CRC_EXPECT
6    head unlocked
===  ========================================================================

Bits 1 to 4 describe the last command and are cleared when a new one is
accepted. Each finished or refused command sets bit 4 of IRQ_STATUS. The page
buffer holds one page. Byte k of the page is bits [31 - 8 (k mod 4) -: 8] of
word k / 4, so the first byte of a word is its most significant byte. PROGRAM
needs a page-aligned address and writes all 256 bytes. READ_PAGE fills the
buffer from FLASH_ADDR.

The CRC is CRC-32/MPEG-2: polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
bits taken most significant first, no final inversion.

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
Time-out       none, the host watches the busy bit
=============  ============================================================

The configuration pins (MCLK, CS_N, D0 and D1 on bank 8) must stay user I/O
after configuration. MCLK has no ordinary I/O cell and is reached only through
USRMCLK.

Verification
------------

The ``flash`` test of ``tb/unit/ctl`` runs the engine against a behavioural SPI
NOR model (``spi_nor_model.v``, program and erase times shortened to 50 us and
200 us). It covers the identity read, refusal of erase and program at and above
the golden address (golden region compared byte for byte afterwards), an upgrade
stopped after the erase and after some pages, a failed VERIFY, a global reset
inside a page program, the full upgrade with the head written last, and a page
read back through the buffer. Its checks catch a flipped bit planted by the
flash model and a wrong golden pattern. Real flash timing, the fallback boot on
a board and the boot of an ecpmulti image were not run.
