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
