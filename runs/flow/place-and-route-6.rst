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

Seed 3 of d0bf500 had 17,188 overused arcs at 3,090 s and finished at 3,718 s,
so seeds 1, 3, 5 and 6 were expected to route within the next hour and seeds 2
and 4 later or not at all.

Not checked
-----------

No seed had finished routing when this record was written, so this run has
no timing, no crossing check and no bitstream. The post-placement estimates
of clk_cxl were 88.58 to 93.89 MHz on seeds 2, 3 and 5, which on place and
route 5 turned into 92.69 to 97.35 MHz routed, so the estimate says little
about whether the schedule's fix closes the clock.
