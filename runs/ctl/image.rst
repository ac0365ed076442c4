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
