Host rules of the control block and the capture trigger
=======================================================

Five rules of the host interface and design documents were not checked by any
test, and the RTL of 0d48e0e breaks all five:

- A read of any capture or flash register moves CAP_ADDR or FLASH_BUF_ADDR,
  where only a committed read of CAP_DATA or FLASH_BUF_DATA may.
- A write to FLASH_STATUS, FLASH_CRC, FLASH_GOLDEN, FLASH_ID, CAP_STATUS or
  CAP_DATA leaves ACCESS_STATUS[2] clear.
- ISO_MARGIN, TX_LIMIT and ALIGN_CFG keep the bits outside their fields.
- A FORCE that reaches the recorder in a strobe cycle drops that strobe's
  sample, which by the Capture section is the trigger sample.
- A receive clock loss never triggers a capture armed with EXT_EN, because
  the trigger register is held in the path reset that the loss asserts.

Tests
-----

Four tests join ``CTL_TESTS`` of ``make ctl-sim`` and one case joins
``make sim``. They are written from the documents, not from the RTL.

==============  ===============================================================
Test            What it checks
==============  ===============================================================
pointers        FLASH_BUF_ADDR and CAP_ADDR read twice, after reads of every
                other register of their block and at the end of a burst that
                fetched the data register ahead. FLASH_BUF_DATA and CAP_DATA
                advance once per committed word in one-word frames and bursts.
                Two pages programmed with FLASH_BUF_ADDR written once, before
                the first, with status polls between them, then checked in the
                flash, by VERIFY and through READ_PAGE. CAP_ADDR set, CAP_STATUS
                polled three times, then the sample read.
read_only       ACCESS_STATUS is cleared, one register written, then read:
                bit 2 after each of the six read-only registers (CAP_STATUS
                and CAP_DATA of all four paths), clear after the writable
                registers of both blocks. The written register keeps its
                value, and CAP_ADDR stays after a CAP_DATA write.
field_masks     0xFFFF0005 written to offsets 0x07, 0x08 and 0x0A of every
                path reads back, and reaches the copy, as 0x00000005. The other
                settings keep their values.
capture_force   32 captures of paths 1 and 2, the last bit of FORCE held for
                0 to 15 clk_cxl cycles after a strobe, CAP_POST 0 to 6. The
                16 newest samples must run on without a gap, with the trigger
                sample at 8191 - CAP_POST. Then CAP_POST 0 to 6 again at a
                delay whose FORCE met a strobe.
capture_loss    Top level. Path 1 armed with CAP_POST 4 and EXT_EN, its
                receive clock stopped, STATUS bit 5 polled (limit 20 us), the
                clock started again. The 8 newest samples must be the 3 before
                the loss, the first sample after the return as the trigger
                sample (offset 8187) and 4 more.
bulk_delay      Top level, extended. Path 0 armed with EXT_EN before the
                bulk-delay write, and its trigger sample must be the sample
                of EVENT_INDEX.
==============  ===============================================================

The ``regs``, ``phase`` and ``limits`` tests wrote 32-bit values to
ISO_MARGIN, TX_LIMIT and ALIGN_CFG and expected them back whole. They now
expect the documented masks, and the ``resets`` sweeps use 16-bit ISO_MARGIN
values, which read back the same either way. The benches of the release
control block (``make upgrade-test``, ``make ctl-build-reg``, both with
``RELEASE_CONTROL``) keep the old masks and print that they do, and the four
new unit tests print a SKIP line and fail there, since they have nothing to
check.

Results
-------

On 0d48e0e, and on a copy of its RTL with the five causes removed (not
committed):

=============  ================================  ===========================
Test           0d48e0e                           Causes removed in a copy
=============  ================================  ===========================
pointers       FAIL, 27 errors in 43 checks      PASS, 43 checks
read_only      FAIL, 12 errors in 76 checks      PASS, 76 checks
field_masks    FAIL, 24 errors in 89 checks      PASS, 89 checks
capture_force  FAIL, 11 errors in 127 checks     PASS, 127 checks
regs           FAIL, 28 errors in 177 checks     PASS, 177 checks
phase          FAIL, 96 errors in 145 checks     PASS, 145 checks
limits         FAIL, 48 errors in 98 checks      PASS, 98 checks
capture_loss   FAIL, 2 testbench errors          PASS
bulk_delay     PASS                              PASS
=============  ================================  ===========================

``make upgrade-test`` passes with the new benches. In ``make ctl-build-reg``
the golden bench passes and prints its line on the masks, while the field
bench fails on 0d48e0e, as ``regs`` does.

The lines from the logs on 0d48e0e::

    FLASH_BUF_ADDR, second read: read 00000006, expected 00000005, status 00
    FLASH_BUF_ADDR after a FLASH_STATUS read: read 0000000a, expected 00000009, status 00
    page B: 128 of 256 bytes differ, first word in the flash 033ffc65, written 0300fc5a
    FLASH_CRC of pages A and B: read 14f1d41b, expected 7fc4c565, status 00
    CAP_ADDR after a CAP_STATUS read: read 00011fa5, expected 00011fa4, status 00
    ACCESS_STATUS[2] after a FLASH_ID write: write to 0019, ACCESS_STATUS 00000000, expected 4
    ACCESS_STATUS[2] after a CAP_DATA write: write to 0124, ACCESS_STATUS 00000000, expected 4
    ALIGN_CFG keeps bits 3:0 only: read ffff0005, expected 00000005, status 00
    path 1, CAP_POST 5, FORCE 0 cycles after a strobe, trigger sample 41263, offsets 8176 to 8191 hold
      41253 41254 41255 41256 41257 41258 41259 41260 41261 41262 41264 41265 41266 41267 41268 41269
    capture triggered by the clock loss: capture not done 120 us on, CAP_STATUS 07360001

The sweep reached all eight phases, and the four FORCE commands that met a
strobe (all on path 1) dropped the trigger sample, as did the seven runs at
CAP_POST 0 to 6 that followed. The ``capture_loss`` run saw STATUS bit 5 at
the first poll, 6.5 us after the stop, and CAP_STATUS 0x009B0001 (armed) while
the clock was lost. No strobe came between the loss and the return.

Checks that pass on 0d48e0e were made to fail once. In ``make ctl-sim`` the
``fetch_commits`` fault counts every read word when it is fetched as well, and
the ``pointers`` test catches it on the copy too (FLASH_BUF_ADDR 0x0F where
0x0B was expected after one FLASH_BUF_DATA read). The ``narrow_sweep`` fault of
``capture_force`` leaves path 2 out and reaches the even phases only. Outside
CI, a second copy that flags every write of the flash and capture blocks, keeps
16 bits of TRIP_CFG and moves CAP_ADDR on a CAP_DATA write failed ``read_only``
(the 18 writable-register checks and the 4 CAP_ADDR checks) and ``field_masks``
(8 checks of the other settings). A copy whose trigger reaches the capture
eight cycles late failed ``bulk_delay``, whose offset 8184 held the sample
after the expected one.

Postcheck of e(n) at a bulk-delay change
----------------------------------------

The ``bulk_delay`` capture is compared on d(n) only. Logged for the postcheck,
its e(n) of the event sample was (-238, 1) against (3, 63) from the model
replay. The replay applies the logged clear and bulk-delay change to the
sample whose tick they came with, where the canceller takes them one sample
later, and with both moved by one sample the replay gives (-238, 1). The
transmit words agree because that sample is muted. This is a weakness of the
replay, left open.

Run time
--------

The four unit tests and their two faults add 8.3 s to ``make ctl-sim`` (load
average 12 on 15 cores), ``capture_force`` 3.9 s of it. ``capture_loss``
simulates in 6.1 s and took 13.4 s with its stream generation, and reading the
capture adds about 1 s to ``bulk_delay``. ``make sim`` runs its cases eight at
a time, so its wall time grows by less than the new case.
On the mended RTL
-----------------

On b2b1e77, with the register file, capture and trigger mends of 528d192,
a423dbc and 8bace8f, ``make ctl-sim`` passes every test and catches every
planted fault, ``make sim`` passes all 17 cases with ``capture_loss``, and
``make upgrade-test`` and ``make ctl-build-reg`` pass (the field bench of
``ctl-build-reg`` fails ``regs`` only where its BUILD word differs, as
intended).
