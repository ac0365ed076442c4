Host interface
==============

The host reaches every register through the SPI target on bank 0. Registers are
32 bits wide and have 16-bit word addresses. The target, the register file, the
four captures and the flash engine run in clk_ctl (61.44 MHz) and are reset by the
global reset only. Settings reach each path as held copies in clk_cxl, and status
words come back the same way (see "Path side" below).

SPI protocol
------------

The port runs in SPI mode 0 (CPOL 0, CPHA 0), MSB first, at up to 10 MHz. A frame
starts when CS_N falls and ends when it rises. SCK, MOSI and CS_N pass through
two-flop synchronizers in clk_ctl, and every decision is taken on the detected
rising edge of SCK. MISO is launched on that same detected edge, so the bit that
the host samples at rising edge k + 1 was set up shortly after edge k.

=======  ==================  ================================================
Byte     MOSI                MISO
=======  ==================  ================================================
0        command             zero
1..2     word address        zero
3        write: data 31:24   write: zero
         read: don't care    read: access status
4..6     write: data 23:0    zero
4..7     read: don't care    data 31:0 of the read
=======  ==================  ================================================

Commands are 0x01 (write) and 0x02 (read). Any other command byte makes the
target ignore the rest of the frame and keep MISO low. MISO is low outside a
frame.

Further 32-bit words in the same frame continue at the next address, for writes
and reads alike, except at CAP_DATA and FLASH_BUF_DATA, whose address stays. The
address wraps from 0xFFFF to 0x0000. A write takes effect when its last bit has
been clocked, so a frame that ends inside a word drops that word.

A read word is fetched early (the first word when the address is complete, each
further word when the host has clocked 24 bits of the word before it), but it
counts as read only when the host clocks its first bit. Side effects (the
CAP_DATA and FLASH_BUF_DATA pointers, the ACCESS_STATUS bits) happen at that
point, so the word fetched ahead at the end of a burst has no effect.

The access status byte describes the first word of a read frame:

===  =========================================================================
Bit  Meaning
===  =========================================================================
0    the path behind the address was in reset (see "Accesses to a path in
     reset")
1    unknown address, the data reads as zero
===  =========================================================================

Timing
~~~~~~

The figures below follow from the two synchronizer flops and the MISO register
at T = 16.28 ns (clk_ctl). Pin delays are not included.

===============================  =================  ==============================
Parameter                        Value              Reason
===============================  =================  ==============================
SCK frequency                    10 MHz maximum
SCK high time, SCK low time      40 ns minimum      at least two clk_ctl samples
CS_N fall to first SCK rise      40 ns minimum      CS_N seen before the edge
Last SCK fall to CS_N rise       40 ns minimum
CS_N high between frames         50 ns minimum
SCK rise to MISO change          2T to 3T           32.6 to 48.8 ns
===============================  =================  ==============================

The ``limits`` test of the unit testbench runs frames at these minimum
figures. At 10 MHz the host sees MISO settle at least 100 - 3T - t_in - t_out
ns before it samples. With the testbench's assumed pin delays (t_in = 2 ns for SCK,
t_out = 7 ns for MISO) that is 42.1 ns, and the phase sweep measured 42.2 ns
(runs/ctl/unit-tests.rst). A bit launched on the synchronized falling edge
instead would arrive 50 ns later and miss the host's edge, which the
``miso_late`` fault of the testbench shows. MISO never changes earlier than 2T
after SCK rises, which is the host's hold margin.

Resets
~~~~~~

While the control reset is asserted the target ignores the pins and drives MISO
low. The synchronizers carry no reset and keep following the pins, so a frame
counts when its CS_N fall is seen with the reset released. A frame whose CS_N
fell during the reset is ignored up to its end. The boundary is uncertain by
the two synchronizer cycles (33 ns). A CS_N fall in the first clk_ctl cycle
after the release starts a normal frame.

Setting and status stores
~~~~~~~~~~~~~~~~~~~~~~~~~

The register file keeps the settings of the four paths (64 x 32) and their
status words (32 x 32) in one DP16KD each, indexed by path and offset. Neither
store has a reset, so both are cleared in 64 clk_ctl cycles (1.0 us) after the
control reset. No access can land earlier, because the header alone takes 24
SCK periods (2.4 us at 10 MHz).

The DP16KD registers its read address, so a store read is acknowledged a cycle
later than a global register. A store is read only in cycles in which it is
not written, because the DP16KD does not define the word read from an address
that the other port writes in the same cycle.

==========================================  ================================
Request                                     Acknowledged after
==========================================  ================================
setting or status read                      2 clk_ctl cycles
status read in the cycle of a status write  3 cycles, with the new word
capture and flash registers                 up to 5 cycles in the testbench
any other access                            1 cycle
==========================================  ================================

The setting sender shares the read port of the setting store. It takes no word
in the cycle of a host request or while a host read waits, and a word it takes
reaches the crossing one cycle later. A host write to a setting that is on its
way marks the setting again, so the copy ends with the last write.

The target needs the first word of a read when it shifts out bit 1 of the
access status byte, six SCK periods after the address is complete, and each
further word eight SCK periods after its request. At 10 MHz that is at least
36 clk_ctl cycles, so the fetch latency does not show at the pins. The unit
testbench fails any read whose word is not acknowledged by then (fault
``late_fetch`` of ``make ctl-sim``).

Register map
------------

Global registers
~~~~~~~~~~~~~~~~

=======  =============  ====  ================================================
Address  Name           Type  Contents
=======  =============  ====  ================================================
0x0000   ID             RO    0x4A524301
0x0001   BUILD          RO    [7:0] taps per canceller, [15:8] image (0 golden)
0x0002   GSTATUS        RO    global status word, [0] PLL locked, [1] reference
                              present
0x0003   IRQ_STATUS     W1C   [3:0] path event, [4] flash command done
0x0004   IRQ_ENABLE     RW    [4:0], same bits as IRQ_STATUS
0x0005   ACCESS_STATUS  W1C   [0] an access met a path in reset, [1] an access
                              to an unknown address, [2] a write to a read-only
                              register
=======  =============  ====  ================================================

The host interrupt pin is high while any bit of IRQ_STATUS and IRQ_ENABLE is set
in both. A path event is set when the capture of that path completes, when bit 1
(alarm) of its STATUS word rises and when bit 5 (clock lost) rises. The STATUS
bits are taken from the status crossing, so an event is seen up to one status
round after it happens, and a pulse shorter than a round can be missed. ACCESS_STATUS
collects the outcome of every write and of every read word. Writes to read-only
registers and to unknown addresses have no other effect.

Flash registers, 0x0010 to 0x001F, are listed under "Flash registers" below.
The control block holds the tap count of BUILD in eight bits, so a TAPS
parameter outside 1 to 255 stops elaboration (``make ctl-params``).

Flash registers
~~~~~~~~~~~~~~~

The flash engine and the upgrade sequence are described in the flash document.

=======  ================  ====  ==============================================
Address  Name              Type  Contents
=======  ================  ====  ==============================================
0x0010   FLASH_CMD         W     [2:0] 1 READ_PAGE, 2 PROGRAM, 3 ERASE,
                                 4 VERIFY, 5 READ_ID. Reads the last command.
0x0011   FLASH_STATUS      RO    see below
0x0012   FLASH_ADDR        RW    [23:0] byte address of the command
0x0013   FLASH_LENGTH      RW    [23:0] bytes covered by VERIFY. A length of
                                 0 reads no byte and gives FLASH_CRC
                                 0xFFFFFFFF, which matches a FLASH_CRC_EXPECT
                                 of 0xFFFFFFFF and then unlocks the head like
                                 any match.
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
7    time-out, the flash still showed busy (WIP) when the time-out of the
     PROGRAM (8 ms) or ERASE (4 s) ran out. Bit 1 is set with it, and the head
     is locked.
===  ========================================================================

Bits 1 to 4 and 7 describe the last command and are cleared when a new one is
accepted. A command or buffer access refused while the engine is busy sets bit
4 and leaves bits 0 and 1 to the running command, and bit 4 stays set after
that command ends. Such a refusal raises no interrupt of its own. Every other
refused command and each finished or timed-out command sets bit 4 of
IRQ_STATUS. The time-outs count from the end of the command frame, and the
command ends at the first status poll after the time-out, at most 1.3 us later.
The page buffer holds one page. Byte k of the page is bits
[31 - 8 (k mod 4) -: 8] of word k / 4, so the first byte of a word is its most
significant byte. PROGRAM needs a page-aligned address and writes all 256
bytes. READ_PAGE fills the buffer from FLASH_ADDR.

The CRC is CRC-32/MPEG-2: polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
bits taken most significant first, no final inversion.

Path blocks
~~~~~~~~~~~

Path p (0 DL0, 1 DL1, 2 UL0, 3 UL1) has its block at 0x0100 * (p + 1). Offsets
0x0B to 0x0F, 0x16 to 0x1F and 0x25 to 0x2F are unknown addresses.

Settings, offsets 0x00 to 0x0A, all reset to zero:

======  ============  ====  ====================================================
Offset  Name          Type  Contents
======  ============  ====  ====================================================
0x00    CTRL          RW    [0] RUN (0 holds the path in reset), [1] ADAPT,
                            [2] MUTE
0x01    BULK_DELAY    RW    [8:0] D_b in samples, clamped to 9..480 by the
                            canceller (8..480 in release 1.0), read back as
                            written
0x02    MU_SHIFT      RW    step-size schedule: [3:0] K_SLOW, [4] ENABLE,
                            [7:5] K_FAST, [11:8] DWELL, [13:12] RISE,
                            [14] FOLLOW. With ENABLE clear k_mu is K_SLOW
                            (step size 2**-k_mu) for every sample. From the
                            field image on, FOLLOW never lowers k_mu below
                            4, and a gain move that ends at most one half
                            octave below that of GAIN_TARGET does not
                            restart the schedule
0x03    DELTA         RW    [31:0] regularization delta, taken by the solver
                            while the path is in reset
0x04    GAIN_TARGET   RW    [15:0] target gain, Q8.8
0x05    GAIN_START    RW    [15:0] start gain, Q8.8
0x06    GAIN_STEP     RW    [15:0] ramp step per sample, LSB 2**-16
0x07    ISO_MARGIN    RW    [15:0] isolation margin, LSB 1/256 octave
0x08    TX_LIMIT      RW    [15:0] transmit limit below full scale, LSB 1/256
                            octave, 0 switches it off
0x09    TRIP_CFG      RW    [5:0] RISE (1/8 octave, 0 no correlation trip),
                            [10:6] RHO (1/16 octave), [15:11] SHARE (1/4
                            octave), [19:16] ROUNDS (acts as 8 to 10, a value
                            below 8 as 8 and above 10 as 10, reads back as
                            written), [23:20] CUT_MAX
                            (1/2 octave), [27:24] SAT_COUNT (0 no saturation
                            trip), [31:28] CUT_MIN (1/2 octave)
0x0A    ALIGN_CFG     RW    receive alignment settings, fields in the receive
                            alignment document
======  ============  ====  ====================================================

Bits outside the listed fields are dropped on the write and read as zero.

Status, offsets 0x10 to 0x15, read-only and zero after the control reset until
the first crossing:

======  ============  ====================================================
Offset  Name          Contents
======  ============  ====================================================
0x10    STATUS        [0] muted, [1] alarm, [2] aligned, [3] adapting,
                      [4] in reset, [5] clock lost, [6] tag error, [11:8]
                      cause of the last trip (1 isolation, 2 correlation,
                      4 saturation, 8 transmit limit), [12] gain held,
                      [13] isolation valid
0x11    SLIP_COUNT    slips since the last reset of the receive side (a
                      restart after a slip does not clear it)
0x12    ARRIVAL       arrival phase, margin and wrap edge, fields in the
                      receive alignment document
0x13    GAIN_NOW      [15:0] gain of the next sample, Q8.8
0x14    ISOLATION     [15:0] isolation 2 L(G) - 4096 - loop, with L(G) of
                      the Q8.8 gain word and loop as in the guard document,
                      signed, LSB 1/256 octave, saturated to 16 bits, [16]
                      valid. A block at gain zero reads 28,672 (0x7000)
                      with the valid bit.
0x15    EVENT_INDEX   [15:0] sample index of the last event, [18:16] kind
                      (1 reset, 2 slip, 3 rejoin, 4 bulk delay, 5 trip to
                      mute). After a path reset it reads 0x00010002, kind
                      1 at index 2. A receive clock loss resets the path,
                      so the path shows this when the clock returns.
======  ============  ====================================================

Capture, offsets 0x20 to 0x24:

======  ============  ====  ====================================================
Offset  Name          Type  Contents
======  ============  ====  ====================================================
0x20    CAP_CTRL      W/RW  write 1 to [0] ARM, [1] FORCE, [2] STOP, [3]
                            EXT_EN is kept (reads back, other bits read 0)
0x21    CAP_POST      RW    [12:0] samples recorded after the trigger sample
0x22    CAP_STATUS    RO    [1:0] state (0 idle, 1 armed, 2 after the trigger,
                            3 done), [2] command not yet applied, [29:16]
                            samples held (0..8192)
0x23    CAP_ADDR      RW    [12:0] sample offset from the oldest sample, [17:16]
                            lane
0x24    CAP_DATA      RO    word at CAP_ADDR, then CAP_ADDR advances
======  ============  ====  ====================================================

Capture
-------

Each path keeps the last 8,192 samples of d(n) and e(n) while it is armed. ARM
clears the held count and starts recording at every cap_strobe. The trigger is
FORCE, or cap_trigger while EXT_EN is set (taken when ARM is written).
cap_trigger is a guard event or a clock loss of the path, and a loss triggers
even though it resets the path. The first sample recorded in or after the
trigger cycle is the trigger sample, CAP_POST more samples follow, and the
capture is then done. State 2 begins with the trigger sample, so a trigger
that no sample has followed yet, such as a clock loss, shows state 1. When
done with 8,192 samples held, the trigger sample is at offset 8191 -
CAP_POST, and offsets 0 to 8191 run in time order. Only ARM
meeting cap_strobe in one cycle leaves that strobe's sample out. A FORCE that
meets it records that sample as the trigger sample, and a STOP records it as
the last one. With fewer held, only the last CAP_STATUS[29:16] offsets are
valid. STOP ends a recording at once (state 3), which is the way out when the
strobes stop after a clock loss.

Every sample is read as three words:

====  ==============================================
Lane  CAP_DATA
====  ==============================================
0     d(n) {I[15:0], Q[15:0]}
1     e(n) real part, 18 bits sign-extended to 32
2     e(n) imaginary part, 18 bits sign-extended
====  ==============================================

After lane 2 the lane returns to 0 and the offset advances by one, wrapping from
8191 to 0. A burst read at CAP_DATA therefore returns the capture in order. The
whole capture is 24,576 words, 79 ms at 10 MHz in one frame. The host should
wait for CAP_STATUS to show state 3 with bit 2 clear before it reads.

Release 1.0
-----------

The control block of release 1.0, the golden image, differs from the above in
five points, which the golden image keeps:

- Every read word of the capture and flash registers that counts moves that
  block's pointer, not only CAP_DATA and FLASH_BUF_DATA. A read of
  FLASH_BUF_ADDR, FLASH_STATUS or any other flash register advances
  FLASH_BUF_ADDR by one word, and a read of CAP_ADDR, CAP_STATUS or another
  capture register of a path advances its CAP_ADDR by one lane.
- A write to FLASH_STATUS, FLASH_CRC, FLASH_GOLDEN, FLASH_ID, CAP_STATUS or
  CAP_DATA does not set ACCESS_STATUS[2]. It has no other effect, as in the
  field image.
- ISO_MARGIN, TX_LIMIT and ALIGN_CFG keep and read back all 32 bits. Only
  their fields act.
- A receive clock loss never triggers a capture armed with EXT_EN.
- A FORCE that reaches the recorder in a cycle of cap_strobe drops that
  strobe's sample, so the offset before the trigger sample can hold the
  sample two before it.

A host that talks to either image therefore writes FLASH_BUF_ADDR right before
each page fill and reads no other flash register between that write and the
last word of the fill, as the upgrade sequence of the flash document does.
It waits for state 3 through CAP_STATUS first, then writes CAP_ADDR and reads
CAP_DATA with no other capture read in between.

Accesses to a path in reset
---------------------------

The setting copies, the crossing halves and the captures belong to the control
block and are reset by the global reset only, so a path reset leaves them
running. An access to a path block while that path is in reset, or while the
clk_cxl half of the control block is still in reset after a global reset,
completes at once like any other access and sets bit 0 of the access status and
of ACCESS_STATUS:

- A setting write is stored and forwarded to the copy. RUN and DELTA must be
  written while the path is held in reset, so the write is never refused.
- A setting read returns the stored value.
- A status read returns the last word that crossed, which is the path's reset
  state once it has crossed.
- Capture registers behave as usual.

While the clk_cxl half is in reset, forwarding waits and every setting is sent
once that half is out of reset. When a path reset ends, every setting of that
path is sent again, so each copy holds the register value before the path
unmutes. The resend takes at most 1.6 us (11 words at about 6 clk_ctl cycles
each, measured 1,578 ns for all four paths at once in the ``resets`` test of
``make ctl-sim`` on 54780ff, ``runs/ctl/register-stores.rst``). The earliest
unmute is D_b + 34 = 43 samples (2.8 us) after the reset at D_b = 9, and 42
samples in release 1.0.

Path side
---------

=====================  ====================================================
Port                   Behaviour
=====================  ====================================================
path_cfg               word i of path p at [p*512 + i*32 +: 32], one held
                       copy per setting, zero after the global reset. All 32
                       bits of a word change in the same clk_cxl cycle,
                       separate words in separate cycles. Words 11 to 15
                       are zero.
path_sts               sampled one word at a time, round robin over 4 paths
                       and words 0 to 5. Each word crosses whole. The round
                       takes 24 handshakes, 1.95 us in the regs test
                       (``runs/ctl/unit-tests.rst``).
path_in_reset          synchronized into clk_ctl for the access status. Its
                       falling edge is carried as a toggle, so a reset of a
                       single cycle still causes a resend.
cap_strobe, cap_rx,    one sample per strobe while armed or after the
cap_res                trigger, none otherwise.
cap_trigger            level, taken in any clk_cxl cycle while armed with
                       EXT_EN set. The path registers it before it crosses
                       the die, so a guard mute taken with a tick arrives
                       one cycle after the tick, three cycles before the
                       tx_strobe of the same sample.
=====================  ====================================================

Transmit ports at a reset
-------------------------

In normal operation every transmit port sends one frame per sample in the
format of the design document, and the forwarded clock and the frame lane run
whether or not a sample is strobed. A path that is muted sends zero samples
with its mute line high. A host reset or a reference loss cuts that traffic
at once. With no reference from power-up the clocks never start, mute and
alarm stay high, and the forwarded clock and lanes do not toggle, at levels
that are free. The measured figures below come from ``tb_reset_tree`` (``make
ctl-resets``, run record ``runs/ctl/reset-tree.rst``), which runs
``clock_reset`` with the guard and ``tx_port`` of four paths and the mute and
transmit wiring of the top level.

Host reset
~~~~~~~~~~

host_rst_n is sampled in clk_osc and asserts the global and datapath resets
asynchronously 32 to 48 ns (two to three clk_osc cycles) after it falls. On
every path, in this order:

1. mute rises at once, from the path reset of the guard. alarm falls, since
   the guard's alarm is reset and the mute flop of the top level stays clear.
2. The next clk_cxl edge still sends its nibble of the frame in flight. From
   the edge after it the data lanes carry zeros and the frame lane is low. The
   frame keeps the 1 to 8 nibbles sent by then, so its sample arrives cut, with
   its leading bits and zeros, and its frame lane falls early when fewer than
   four nibbles went out. mute is high for at least one clk_cxl cycle before
   the first cut nibble.
3. While the datapath reset lasts, the forwarded clock runs and the data and
   frame lanes stay low. The reset ends 78 to 111 ns after host_rst_n rises.
4. The transmit port leaves its reset one clk_cxl edge after the datapath
   reset ends. The edge after that starts a zero frame, which reaches the pins
   one edge later. Frames then run with zero samples.
5. mute stays high. The global reset clears RUN, so each path stays in reset
   until the host sets RUN again. Its first unmuted sample is D_b + 34,
   counted from sample 0 after its path reset (design document, Path
   sequence).

Reference loss
~~~~~~~~~~~~~~

The watchdog sees the loss within the bound of the clock and reset plan
(Watchdog and clock gates). ``tb_reset_tree`` saw it 69 to 94 ns after the
reference stopped, through the lock of its PLL stand-in, which drops first.
The same clk_osc edge asserts the datapath reset and the mute flops. On every
path, in this order:

1. mute and alarm rise at once, from the mute flop of the top level and the
   reset of the guard.
2. The frame in flight is cut as after a host reset. The next clk_cxl edge
   sends its nibble, and the two edges after it send zeros.
3. The clock gates close more than 2.5 and at most 3.5 clk_cxl cycles after
   the loss was seen (the clock and reset plan derives this). Three clk_cxl
   edges go out with the clock running, the last two of them cut, and the
   forwarded clock then stops low with the data and frame lanes low.
4. When the reference is back and the PLL has held lock for 4,096 clk_osc
   cycles (about 66 us), the clocks run again and the datapath reset ends a
   few cycles later. The testbench, with the stabilization shortened to 256
   cycles, saw 6.3 us from the first reference edge to the release.
5. The mute flop and with it alarm clear at the first clk_cxl edge after the
   release. mute stays high from the guard until sample D_b + 34, as after a
   host reset. RUN and every other setting are kept.

Order of mute and the cut
~~~~~~~~~~~~~~~~~~~~~~~~~

The mute edge and the cut come from the same clk_osc edge. The mute line
follows the asynchronous reset at once. The transmit port takes the datapath
reset through one clk_cxl flop, so the cut waits for the second clk_cxl edge
after the reset, more than one and at most two cycles (8.1 to 16.3 ns) later.
mute is therefore high at the pins for at least one cycle before the first
cut nibble, which leaves a whole cycle for the difference between the
untimed reset routes to mute and to the flop. ``tb_tx_port`` checks this for
resets at every nibble of a frame and four phases of the cycle, and
``tb_reset_tree`` for 12 host resets and 6 reference losses on four paths.

The flop samples a reset that rises asynchronously, so it can go metastable.
It then settles either way, and the cut comes at the second or third edge,
still after mute. On a reference loss the third edge is the last one before
the gate closes, so the frame is cut in either case. The cut sample holds
leading bits of tx(n) and zeros, so it stays inside the 16-bit range.

Transfers around a reset
~~~~~~~~~~~~~~~~~~~~~~~~

A transmit port takes no strobe at a clk_cxl edge where its own reset, the
datapath reset one edge late, is asserted. It refuses a strobe at the first
edge after the datapath reset ends and takes one at the second. In the top
level no strobe can reach it earlier, because the pipeline in front of it is
reset by the datapath reset and is two stages deep. After every datapath
reset ``tb_reset_tree`` strobes the last edge in reset and the first two
edges after it, and only the third sample reaches the pins, whole.
``tb_tx_port`` does the same after 32 resets.

The guard takes tx_strobe in the first cycle after its path reset ends. Its
rx_sample register has no reset, so a tick is never refused.

Where requests meet
-------------------

=======================================  =================================================
Case                                     Outcome
=======================================  =================================================
Setting write and the resend of the      The word keeps its pending mark and is sent
same word                                again, so the copy ends with the last write.
Setting write near a path reset edge     Stored and forwarded either way. Access status
                                         bit 0 may read either way within 3 clk_ctl
                                         cycles of the edge (order free).
Status read while the word is replaced   One whole word, old or new (order free).
Status words of one path                 Each word is whole, different words can be up
                                         to one round (1.95 us) apart.
Event and W1C of IRQ_STATUS or           The event wins, the bit stays set.
ACCESS_STATUS in the same cycle
ARM with STOP in one write               ARM wins.
ARM with FORCE in one write              Armed, triggered at the first sample.
CAP_CTRL written before the last         The actions are merged and sent together when the
command was applied                      crossing is free. CAP_STATUS bit 2 stays set
                                         until the capture has applied them.
ARM and cap_strobe in the same cycle     The sample of that strobe is not recorded.
cap_trigger and cap_strobe in the same   That sample is the trigger sample.
cycle
CAP_DATA read while armed                Returns what the array holds, which the
                                         recorder may overwrite (order free).
Flash command while the engine is busy   Refused, FLASH_STATUS[4] set, the running
                                         command goes on.
FLASH_BUF_DATA access while busy         Refused, a read returns zero, FLASH_STATUS[4].
FLASH_ADDR or FLASH_LENGTH written       The running command keeps the values latched at
while busy                               its start.
Flash clears WIP as the time-out runs    The first poll after the limit decides. WIP clear
out                                      ends the command normally, WIP set ends it with
                                         bit 7.
=======================================  =================================================

Timing budgets
--------------

Each external interface is budgeted at the pins of the FPGA. Figures marked
(a) are assumed, because the converters, the host and the flash part are not
chosen yet or because nextpnr does not model them. Routed figures come from
``flow/io_budget.py`` on the routed SDF, which every place-and-route run now
writes as ``io_budget.txt``. The figures below are those of seed 1 of a293973
(place and route 4). The committed seed 5 of 5067048 (place and route 9), seed
4 of 8fcda47 and the IO-only design of ``make io-timing`` gave the same values
on every lane.

nextpnr models the pads without delay, the route from a pad to its IOLOGIC as
0.05 ns, a PCLK pad to its primary clock buffer as 0.25 ns, the primary clock
network as 0 ns and an IOLOGIC output to its pad as 0.10 ns. Its figures are
therefore the same on every lane and port. They show that every lane is
captured or launched in the IOLOGIC beside its pad, on its own port's clock,
with no fabric route between, but not the insertion delay of the clock network
in silicon, which stays an assumed row.

Receive ports
~~~~~~~~~~~~~

The converters send DDR data at 245.76 Mb/s per lane with the clock centred in
the bit, so each bit lasts 4.07 ns and the sampling edge has 2.03 ns on either
side. Each lane of a port (two data lanes and the frame) is captured by an
IDDRX1F beside its pad, clocked by the port's rx_clk through its PCLK pin and a
primary clock buffer. ``INPUT_DELAY`` of ``rx_port`` sets DELAYG taps on the
data and frame lanes to match the clock insertion. It is 0 in this release, so
the insertion row below is an open item (see the README's known issues).

==================================================  ==========  ==========
Item                                                Setup       Hold
==================================================  ==========  ==========
Half bit at 245.76 Mb/s                             2.03 ns     2.03 ns
Converter data-to-clock skew (a)                    -0.35 ns    -0.35 ns
Board skew within a port (a)                        -0.10 ns    -0.10 ns
IDDR setup and hold (a)                             -0.30 ns    -0.30 ns
Clock insertion left after DELAYG (a)               -0.50 ns    -0.50 ns
Routed clock minus data delay (nextpnr, 0.20 ns)    +0.20 ns    -0.20 ns
Margin                                              0.98 ns     0.58 ns
==================================================  ==========  ==========

A later clock moves the sampling edge later in the bit, which adds to the setup
side and takes from the hold side.

Transmit ports
~~~~~~~~~~~~~~

Data and frame leave through ODDRX1F cells on clk_cxl. The forwarded clock is an
ODDRX1F on clk_txfwd, the PLL output at 90 degrees, so its edges sit in the
middle of each 4.07 ns bit at the pins. The routed figures give 0.25 ns from the
PLL output to the pad for the forwarded clock and for every lane, so the
forwarded-clock skew is 0 ns in the model.

==================================================  ==========  ==========
Item, at the converter                              Setup       Hold
==================================================  ==========  ==========
Half bit at 245.76 Mb/s                             2.03 ns     2.03 ns
clk_txfwd phase error against clk_cxl (a)           -0.15 ns    -0.15 ns
Clock tree skew, clk_cxl to clk_txfwd (a)           -0.30 ns    -0.30 ns
Routed forwarded-clock skew (nextpnr)               0.00 ns     0.00 ns
ODDR output skew within a port (a)                  -0.20 ns    -0.20 ns
Board skew within a port (a)                        -0.10 ns    -0.10 ns
Converter setup and hold (a)                        -0.40 ns    -0.40 ns
Margin                                              0.88 ns     0.88 ns
==================================================  ==========  ==========

Host SPI
~~~~~~~~

SCK, MOSI and CS_N are sampled by two-flop synchronizers in clk_ctl, so their
budget is in clk_ctl cycles (Timing, above) and the pad delays only shift the
sample instant. MISO is launched by a clk_ctl register on the detected SCK
edge. At 10 MHz the host has 100 ns from one rising SCK edge to the next.

==================================================  ==========
Item, host sampling MISO on the rising edge          Value
==================================================  ==========
SCK period at 10 MHz                                100.0 ns
SCK rise to MISO change, at most 3T                 -48.8 ns
SCK input pad and route (a)                         -2.0 ns
MISO output pad and board (a)                       -7.0 ns
Host setup time (a)                                 -5.0 ns
Margin                                              37.2 ns
==================================================  ==========

The host's hold margin is the earliest MISO change, 2T = 32.6 ns after SCK
rises, less its hold time.

Configuration flash
~~~~~~~~~~~~~~~~~~~

The flash engine drives SCK at clk_ctl / 4 (15.36 MHz, 65.1 ns) through
USRMCLK and samples MISO at the end of the SCK high phase, one whole SCK period
after the falling edge on which the flash launched the bit. MOSI and CS_N
change on the falling edge, half a period (32.6 ns) before the flash samples
them.

==================================================  ==========
Item, MISO into the FPGA                             Value
==================================================  ==========
SCK period                                          65.1 ns
SCK register to the MCLK pin through USRMCLK (a)    -10.0 ns
Board, SCK out and MISO back (a)                    -1.0 ns
Flash clock to output valid (a)                     -8.0 ns
MISO pad to its register, with setup (a)            -2.0 ns
Margin                                              44.1 ns
==================================================  ==========

==================================================  ==========
Item, MOSI and CS_N into the flash                   Value
==================================================  ==========
Half SCK period                                     32.6 ns
Skew of MOSI against MCLK at the pins (a)           -10.0 ns
Flash setup time (a)                                -3.0 ns
Margin                                              19.6 ns
==================================================  ==========

The mute, alarm and interrupt lines are level outputs with no timing relation
to a clock at the far end.
