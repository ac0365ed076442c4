Guard
=====

The guard of a path sets the gain, mute, adapt and clear controls of its
canceller one sample ahead, measures the isolation that is left after
cancellation and cuts the gain or mutes before the loop can oscillate. One
instance runs per path in clk_cxl. The RTL in ``rtl/guard`` and the model in
``model/guard.py`` agree bit for bit at the sample level.

Ports
-----

Widths not given are one bit. Every input named "at tx_strobe" is sampled in
the cycle in which tx_strobe is high.

==================  ===  ==================================================
Port                Dir  Meaning
==================  ===  ==================================================
clk, rst            in   clk_cxl and the path reset
tick                in   path sample tick
rx_sample[31:0]     in   d(n), sampled with tick
tx_strobe           in   from the canceller, once per sample
residual[35:0]      in   e(n), at tx_strobe
reference[31:0]     in   x(n), at tx_strobe
tx_sample[31:0]     in   tx(n), at tx_strobe
index[15:0]         in   n, at tx_strobe
rx_ready            in   path aligned, sampled at tx_strobe
slip                in   pulse, held until the next tx_strobe
clock_lost          in   level, any cycle since the last tx_strobe counts
cfg[511:0]          in   settings words 0x00..0x0F of the path (path_cfg)
gain[15:0]          out  G(n+1), Q8.8
mute                out  mute of sample n+1
adapt               out  a(n+1)
clear               out  clear for sample n+1
bulk_delay[8:0]     out  D_b in effect from sample n+1, to the canceller
mute_pin            out  mute line of the path
alarm_pin           out  alarm line of the path
status[31:0]        out  STATUS bits of the guard (0x10)
gain_now[31:0]      out  GAIN_NOW (0x13)
isolation[31:0]     out  ISOLATION (0x14)
event_index[31:0]   out  EVENT_INDEX (0x15)
==================  ===  ==================================================

The controls for sample n+1 change at the end of the cycle three cycles after
tx_strobe of sample n, so they are stable in the tick cycle of sample n+1
(tx_strobe follows tick by exactly four cycles) and for the seven cycles after
it. The canceller samples them with tick.

The guard owns the bulk delay in effect. A write to BULK_DELAY seen at
tx_strobe of sample n takes effect at sample n + K + 1 = n + 8, beyond the
solver lead, and the guard asserts clear for exactly that sample. The
canceller takes its bulk_delay input from the guard, not from the register.

The guard works on tx = G e and on the canceller's echo estimate d - e, so
the residual enters only through these and the residual power is not metered
separately.
