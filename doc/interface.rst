Host interface
==============

The host reaches every register through the SPI target on bank 0. Registers are
32 bits wide and have 16-bit word addresses.

SPI protocol
------------

The port runs in SPI mode 0 (CPOL 0, CPHA 0), MSB first, at up to 10 MHz. A
frame starts when CS_N falls and ends when it rises.

=======  ================  ==================================================
Byte     MOSI              MISO
=======  ================  ==================================================
0        command           zero
1..2     word address      zero
3        write: data 31:24 write: zero
         read: don't care  read: access status
4..6     data 23:0, write  data 31:0 of the read, from byte 4 on
=======  ================  ==================================================

Commands are 0x01 (write) and 0x02 (read). A read frame carries one status byte
after the address and then the 32-bit word. Further 32-bit words in the same
frame continue at the next address, except at CAP_DATA, whose address stays and
whose read advances the capture pointer. The access status has bit 0 set when
the access was refused because the path behind it is in reset, and bit 1 set for
an unknown address.

Register map
------------

Global registers:

=======  ============  ====  ================================================
Address  Name          Type  Contents
=======  ============  ====  ================================================
0x0000   ID            RO    0x4A524301
0x0001   BUILD         RO    [7:0] taps per canceller, [15:8] image (0 golden)
0x0002   GSTATUS       RO    [0] PLL locked, [1] reference present
0x0003   IRQ_STATUS    W1C   [3:0] path event, [4] flash done
0x0004   IRQ_ENABLE    RW    same bits as IRQ_STATUS
=======  ============  ====  ================================================

Path p (0 DL0, 1 DL1, 2 UL0, 3 UL1) has its block at 0x0100 * (p + 1).
Settings, offsets 0x00 to 0x0F:

======  ============  ====  ====================================================
Offset  Name          Type  Contents
======  ============  ====  ====================================================
0x00    CTRL          RW    [0] RUN (0 holds the path in reset), [1] ADAPT,
                            [2] MUTE
0x01    BULK_DELAY    RW    [8:0] D_b in samples, clamped to 8..480
0x02    MU_SHIFT      RW    [2:0] k_mu, step size 2**-k_mu
0x03    DELTA         RW    regularization delta, applied at the next path reset
0x04    GAIN_TARGET   RW    [15:0] target gain, Q8.8
0x05    GAIN_START    RW    [15:0] start gain, Q8.8
0x06    GAIN_STEP     RW    [15:0] ramp step
0x07    ISO_MARGIN    RW    isolation margin
0x08    TX_LIMIT      RW    transmit power limit
0x09    TRIP_CFG      RW    fast-trip settings
0x0A    ALIGN_CFG     RW    receive alignment settings
======  ============  ====  ====================================================

Status, offsets 0x10 to 0x1F:

======  ============  ====  ====================================================
Offset  Name          Type  Contents
======  ============  ====  ====================================================
0x10    STATUS        RO    [0] muted, [1] alarm, [2] aligned, [3] adapting,
                            [4] in reset, [5] clock lost, [6] tag error
0x11    SLIP_COUNT    RO    slips since the last path reset
0x12    ARRIVAL       RO    arrival phase and margin
0x13    GAIN_NOW      RO    [15:0] gain of the last sample
0x14    ISOLATION     RO    measured isolation
0x15    EVENT_INDEX   RO    [15:0] sample index of the last mode change
======  ============  ====  ====================================================

Capture, offsets 0x20 to 0x2F, are specified with the capture unit.
