Reset tree at the transmit pins
===============================

The requirements ask for every reset to be tested alone, in traffic, and with
an access in the first cycle after it ends, and the host interface document
did not say what the transceiver sees when a host reset or a reference loss
cuts a frame. The top-level testbench lists cut frames without comparing them,
and it cannot place a host write in the first cycle after a RUN-ended path
reset or after a reference loss, because a 10 MHz frame is longer than the
time from the cause to the release.

Two unit tests were added:

- ``tb_reset_tree`` (``make ctl-resets``, Icarus) runs ``clock_reset``, the
  guard and ``tx_port`` of four paths with the mute and transmit wiring of
  ``repeater_top``. A stand-in strobes a counting sample every eight cycles. It
  makes 12 host resets and 6 reference losses at offsets that walk through the
  frame, then a path reset by RUN, by clock loss and by a restart, each alone.
  It scores every nibble and frame bit at the pins and checks mute, alarm, the
  clock stop, the unmute time and the guard's first strobe.
- ``ref_loss`` in ``tb_control`` stops clk_ctl and clk_cxl with every path in
  reset, holds a write at its last SCK edge through the stop and lands it -8
  to +8 clk_cxl cycles around the end of the path resets. The ``resets`` test
  now counts the writes that land in the first clk_ctl cycle after a path
  reset ends.

Bench faults found on the way
-----------------------------

- The cut edge was first read at the clk_cxl edge itself, in a race with the
  record of that edge, and picked the edge before the reset when the reset
  came while the clock was high. The bench now reads its records at the
  falling edge.
- The free-running frame after a reset was expected one edge early. tx_port
  loads it at the first edge out of reset, and its output register sends it at
  the next.
- The first plant of a late guard reset also delayed the stand-in's strobes,
  so nothing changed. The stand-in now follows the real path reset. Even so,
  neither the unmute time nor EVENT_INDEX moves when the guard misses the first
  strobe, because the guard counts the path sequence by sample index, so the
  bench now reads the guard's phase register one edge after the first strobe.

Runs
----

``make ctl-resets`` and ``make ctl-sim`` on commit a7b57d4::

    unmute 324 cycles after the first strobe
    host reset pin to datapath reset 32.3 ns ... 46.6 ns
    host reset pin release to datapath release 78.4 ns ... 111.0 ns
    reference loss seen after 68.8 ns ... 94.0 ns
    forwarded clock stopped 2.57 ... 3.44 cycles after the loss was seen
    3 clk_cxl edges from the cut to the stop
    nibbles sent before the cut, counts for 0 to 8: 3 1 2 1 3 3 4 1 0
    38228 pin cycles scored, 381 checks, 0 errors
    PASS tb_reset_tree
    2 writes landed in the first clk_ctl cycle after the path reset
    PASS resets: 277 checks
    2 writes landed in the first clk_ctl cycle after the datapath reset
    PASS ref_loss: 125 checks

The cuts of path 0 fell at every place from 0 to 7 nibbles into a frame. In
all 72 cuts (18 resets on four paths) mute was high at the first cut nibble.

================================================  ===========  ==============
Case                                              Before       After
================================================  ===========  ==============
host reset in traffic, pins compared              listed only  12 resets, every
                                                               nibble scored
reference loss in traffic, pins compared          listed only  6 losses
mute high at the first cut nibble                 not checked  72 of 72
tx_port strobe at the last edge in reset /        not tested   refused / sent
first edge after it                                            whole, 72 of 72
guard strobe in the first cycle after a path      not tested   taken, 26 of 26
reset
guard tick in the first cycle after a path reset  not tested   25, zero data
write in the first clk_ctl cycle after a path     not counted  2 of 25
reset
write in the first clk_ctl cycle after a          not tested   2 of 17
reference loss
================================================  ===========  ==============

Each planted fault fails the bench (``make ctl-resets``)::

    caught late_mute
    caught late_cut
    caught early_release
    caught early_unmute
    caught late_unmute
    caught gate_open
    caught late_path_release
    caught shared_reset
    caught alarm_low
    caught few_resets

=================  =========================================================
Plant              What it changes
=================  =========================================================
late_mute          mute lines seen through a clk_cxl flop
late_cut           tx_port reset asserted one edge late
early_release      tx_port reset released one edge early
early_unmute       guard mute of path 1 low for two cycles after its reset
late_unmute        guard mute of path 2 held eight cycles at one unmute
gate_open          forwarded clock gate forced open
late_path_release  every guard released one edge after its path reset
shared_reset       the guard of path 0 also reset with path 1
alarm_low          alarm lines held low
few_resets         one host reset and one reference loss only
=================  =========================================================

``ctl-sim`` catches ``narrow_sweep`` in ``resets`` and ``ref_loss`` (no write
lands in the first cycle) and ``no_resend`` in ``ref_loss``.

Not checked: the canceller's first tick after a path reset, a guard fed with
non-zero samples, the order of mute and the cut with routed reset delays, and
the copied top-level wiring against later changes of ``repeater_top``. The
stand-ins of the DCCA gate and the PLL are those of ``tb/unit/io``, and the
gate's closing time is theirs, not the device's.
