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
