Place and route 6: schedule settings registered
===============================================

Place and route 5 left every clk_cxl endpoint over 8.14 ns of seed 6, and 43
of 55 on seed 5, in the step-size schedule, behind the MU_SHIFT word that
comes from the host registers across the die and behind the octave count of
the gain. eb5c315 registers the settings and the target where they enter the
schedule (8a1af0a had registered the octave counts). We synthesized eb5c315
and started ``make pnr`` on seeds 1 to 4 and the same rule on seeds 5 and 6
(router1, the committed floorplan, no pad groups).

Synthesis gave 69,180 LUT4, 58,080 flip-flops, 161 block RAMs and 156 of 156
multipliers, packed into 73,048 of 83,640 logic cells (87%). ``flow/apart.py``
found the 16 strobe and phase flops of each guard with no load outside it.

Routing
-------

The runs started at the same time. About 78 minutes in, router1 stood at:

======  ===========  =====================
Seed    Router1 s    Arcs still overused
======  ===========  =====================
1       2,704        34,871
2       2,778        179,430
3       2,991        40,120
4       2,783        129,412
5       2,913        24,417
6       2,765        36,289
======  ===========  =====================

Seed 1 finished routing at 5,085 s. nextpnr's figures for it, read from its
log before the flow's timing report had run:

=========  ==========  ===============  ===============
Clock      Target MHz  d0bf500, best    eb5c315 seed 1
=========  ==========  ===============  ===============
clk_cxl    122.88      97.35 (seed 5)   110.02
clk_slv    92.17       96.62 (seed 4)   90.59
clk_ctl    61.44       85.81 (seed 3)   78.35
clk_txfwd  122.88      231.59 (seed 3)  128.21
=========  ==========  ===============  ===============

The schedule is no longer on the worst clk_cxl path. That path is now in the
receive alignment of path 1, from a counter into the synchronous reset of the
peak register, mostly routing::

    Info:   clk-to-q  0.40  0.40 Source path[1].rx.align.high_count_TRELLIS_FF_Q_1.Q
    Info:      setup  0.29  9.09 Source path[1].rx.align.peak_reg_TRELLIS_FF_Q.LSR
    Info: 1.60 ns logic, 7.49 ns routing

At 5,330 s seed 6 had 115 overused arcs left and seed 5 3,013, seed 3 15,659,
seed 4 62,799 and seed 2 90,186.

Not checked
-----------

Only seed 1 had finished routing when this record was written, and its
crossing check, hold figures and SDF analysis had not run, so this run has no
full timing report and no bitstream. The post-placement estimates
of clk_cxl were 88.58 to 93.89 MHz on seeds 2, 3 and 5, which on place and
route 5 turned into 92.69 to 97.35 MHz routed, so the estimate says little
about whether the schedule's fix closes the clock.
