Field layout of the snap compare
================================

The guard's FREEZE snap takes the compare of the hold count with nine,
registered in cycle 3, instead of a compare with ten behind the 11-bit
incrementer (6866bad, ``runs/guard/ooc-26-timing.rst``). The change is in
every path's guard, so the field image was placed and routed again.

Seeds that leave legalisation
-----------------------------

``make field-synth`` on a clean clone of 6866bad gives 71,510 LUT4, 58,676
flip-flops and 74,546 logic cells (74,561 at 44b922e). nextpnr packs them
into 77,073 cells for the static placer's strict legalisation. We started
seeds 1 to 12 of that netlist side by side
(``make build/flow/field/pnr-<seed>/nextpnr.status``) and read their logs
after about 20 minutes:

=====================  ==============================================
Seeds                  State after about 20 minutes
=====================  ==============================================
3, 4, 5, 8, 9, 12      left strict legalisation, in the placer's
                       refinement (timing cost 2,785 on seed 5, 4,142
                       on 12, 4,388 on 4, 4,720 on 3, 4,844 on 9 and
                       6,659 on 8 at its iteration 20)
1, 2, 6, 7, 10, 11     in "Strict legalising 77073 cells"
=====================  ==============================================

We stopped all twelve there. The committed field seed is now 5 and the
seed list 5, 12, 4, 3, 9 and 8, in the order of that timing cost. The same
netlist and the fixed hash seed of nextpnr's Python give the same
placement in ``make field-full``.

Sign-off run of 08cff3a
-----------------------

``make field-full`` on a clean clone of 08cff3a (the RTL of 6866bad with
this seed list) took 3 h 7 min and judged 20 jobs passed, 5 known misses and
none failed (``build/full-field/summary.txt``):

=====================  =======  ==============================================
Job                    Verdict  Figure
=====================  =======  ==============================================
field-pnr              pass     committed seed 5 and seed 9 pass every check;
                                seeds 12, 4 and 3 fail and seed 8 reached the
                                limit (below)
field-pack             pass     bitstream of seed 5, 1,929,315 bytes, SHA-256
                                230fbf09...e1f353
field-image            pass     17 boot cases, golden slot d421e989...e48dee,
                                multiboot SHA-256 43c4aa3b...500273
guard-ooc-1, 2, 3      pass     164.93, 172.21 and 179.18 MHz at 26 lags
canceller-ooc-field    pass     175.65, 170.94, 171.26 and 167.06 MHz
model-field            known    14 of the 20 runs with a bulk delay of 40 or
                       miss     more meet all three segments, none of 24 or
                                less; 15 of 40 runs clip 149 samples (59 and
                                70 in c17); every restart within 10.40 ms
solver-ooc-field-1..4  known    100.11, 100.09, 100.92 and 97.49 MHz against
                       miss     123
every simulation,      pass     line coverage 2,859 of 2,920 (97.9%), the
coverage, golden                flattened netlist equal to the RTL and its
                                planted copy caught, golden rebuild SHA-256
                                d421e989...e48dee
=====================  =======  ==============================================

nextpnr packs 74,548 of 83,640 logic cells (89%), 58,676 flip-flops, 187 of
208 block RAMs and 156 of 156 multipliers. The six seeds:

====  ========  =======================================================
Seed  Router1   Result
====  ========  =======================================================
5     3,546 s   pass: clk_cxl 123.24 MHz (+0.02 ns), clk_slv 96.25 MHz
                (+0.46 ns), clk_ctl 93.20 MHz, hold 0.36 ns or more,
                no endpoint over its bound, 1,346 crossings
9     7,813 s   pass: clk_cxl 127.50 MHz (+0.29 ns), clk_slv 96.26 MHz
                (+0.46 ns), clk_ctl 93.27 MHz, hold 0.36 ns or more
4     6,088 s   clk_cxl 124.61 MHz and every clock met, but three
                enable flops of the PLL output gates over their
                half-period bound (4.32 and 4.25 ns against 4.07 ns in
                ``clocks.gate[0]``, 4.11 ns in ``clocks.gate[1]``)
3     5,257 s   clk_cxl 121.26 MHz (-0.11 ns), a 6.13 ns route from
                a path's ``mute_hold`` from (4,72) to (91,18)
12    6,685 s   clk_cxl 116.33 MHz (-0.46 ns); the failing endpoint
                that ``flow/timing.py`` names is fed by a path's
                ``mute_hold``
8     8,906 s   reached the limit of 10,800 s with 312 arcs left
====  ========  =======================================================

Seed 5 meets clk_cxl by 0.02 ns. Its worst path starts at ``clock_lost``
of path 0's ``rx_align`` (1.12 ns logic, 7.00 ns routing), as on seed 7 of
44b922e::

    Info:   clk-to-q  0.40  0.40 Source path[0].rx.align.clock_lost_TRELLIS_FF_Q.Q
    Info:    routing  2.89  3.28 Net clock_lost[0] (7,89) -> (28,54)
    Info: 1.12 ns logic, 7.00 ns routing
    Info: Max frequency for clock                         'clk_cxl': 123.24 MHz (PASS at 122.88 MHz)

``mute_hold`` is the flop of each path that ``bad_cxl``, the clk_cxl copy
of the reference-loss reset, sets, and it drives the path's mute and alarm
outputs. Neither it nor the gate enables are bounded by the floorplan. Picture of seed 5:
``runs/flow/field-snap.png``.

Field upgrade
-------------

``make field-upgrade`` in the same build then sent every page of the field
slot of that image through the flash engine of the release control block,
and the upgraded flash boots the field slot with the golden slot, its spare
and the jump table unchanged (1,720 s)::

    upgrade done: 9225 pages through the engine, 37 erases, 9225 programs
    pass golden slot, spare slot and jump table unchanged, boot field from the upgraded flash

Not run
-------

- Seeds beyond 1 to 12 of this netlist, and seeds 1, 2, 6, 7, 10 and 11
  past strict legalisation.
- Any change to bound ``mute_hold`` or the gate enables in the floorplan.
- Loading the bitstream on a device.
