Repeater canceller design
=========================

The image carries four independent canceller paths on one LFE5U-85F-8BG756. Each
path receives 15.36 MS/s complex samples from one transceiver port, estimates the
leakage of its own transmitted signal with a GSFAP adaptive filter behind a
programmable bulk delay, subtracts it, applies its gain and transmits the result
on the opposite side of the die. The arithmetic is specified in the canceller
arithmetic document, the host view in the interface document.

=====  ====  ==========================  ==========================
Path   Name  Receive side (bank)         Transmit side (bank)
=====  ====  ==========================  ==========================
0      DL0   left, donor side (7)        right, service side (2)
1      DL1   left, donor side (6)        right, service side (3)
2      UL0   right, service side (2)     left, donor side (7)
3      UL1   right, service side (3)     left, donor side (6)
=====  ====  ==========================  ==========================

Clocks
------

One EHXPLLL locks to the 30.72 MHz reference with its VCO at 737.28 MHz
(CLKI_DIV 1, CLKFB_DIV 4 on CLKOP).

===========  ==============  ===========  =======  ======================================
Clock        Frequency       PLL output   Cycles   Used by
                                          /sample
===========  ==============  ===========  =======  ======================================
clk_cxl      122.88 MHz      CLKOP /6     8        rx_align, canceller, guard, tx_port,
                                                   capture write
clk_txfwd    122.88 MHz, 90  CLKOS3 /6    8        forwarded TX clocks, arrival-phase
                                                   detector
clk_slv      92.16 MHz       CLKOS /8     6        solver
clk_ctl      61.44 MHz       CLKOS2 /12   4        SPI target, registers, flash, capture
                                                   read
rx_clk[p]    122.88 MHz      RX pin       8        IDDR, deframer, elastic-buffer write
clk_osc      about 62 MHz    OSCG         none     reference and lock watchdog
===========  ==============  ===========  =======  ======================================

Every crossing between these clocks is asynchronous in the RTL and uses one of
the cells in ``rtl/common``: ``sync_bit`` for a level, ``reset_sync`` for a reset
release, ``cdc_handshake`` for held multi-bit data and ``async_fifo`` (Gray
pointers) for a stream.

Sample format
-------------

A sample is a 32-bit word {I[15:0], Q[15:0]}, two's complement. On the LVDS ports
it occupies eight clock cycles. Both data lanes are double data rate, so each
cycle carries four bits, lane 0 and lane 1 on the rising edge and then lane 0
and lane 1 on the falling edge. In cycle c (0..7) of a sample:

=========  ======  =================
Lane       Edge    Bit of the word
=========  ======  =================
data 0     rise    31 - 4c
data 1     rise    30 - 4c
data 0     fall    29 - 4c
data 1     fall    28 - 4c
frame      both    1 for c = 0..3, 0 for c = 4..7
=========  ======  =================

Inside the device a path carries samples in clk_cxl as a 32-bit word with a
one-cycle strobe.

Path units and ports
--------------------

The units of a path and their interfaces are fixed as follows. Widths not given
are one bit. Every reset input is asserted asynchronously and released
synchronously to the clock of its unit.

rx_path (rx_port, elastic buffer and rx_align of one path):

==================  ===  =========  ===============================================
Port                Dir  Clock      Meaning
==================  ===  =========  ===============================================
rx_clk_pin          in   pad        receive clock pair (P side)
rx_frame_pin        in   pad        frame pair
rx_data_pin[1:0]    in   pad        data pairs, lane 0 and 1
clk_cxl, clk_txfwd  in             
rst_cxl             in   clk_cxl    reset of the receive side
path_reset          in   clk_cxl    reset of the canceller, solver and guard
tick                out  clk_cxl    path sample tick, one cycle in every eight,
                                    none before the first alignment
rx_sample[31:0]     out  clk_cxl    d(n), valid with tick
rx_ready            out  clk_cxl    aligned and releasing samples
slip                out  clk_cxl    one-cycle pulse on an elastic-buffer slip
clock_lost          out  clk_cxl    receive clock missing
restart             out  clk_cxl    a relock must move the tick, see below
slip_count[31:0]    out  clk_cxl    slips since the last receive-side reset
align_status[31:0]  out  clk_cxl    arrival phase, margin and release offset
align_cfg[31:0]     in   clk_cxl    wrap point and phase selection
==================  ===  =========  ===============================================

canceller (one path, ``TAPS`` parameter, 24 or 26):

==================  ===  =========  ===============================================
Port                Dir  Clock      Meaning
==================  ===  =========  ===============================================
clk, rst            in   clk_cxl    path reset
tick                in   clk_cxl    sample tick from rx_path
rx_sample[31:0]     in   clk_cxl    d(n)
bulk_delay[8:0]     in   clk_cxl    D_b, clamped to 9..480 inside (8..480 in
                                    release 1.0)
mu_shift[2:0]       in   clk_cxl    k_mu
adapt, mute         in   clk_cxl    a(n) and mute of the sample of this tick
gain[15:0]          in   clk_cxl    G(n), Q8.8
clear               in   clk_cxl    mode change, clears w, eta, e and the ring
tx_strobe           out  clk_cxl    exactly CXL_LATENCY = 4 cycles after tick
tx_sample[31:0]     out  clk_cxl    tx(n)
residual[35:0]      out  clk_cxl    e(n) {re[17:0], im[17:0]}, with tx_strobe
reference[31:0]     out  clk_cxl    x(n), with tx_strobe
index[15:0]         out  clk_cxl    n of the sample at tx_strobe
feed_valid          out  clk_cxl    x(n+K) for the solver
feed_x[31:0]        out  clk_cxl
feed_index[15:0]    out  clk_cxl    n+K
entry_index[15:0]   out  clk_cxl    handoff read address (sample n)
entry[337:0]        in   clk_cxl    handoff entry, one cycle after entry_index
tag_error           out  clk_cxl    entry tag did not match its index (sticky)
==================  ===  =========  ===============================================

solver_path (the feed FIFO, the solver and the handoff RAM of one path):

==================  ===  =========  ===============================================
Port                Dir  Clock      Meaning
==================  ===  =========  ===============================================
clk_cxl, rst_cxl    in   clk_cxl    path reset, cxl side
clk_slv, rst_slv    in   clk_slv    path reset, slv side
delta[31:0]         in   clk_cxl    sampled while the path is in reset
feed_valid,         in   clk_cxl    from the canceller
feed_x, feed_index
entry_index[15:0]   in   clk_cxl
entry[337:0]        out  clk_cxl    registered, one cycle after entry_index
==================  ===  =========  ===============================================

The handoff entry holds, from bit 337 down, tag[7:0], E[5:0], g, rh_5, rh_4,
rh_3, rh_2, pi_3, pi_2, pi_1 and pi_0, each complex word as {re[17:0],
im[17:0]}. The tag is the low byte of the sample index that wrote the
entry. An entry that was never written reads with a tag that cannot match.

guard (one path, clk_cxl) takes the tick with d(n), the residual, reference,
tx_sample and index at tx_strobe, its settings (path_cfg words), and rx_ready,
slip, clock_lost and the path reset. It produces gain, mute, adapt and clear for
the sample of the next tick, the bulk delay in effect (the canceller takes D_b
from the guard, not from the register), the mute and alarm pins, and its status
words. Its exact ports and timing are in the guard document. tx_port serializes
tx_sample from tx_strobe and keeps its clock and frame running while muted.

Path sequence
-------------

After a path reset, a slip, a rejoin after clock loss or a bulk-delay change, the
path transmits zeros (muted) and freezes adaptation (a = 0) for D_b + 32 samples,
so that every reference sample in the ring and in the correlation window was
sent after the event. It then unmutes at its start gain and keeps adaptation
frozen for another 2 (D_b + TAPS) + 32 samples. By then the window holds only
samples sent at that gain, and the guard has seen the whole first pass of a
leak at every lag (see the guard document). The guard sees a path reset with
sample 0, so the hold starts at sample 2 and the first unmuted sample is
D_b + 34. A bulk-delay change and a
path reset also clear w, eta and e.
A slip that relocks on the same tick phase keeps w.

The tick always comes exactly every eight cycles, because the canceller, the
solver feed and the guard run a fixed schedule keyed to it. A slip, or a rejoin
after clock loss, that would move the tick therefore restarts the path: rx_align
raises restart, clock_reset applies a path reset to the canceller, solver and
guard, and the ticks resume on the new phase. The receive side and its stored
wrap-edge choice are kept, so the latency after the restart is the same
constant, and SLIP_COUNT is kept. The coefficients are not kept across a
restart, and the path converges again from zero.

Solver lead
-----------

The canceller sends x(n+K), K = 7, to the solver during sample n. It reads
ring[n + K - D_b], which was written during sample n + K - D_b <= n - 1 for every
D_b >= 8. The solver entry of sample n must be in the handoff RAM before the
canceller reads it in sample n, which leaves K - 1 = 6 samples (36 clk_slv
cycles) for the feed crossing, the solver pipeline and the handoff crossing.

Control block
-------------

One ``control`` instance holds the SPI target, the register file, the four
captures and the flash upgrade. Its path side is in clk_cxl:

======================  ===  =========  ==========================================
Port                    Dir  Clock      Meaning
======================  ===  =========  ==========================================
clk_ctl, rst_ctl        in   clk_ctl    control reset (global reset only)
clk_cxl, rst_cxl_glob   in   clk_cxl    global reset only, for the setting copies
spi_sck, spi_cs_n,      in   pad        host SPI target
spi_mosi
spi_miso                out  pad
host_irq                out  pad
flash_cs_n, flash_mosi  out  pad        configuration flash, clock through USRMCLK
flash_miso              in   pad
gstatus[31:0]           in   clk_ctl    global status word (already synchronized)
path_cfg[4*512-1:0]     out  clk_cxl    settings words 0x00..0x0F of path p at
                                        [p*512 + i*32 +: 32]
path_sts[4*512-1:0]     in   clk_cxl    status words 0x10..0x1F, same packing
path_in_reset[3:0]      in   clk_cxl    path p is held in reset
cap_strobe[3:0]         in   clk_cxl    one per sample of path p
cap_rx[4*32-1:0]        in   clk_cxl    d(n) of path p
cap_res[4*36-1:0]       in   clk_cxl    e(n) of path p
cap_trigger[3:0]        in   clk_cxl    guard event or clock loss of path p
======================  ===  =========  ==========================================
