Clock and reset plan
====================

One EHXPLLL locks to the 30.72 MHz reference on C5 and makes every fabric clock
except the receive clocks and the watchdog oscillator. Each PLL output passes a
DCCA gate before it reaches its global net, so that the control logic never sees
a clock while the PLL is unlocked.

Clocks
------

The VCO runs at 737.28 MHz (CLKI_DIV 1, CLKFB_DIV 4, feedback from CLKOP).

==========  ============  ======  =====================  ======================
Clock       Frequency     Output  Divider and phase      Gated
==========  ============  ======  =====================  ======================
clk_cxl     122.88 MHz    CLKOP   6, CPHASE 5            yes
clk_txfwd   122.88 MHz    CLKOS3  6, CPHASE 6, FPHASE 4  yes, 90 degrees late
clk_slv     92.16 MHz     CLKOS   8, CPHASE 7            yes
clk_ctl     61.44 MHz     CLKOS2  12, CPHASE 11          yes
clk_osc     about 62 MHz  OSCG    DIV 5                  no
rx_clk[p]   122.88 MHz    pin     PCLKT pin of its bank  no
==========  ============  ======  =====================  ======================

CPHASE 6 with FPHASE 4 delays CLKOS3 by 1.5 VCO periods, which is 2.03 ns or
90 degrees of clk_cxl. The LPF gives a frequency for every clock, and constrains
clk_osc at 72 MHz to cover the tolerance of the internal oscillator.

Watchdog and clock gates
------------------------

The reference and the PLL lock are watched from clk_osc, because a monitor
clocked by the reference or by a PLL output stops with it.

- A flop in the reference clock toggles every reference cycle. The watchdog
  declares the reference lost at most 10 clk_osc cycles (161 ns at 62 MHz)
  after the last rising reference edge: two synchronizer flops, the edge
  compare, six cycles without a change and the loss flop. A PLL that drops
  lock first is seen earlier.
- Lock and reference presence must hold for 4,096 clk_osc cycles (about
  66 us) before the clocks are enabled. Loss of either disables them at once.
- The enable of each gate passes four flops on alternating edges of its own raw
  PLL clock and changes on a falling edge, so the gate opens and closes while
  its clock is low and no runt pulse reaches the global net. The raw clocks run
  on local routing, and the alternating edges give each step half a cycle of
  hold margin against their skew.
- The global reset is held until the first time the clocks are enabled.
- The mute flop of every path is set asynchronously by the same loss signal,
  because clk_cxl is stopped while it is asserted. The loss is a flop in
  clk_osc and reaches the mute flops through a reset synchronizer in clk_cxl,
  which lets go before the datapath reset does, so the mute flop is only ever
  released while it holds one. It powers up set.
- GSTATUS bits 0 and 1 are cleared asynchronously by the loss as well, and show
  lock again two clk_ctl cycles after the clocks restart. The host cannot read
  them while clk_ctl is stopped, since the SPI target runs on it.

The gate is only useful if it closes before the PLL output degrades. The loss
is seen at the clk_osc edge where clocks_good falls. In each gated clock, with
T its own period:

- the first rising edge of the raw clock takes the low enable after w, which
  is more than 0 and at most T;
- the enable then steps on the falling edge (w + T/2), the rising edge
  (w + T) and the falling edge (w + 1.5T);
- the DCCA takes CE on its next falling edge, at w + 2.5T, and the clock stops
  low there.

The gates therefore close more than 2.5 and at most 3.5 cycles of their own
clock after the loss is seen, and three rising edges still pass. That is 20.3
to 28.5 ns for clk_cxl and clk_txfwd and at most 57 ns for clk_ctl, the
slowest. ``tb_reset_tree`` measured 2.57 to 3.44 cycles on the forwarded clock
(``runs/ctl/reset-tree.rst``). With the watchdog bound every gate is closed by
218 ns (161 + 57 ns) after the last reference edge, and the PLL stand-in starts
runt pulses 260 ns after it. The testbenches saw the loss earlier, through the
lock of the stand-in, 92 ns after the reference stopped in ``tb_clock_reset``
and 69 to 94 ns in ``tb_reset_tree``. The runt figure is assumed, not taken
from the device data, and a PLL that degrades faster than this would need a
shorter reference timeout.

Resets
------

Every reset is asserted asynchronously and released by ``reset_sync`` in its own
clock. Global and datapath resets are released in the order ctl, slv, cxl, and
each receive domain after its path in cxl.

===========  ==========================  ==============================  ============================================
Reset        Asserted by                 Released                        Scope
===========  ==========================  ==============================  ============================================
global       power-on (1,024 clk_osc     after the first lock, in the    control block, setting copies, everything
             cycles), host_rst_n, no     order ctl, slv, cxl             below
             first lock yet
datapath     global, reference loss,     when the clocks run again,      tx ports, cross-die pipelines, mute flops,
             PLL unlock                  slv then cxl                    every path reset
path         datapath, RUN cleared,      slv, then cxl two cycles later  canceller, solver, guard, status counters
             clock loss of the path,                                     except SLIP_COUNT
             restart of rx_align
rx side      datapath, RUN cleared       cxl                             rx_align and the read side of the buffer,
                                                                         SLIP_COUNT
rx domain    rx side, slip, clock loss,  rx_clk, so only once the clock  rx_port and the write side of the buffer
             16 cycles of realignment    is running again
control      global only                 ctl                             control block and its setting copies
===========  ==========================  ==============================  ============================================

The path reset leaves out the receive side on a clock loss and on a restart,
so that the clock monitor in rx_align keeps running and sees the clock return,
and so that SLIP_COUNT, which the reset of the receive side clears, counts on.

A reset of one domain alone has these effects:

- rx domain alone (slip or clock loss). The port drops frame lock, the write
  pointer returns to zero and no sample is written. rx_align holds rx_ready low
  and, after a slip, ticks on with zero samples, then realigns with its stored
  wrap edge. The canceller keeps its coefficients only if the realigned tick
  falls on the phase that was running.
- restart (a slip or rejoin that moves the tick). rx_align stops its ticks and
  requests the path reset below, without a reset of the receive side. Ticks
  resume on the new phase after the path reset is released. The restart exists
  because the canceller, solver and guard run a fixed eight-cycle schedule per
  tick, and a shorter interval breaks them. The cost is that a slip no longer
  keeps the coefficients, so the path converges again from zero. The host sees
  the restart as STATUS bit 4 and a resend of the settings, and SLIP_COUNT is
  kept.
- rx side alone. rx_align restarts from its hold state and the receive domain
  follows, because rx_hold includes the reset. Nothing is released until the
  next alignment.
- path (cxl and slv together). The canceller, solver and guard of that path
  restart, and the guard mutes. The other paths, the control block and the
  settings are untouched. The slv half is never reset without the cxl half,
  because the cxl release is chained from it.
- datapath. Every path restarts and every mute line is set. The control block
  keeps its registers, and the clocks are stopped while the cause lasts.
- control. Only the global reset asserts it, together with every other reset.

While the logic behind a port is in reset the port takes no transfer. The
buffer is not written while the receive domain is in reset, and rx_align holds
the receive domain in reset whenever its own reset is asserted. The transmit
port is reset by the datapath reset only, one clk_cxl edge late on both edges
of the reset, and while its path is in reset it gets no strobe and keeps
sending zero samples with clock and frame running.

A host reset or a reference loss asserts the datapath reset asynchronously.
The transmit port sends the nibble of the next clk_cxl edge and cuts the frame
at the edge after it. The rest of its bits are zero and the frame lane falls
early. We accept this rather than finish the frame, for these reasons:

- On a reference loss the gates stop clk_cxl and clk_txfwd 2.5 to 3.5 cycles
  after the loss is seen, so the frame could not be finished in any case.
- The mute line of every path is asserted by the same reset (by the guard's
  reset, and on a reference loss also by the asynchronous mute flops), at
  least one clk_cxl cycle before the first cut nibble, so the cut sample goes
  out with the path muted.
- The cut sample holds the leading bits of tx(n) and zeros, so it stays inside
  the 16-bit range. The far end sees one misshapen frame, as it does at every
  alignment, and then zero frames with the clock running.

The top-level testbench lists the cut frames and does not compare them.

Clock crossings
---------------

These are the crossings of the receive, transmit and clock units, with the
largest routed delay of each from the IO-only place and route
(``make io-timing``, run J in ``runs/io/io_timing.rst``). The four receive
ports are taken together.

==================  =================  ==================================  =======  ========
From                To                 Signal and cell                     Routed   Bound
==================  =================  ==================================  =======  ========
rx_clk[p]           clk_cxl            write pointer (Gray, sync_bit),     1.49 ns  2.03 ns
                                       loss toggle (sync_bit), buffer
                                       words, 0 and 180 degree samplers
rx_clk[p]           clk_txfwd          90 and 270 degree samplers          1.40 ns  2.03 ns
clk_cxl             rx_clk[p]          rx_hold into reset_sync             3.48 ns  8.14 ns
clk_txfwd, fall     clk_txfwd, rise    270 degree sampler retime           not run  4.07 ns
clk_txfwd, rise     clk_cxl            90 and 270 degree retimes           1.13 ns  6.10 ns
clk_osc             raw PLL outputs    gate enables, alternating edges     2.87 ns  8.14 ns
clk_osc             ctl, slv, cxl      global and datapath resets, mute    6.85 ns  none
                                       flops, asynchronous assertion
reference, LOCK     clk_osc            reference toggle, lock (sync_bit)   1.24 ns  16.1 ns
clk_ctl             clk_slv            global reset chain (reset_sync)     1.68 ns  none
clk_cxl, clk_slv    clk_slv, clk_cxl   path reset chain (reset_sync)       2.89 ns  none
clk_cxl             clk_slv            restart request into the path       1.96 ns  none
                                       reset chain (run K)
clk_osc             clk_ctl            GSTATUS bits (sync_bit)             1.83 ns  16.3 ns
==================  =================  ==================================  =======  ========

The 2.03 ns bound on the receive crossings is a quarter of a clk_cxl cycle.
Within it the four samplers see the toggle within one quarter of each other, so
the arrival estimate is off by at most one step, which the 90 degree margin of
the wrap choice absorbs. nextpnr treats the PLL outputs as unrelated clocks
and reports these paths without checking them, so the crossing check of the
flow checks both kinds:

- The samplers are ``async_reg`` captures in clk_cxl and clk_txfwd, which the
  clock table lists as one group at 0 and 90 degrees. Their bound is the least
  spacing of the group's edges, the quarter cycle, taken from the table.
- The retimes from clk_txfwd into clk_cxl are checked against their edge
  bound, three quarters of a cycle for both, with both clock insertion delays
  from the routed SDF, the setup time of the retiming flop and an assumed
  skew of 0.15 ns for each of the two global clocks.

The 270 degree sampler missed its quarter cycle to a clk_cxl retiming flop on
four of eight routed runs of the whole design (2.07 to 3.01 ns), where the
placer had parted the two. It is now retimed on the next rising edge of
clk_txfwd, half a cycle after it is taken, and from there reaches
``phase_vec`` on the clk_cxl edge three quarters of a cycle later, the same
edge that took it before, so the thermometer code and the latency are
unchanged. Keeping the samplers together in a region of the floorplan made
the static placer's legalisation stall on the whole design
(``runs/flow/hold-and-samplers.rst``), and moving them next to the toggle
after placement (``flow/cluster.py``, 60670a9) left two to six samplers per
seed over 2.03 ns, because a falling-edge sampler needs a tile without other
flops. Since 5067048 the floorplan binds the toggle, the four samplers,
late_270, retimed and phase_vec of each path to five fixed tiles beside its
receive clock pad before placement (``flow/sites.csv``), each falling-edge
sampler in a tile of its own. On the routed seeds of place and route 9 the
routed bounds are:

==========================================  =============  ============
Crossing                                    Routed         Bound
==========================================  =============  ============
toggle to the four samplers                 0.85-1.02 ns   2.03 ns
at_270 to late_270 (clk_txfwd half cycle)   0.97 ns        4.07 ns
at_90 and late_270 into clk_cxl             1.07-1.22 ns   6.10 ns
==========================================  =============  ============

The first row spans seeds 4 to 8, the others are seed 5
(``runs/flow/place-and-route-9.rst``). The same cluster step still moves the
four flops of each clock gate next to its DCCA where it can, but on place and
route 9 it moved none or two of them per seed, and every gate half cycle
passed where the placer put its flops (2.34 ns against 4.07 ns at worst on
seed 5). The step moves flops one by one, not a group as a whole: on seed 10
of 60670a9 it moved two flops of the clk_txfwd gate and left the two that take
them half a cycle later, which lengthened that half cycle to 5.96 ns against
4.07 ns. Resets are asserted
asynchronously and released by a synchronizer, so their delay has no bound
beyond the release in their own clock. The buffer words are read at least one
sample after they are written, which the release rule guarantees.

The whole design's crossings on the committed seed 5 of place and route 9,
as ``flow/timing.py`` sorts them, are below. Each row gives the number of
endpoints, the largest routed delay and the bound that the check applies
(the capture clock's period unless stated). Dual-clock RAMs with a read port
in the capture clock are listed by name and judged by their read discipline,
not by a delay. All 2,210 endpoints pass.

========================  ==================  ==============================  =====  ========  ========
From                      To                  Kind                            Count  Routed    Bound
========================  ==================  ==============================  =====  ========  ========
rx_clk[p]                 clk_cxl, clk_txfwd  phase samplers (async_reg)      16     0.97 ns   2.03 ns
rx_clk[p]                 clk_cxl             two-flop synchronizer           24     1.21 ns   8.14 ns
rx_clk[p]                 clk_cxl             buffer words (dual-clock RAM)   128    6.07 ns   8.14 ns
clk_cxl                   rx_clk[p]           two-flop synchronizer           8      1.34 ns   8.14 ns
clk_txfwd                 clk_cxl             retimes, edge bound             8      1.22 ns   6.10 ns
clk_cxl                   clk_slv             dual-clock RAM                  288    7.55 ns   10.85 ns
clk_cxl                   clk_slv             quasi-static settings           320    3.89 ns   10.85 ns
clk_cxl                   clk_slv             two-flop synchronizer           20     1.94 ns   10.85 ns
clk_cxl                   clk_slv             OR of registered resets         16     9.28 ns   10.85 ns
clk_slv                   clk_cxl             handoff (dual-clock RAM)        904    6.30 ns   8.14 ns
clk_slv                   clk_cxl             two-flop synchronizer           32     4.14 ns   8.14 ns
clk_ctl                   clk_cxl             held data                       220    2.60 ns   8.14 ns
clk_ctl                   clk_cxl             two-flop synchronizer           13     1.36 ns   8.14 ns
clk_cxl                   clk_ctl             held data                       161    1.95 ns   16.28 ns
clk_cxl                   clk_ctl             two-flop synchronizer           23     3.61 ns   16.28 ns
clk_ctl                   clk_slv             two-flop synchronizer           2      5.05 ns   10.85 ns
clk_ctl, clk_osc          clk_slv             OR of registered resets         8      5.77 ns   10.85 ns
clk_osc                   clk_ctl             synchronizer, OR-ed resets      12     2.38 ns   16.28 ns
clk_osc                   clk_cxl             two-flop synchronizer           2      1.85 ns   8.14 ns
clk_osc                   raw PLL outputs     gate enables (async_reg)        4      4.81 ns   8.14 ns
ref_clk                   clk_osc             two-flop synchronizer           1      5.04 ns   13.89 ns
========================  ==================  ==============================  =====  ========  ========

The gate enables of the raw PLL outputs are bounded by the period of each
output (8.14, 10.85 or 16.28 ns); the largest, 4.81 ns, goes to pll_slv.

No multicycle or false path is used inside one clock in these units.
