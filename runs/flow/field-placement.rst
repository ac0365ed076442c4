Field image placement on the release RTL
========================================

We built the 26-tap field image (``make field``) on a clean clone of a1e08da,
whose RTL is that of release 1.0, to see whether the placers that had failed
on it at d0bf500 and 60670a9 get through on the release design. Beside it we
ran the same nextpnr command with ``--placer heap
--placer-heap-cell-placement-timeout 0``, which removes the limit of 10,001
attempts that stopped the heap placer at 60670a9 ("Unable to find legal
placement for cell ... check constraints and utilisation").

Synthesis gives 74,304 LUT4 and 61,216 flops, packed into 78,588 of 83,640
logic cells (93%) with 156 of 156 multipliers::

    Info:           MULT18X18D:     156/    156   100%
    Info:           TRELLIS_FF:   61216/  83640    73%
    Info:         TRELLIS_COMB:   78588/  83640    93%

=====================================  ==================  ==================
Run                                    Started             State at the stop
=====================================  ==================  ==================
``make field``, static placer, seed 5  after synthesis     in "Strict
                                                           legalising 79460
                                                           cells" for more
                                                           than 95 minutes
heap placer, no placement timeout,     beside it           in the first
seed 5                                                     legalisation of the
                                                           main analytical
                                                           placer for more
                                                           than 70 minutes
=====================================  ==================  ==================

The 24-tap release image passed the same static legalisation (76,464 cells)
on all four seeds of the release run. We stopped both field runs after 117 and
74 minutes in all, and neither reached routing.

Cause
-----

The two images differ little in control sets. Counting the flops of each
synthesized netlist by clock, set or reset, enable and their modes gives
1,019 sets at 24 taps and 1,047 at 26 taps, each with 199 sets of one or two
flops (269 flops). The likely cause is density: 5,533 more LUT4 and 2,997
more flops fill 93% of the logic cells against 86%, so a flop that must share
a slice with its LUT and its control set finds no free slice in its region.
This agrees with the earlier attempts, and it leaves fewer logic cells as the
way forward, where the guard (4,094 LUT4 per path against an estimate of 900) is
the largest margin.

Not run
-------

- Other seeds, a looser floorplan and routing of the field image.
- Area work on the guard or the canceller.

Four-seed target
----------------

``make field-pnr`` now places the field image on the committed seed and three
others, as ``pnr`` does for the release. As a smoke test we ran it on the
working tree of 706829b with ``FLOW_FIELD_SEEDS=5`` and stopped it after
about five minutes, in the static placer's spreading iterations. By then the
floorplan step had run on the field netlist with ``flow/floorplan_field.csv``
and pinned the arrival samplers of all four paths::

    floorplan: path[0].cxl (canceller) -> row 10, x 0 to 60: 25 multipliers
    floorplan: path[0].guard (guard) -> row 10, x 0 to 60: 1 multipliers
    floorplan: path[0].slv (solver_path) -> row 34, x 0 to 31: 13 multipliers

The run did not reach legalisation, so it says nothing new about the stall
above. The other three seeds, routing and the reports were not run.

Smaller field sources
---------------------

Three design changes then went into the field sources, each aimed at the
density that the 24-tap release placed at:

- the guard correlates the transmitted sample, takes P from the transmit
  power and shares one exponent, 3,827 per path (LUT4 plus two per CCU2C)
  against 4,115 (``runs/guard/area-redesign.rst``);
- the canceller's tail taps take their words from the last lane's operand
  registers (16 distributed RAMs fewer per path) and short compares in the
  canceller and the solver map to LUTs (``runs/canceller/area.rst``,
  ``runs/solver/area-3.rst``);
- the guard's window-sum history moved into distributed RAM and one of its
  settings copies went, 2,681 flip-flops per guard against 3,154.

We synthesized the field image of the integrated sources after the first two
(``trial``, the merge of the guard at a85a14c with the area and bulk-delay
work) and after the third (``trial2``, with the guard at a39bda8), and ran
nextpnr on them with the field floorplan:

=====================  ========  ===========  ======  ==========  =====================
Netlist                LUT4      Logic cells  FF      Legaliser   State
                       weighted                       cells
=====================  ========  ===========  ======  ==========  =====================
release 1.0, 24 taps   68,771    72,507       58,219  76,464      placed and routed
field, release RTL     74,304    78,588       61,216  79,460      stopped in legalising
trial                  72,160    76,060       60,796  78,224      stopped in legalising
trial2                 72,438    76,418       59,188  76,348      stopped in legalising
=====================  ========  ===========  ======  ==========  =====================

The nextpnr lines of trial2::

    Info:         TRELLIS_FF:   59188/  83640    70%
    Info:       TRELLIS_COMB:   76418/  83640    91%
    Info: Strict legalising 76348 cells...

On trial the static placer stayed in "Strict legalising 78224 cells" on
seeds 1 to 7 (stopped after 15 to 47 minutes), and so did a run without the
floorplan step (78,272 cells). The heap placer needed 491 s for its first
analytical iteration and was stopped, and the simulated-annealing placer
stopped placing at 119,500 of 137,663 cells in its initial placement. On
trial2 seeds 2, 5, 7 and 8 stayed in strict legalisation for more than ten
minutes, where the release's whole placement took 829 s, and seed 5 was
stopped after 87 minutes in it.

Cause
-----

The third change brought the legaliser's count of cells below the release's,
and the runs still stalled, so that count is not the limit. The logic cells
are: the field image fills 91% of them against 86% for the release. The
legaliser places the largest macros first and single flops last, and a single
flop needs a half tile whose clock and LSR match its own. At 91% nearly every
half tile already holds logic with flops of another set. The two tail taps
add about 2,050 LUT4 and 1,970 flops per four paths, and the solvers'
normalization products, which leave the multipliers at 26 taps, about 2,500
LUT4. The guard's savings (about 1,000 LUT4 and 1,900 flops for four) do not
make up for them.

Not run
-------

- A placement at the release's density: it needs about 3,700 logic cells
  fewer than trial2.
- The normalization products on multipliers at 26 taps, which needs 164 of
  156 multipliers.

Density with the release RTL
============================

The stalls above leave open whether the density stops the legaliser or
something in the field netlist itself. ``flow/density_probe.sh`` tests the
density alone: it extracts the release commit of ``flow/golden.csv``, builds
the normalization products of the solvers of the first one, two or four paths
in LUTs (``SCALE_DSP`` off, the form that the 26-tap image must use), leaves
everything else as released and places the whole design with the flow of
that commit. The added cells are real logic of this design: 619, 1,911 and
3,267 logic cells for one, two and four solvers (the whole-design synthesis
varies by a few hundred), and about 300 flip-flops per solver::

    sh flow/density_probe.sh <folder> 4 "5 4"   # every solver in LUTs
    sh flow/density_probe.sh <folder> 2 "5 4"   # paths 0 and 1
    sh flow/density_probe.sh <folder> 1 "5 4"   # path 0

With two or one path in LUTs the release floorplan keeps the remaining
products beside their canceller; with all four the field floorplan is used,
since eight multipliers are then free. We ran the three variants by hand on
copies of a1e08da with the same change, seeds 5 and 4 side by side, and the
variant with all four solvers once more through the script (seed 5), which
gave the same cell counts:

=========================  ============  ======  =========  ========================================
Solvers with the LUT form  Logic cells   FF      Legaliser  Strict legalisation
                                                 cells
=========================  ============  ======  =========  ========================================
none (release 1.0)         72,507 (86%)  58,219  76,464     passed on seeds 5, 4, 7 and 8
path 0                     73,126 (87%)  58,514  76,461     seed 4 passed, seed 5 stopped
                                                            after 38 min in it
paths 0 and 1              74,418 (88%)  58,810  76,960     seed 5 passed, seed 4 stopped
                                                            after 38 min in it
all four                   75,774 (90%)  59,400  77,098     seeds 5 and 4 stopped after 59 min in
                                                            it, and the script's seed 5 after 36 min
field image, 811a2a7       76,008 (91%)  59,215  76,035     every seed tried stopped in it
=========================  ============  ======  =========  ========================================

The script's own run was stopped by hand: its first form passed the limit
to the release makefile, which has no time limit. It now stops the whole
make after the limit, which a run with a limit of 30 s showed. The two
seeds that passed had entered legalisation about six minutes after
nextpnr started and were routing 13 minutes after the start, when we looked.
The two that stalled had entered it at the same time. The release's whole
placement took 829 s.

What this shows
---------------

- The release RTL itself does not leave strict legalisation at 90% of the
  logic cells, with nothing of the field sources in it. The stall of the field
  image is therefore the density, as reasoned before, and not a structure of
  the field netlist.
- Between 87% and 88% the outcome depends on the seed: one of two seeds
  passed at each of 73,126 and 74,418 cells. At 86% all four seeds of the
  release passed. A field image at about 74,400 logic cells would probably
  place on some seeds only, and one near the release's 72,500 on all.
- The field image at 76,008 needs about 1,600 fewer logic cells to reach the
  density at which one of two seeds placed, and about 3,500 to reach the
  release's.

Guard multiplier B on the canceller's free slots
------------------------------------------------

The largest single part found that could go with every product kept
bit-exact is the guard's LUT multiplier B, about 570 logic cells per path
with its operand selects (``runs/guard/area-redesign.rst``). We worked out a
schedule for it from the RTL. It was not built, simulated or timed.

- The guard's cycle k is the canceller's phase k + 4, since the canceller
  raises ``tx_strobe`` in phase 4 and the guard's ph[1] follows it. Both
  lines come from the same tick and reset.
- The canceller's two gain multipliers take operands in phases 0 and 9 to
  12 and are free in phases 5, 6 and 7, six real products per sample. Their
  products also reach the C accumulator between its read and its clear,
  where it already takes unused products today. The free phase of the loop
  multipliers would put a select on the e(n) side of their Karatsuba sum and
  is left alone.
- Multiplier A pairs the products of adjacent slots (q from the product of
  slot s and s + 1), yr and yi are scaled one cycle earlier, and P takes pt
  in cycle 6 instead of 11. The gain multipliers form tr tr and ti ti (pt),
  tr yi and ti yr (ci) and tr xi_k and ti xr_k (li); A forms cr, py, lr and
  the readout squares.

================================================  ==========  ======
Per path, counted by hand                         LUT4 eq.    FF
================================================  ==========  ======
B, its selects, phase line and half of q          -570        -144
q adder with two operand selects                  +76
registers for the returned products                           +50
operand registers and selects for the canceller   +48         +24
wider selects of A and control                    +46         +2
four operand selects in the canceller             +72         +1
net                                               about -330  -67
================================================  ==========  ======

That is about 1,300 logic cells for the four paths, short of the 1,600.
The canceller's gain operand select is already among its worst paths out of
context (6.43 to 7.06 ns in ``runs/canceller/area.rst``), so the new sources
may only sit on the leg away from e(n). The returned li product has no cycle
to spare, the four-multiplier error loop would need the same free slots, and
the guard's unit bench would need a model of the canceller's products.

Not run
-------

- Routing of the probes to the end and their timing. The two seeds that placed
  were stopped in router1 after about 3,300 s, seed 5 at 88% with 42,050 arcs
  left to route and seed 4 at 87% with 126,817, where the release's seed 5 had
  finished in 3,287 s in the golden rebuild of the field sign-off run. Both
  ran beside CI, so their times are not comparable.
- The field image with a design change of this size; the guard without
  multiplier B was not built.

Fourth design change: fewer logic cells
=======================================

The probe above asks for about 1,600 fewer logic cells for some seeds to
place and about 3,500 for the release's density. Distributed RAM and short
carry chains cost more logic cells than their LUT4 count shows: each
TRELLIS_DPR16X4 takes four RAM LUTs and two write-port positions, and nextpnr
adds a feed cell at the start of every carry chain and at the end of one whose
carry-out is read. 24 block RAMs of 208 were free. Three changes went in:

- The solver's handoff RAM keeps every word below E (pi_0..3, rh_2..5 and g)
  in nine block RAMs per path instead of three, and only E and the high tag
  bits in distributed RAM. The canceller captures those words in phase 4
  straight from the block RAM outputs, as it did pi_0..2 before, so no
  timing of the entry changes in simulation. That is 54 TRELLIS_DPR16X4 fewer
  per path.
- In the receive, control and clock sources and the step-size schedule,
  adders and compares of up to 8 bits are mapped to LUTs before
  ``synth_ecp5`` maps the rest to carry chains (``FLOW_LUT_ALU`` and
  ``FLOW_LUT_ALU_RTL`` in ``mk/flow.mk``).
- The control block's setting and status stores sit in one DP16KD each
  instead of 48 TRELLIS_DPR16X4 (``runs/ctl/register-stores.rst``).

``make field-synth``, the cells column of the utilization report:

==================================  =========  =========  ========  ========  =======
Step                                Solver     Receive    Control   Total     Block
                                    (4)        (4)                            RAMs
==================================  =========  =========  ========  ========  =======
811a2a7, field sign-off run         23,140     2,298      2,608     76,008    161
handoff words in block RAM          21,849     2,297      2,588     74,675    185
short chains in LUTs (711f0aa)      21,846     1,922      2,479     73,962    185
control stores in block RAM         21,840     1,919      2,114     73,672    187
==================================  =========  =========  ========  ========  =======

The last row is 88.1% of the logic cells, against 86.7% for the release's
72,507. The short chains were also mapped in the canceller, guard and solver
once: the whole image then came to 73,628 cells, 334 fewer, but the canceller
alone at 26 taps fell to 157.21, 163.19, 159.03 and 156.08 MHz on seeds 1 to
4 against 163.80 to 172.47 MHz before, with its eta fit test on a LUT adder
where it had rested on a short chain, and the guard to 163.24, 159.85 and
166.39 MHz on seeds 1 to 3 against 168.21 to 170.74 MHz. Those units therefore keep their chains. ``make schedule-ooc``
gave 143.68 MHz against 145.75 MHz before (seed 1, aim 164 missed before and
after); its worst path stays on its wide chains.

The guard's multiplier B was also removed, in a schedule simpler than the
one above: the canceller's gain_a squares the rounded tx(n) in its free
phases 5 and 6 for pt, and multiplier A forms cr, ci, lr and li in three
products each. Every guard output stayed bit-exact in the unit, top-level,
closed-loop and full-length runs, and the guard alone lost 302 of 4,167
logic cells. In the packed field image the change saved only 162 of 76,008
cells, because the canceller grew by 37 LUT4 and 24 flip-flops per path and
the whole-design synthesis moves by a few hundred cells between runs, and
the canceller alone at 26 taps then missed 164 MHz on seed 4 (163.77 MHz, the
gain_a product into tx_reg, which now also drives the squares). It couples
the guard to the canceller's rounding for little gain, so it was not taken
into the field image. It was built at 467a762 and measured there and was not
placed.

We placed the netlist of 711f0aa (73,962 cells) on seeds 5, 4, 7 and 8 and
then 1, 2, 3 and 6, side by side with the field floorplan, and that of
2e9cd31 (73,672 cells, the control stores added) on the five seeds that had
placed:

=================  =====================================  =============================
Netlist            Left strict legalisation               Stopped in strict legalisation
=================  =====================================  =============================
711f0aa            seeds 1, 2, 4, 6 and 8                 seeds 3, 5 and 7, by hand
                                                          after 9 to 21 minutes
2e9cd31            seeds 1, 2, 4, 6 and 8                 none tried
=================  =====================================  =============================

The probes of 2e9cd31 were stopped in routing once the field sign-off run
(``runs/flow/field-run.rst``) had started on the same netlist with seeds 6,
1, 2 and 8. Of the routing of 711f0aa, seed 8 finished after 9,503 s of
router1 and missed clk_cxl at 93.33 MHz (clk_slv 93.57 MHz), seed 4 reached
the limit of 10,800 s with 1,520 arcs left at its last report, and seeds 1, 2 and 6
were stopped to free cores for the sign-off run. These probes ran beside two
other place-and-route runs and CI, so their times are long.

Not run
-------

- A floorplan of the block RAMs by unit, which the routed worst paths ask
  for (``runs/flow/field-run.rst``).
- ``make io-timing`` with the short chains of the receive alignment in LUTs.
  Its IO-only design is synthesized with plain ``synth_ecp5``, so it cannot
  show the mapping (run L of ``runs/io/io_timing.rst``).
