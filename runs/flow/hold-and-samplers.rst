Hold check, handoff tags and the 270 degree sampler
===================================================

The flow's timing report treated the shortest same-clock arrival as the hold
figure, on the belief that nextpnr does no hold analysis. nextpnr 0.11.1 does
check hold for the ECP5, but prints only the violations it finds, and it
applies the delay between two related clocks with the wrong sign. We built a
design that must fail, added our own hold slack from the routed SDF, moved the
handoff tag flags out of clk_slv, retimed the 270 degree arrival sampler and
tried a region for each guard.

Hold
----

``tests/cases/flow/hold_top.v`` clocks one flop from a copy of its clock
delayed through eight LUTs. ``make synth pnr-seed`` on it (the
``test_late_capture_clock_fails_hold`` case of ``make flow-test``) gives::

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge chain[8]' -> 'posedge clk$TRELLIS_IO_IN':
    Info:       hold -0.23 -4.44 Source back_TRELLIS_FF_Q.M

    clock                     target MHz  Fmax MHz  setup ns  hold ns  result
    clk$TRELLIS_IO_IN             100.00   1406.47      9.29     0.36  PASS
    chain[8]                           -         -         -    -3.76  FAIL

nextpnr flags the path from the late clock back into clk, which has more hold
margin than usual, and does not flag the path into the late clock, which is
the one that fails. The SDF figure finds that one (-3.76 ns, from clk to
``capture``). The timing report now fails on both. The method is in the build
flow document, under Hold.

To see the check on the whole design without a new run, we had nextpnr write
the SDF of the routed seed 4 of b90dbe4 with the committed floorplan
(``runs/flow/place-and-route-2.rst``) by loading its routed netlist again::

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json routed.json \
        --lpf constraints/repeater_top.lpf --no-pack --no-place --no-route --sdf seed4.sdf

and ran ``flow/timing.py`` of this change on it (1 minute 38 seconds, of
which 43 seconds read the 137 MB SDF)::

    clock                     target MHz  Fmax MHz  setup ns  hold ns  result
    clk_ctl                        61.44     74.50      2.85     0.36  PASS
    clk_cxl                       122.88    105.04     -1.38     0.36  FAIL
    clk_slv                        92.17     93.90      0.20     0.36  PASS
    ref_clk$TRELLIS_IO_IN          30.72   1154.73     31.69     0.47  PASS

The global clocks have no delay in nextpnr's model, so their hold slack is
clock-to-out and the shortest route less the hold time. ref_clk runs on fabric
routing to its toggle flop (5.10 to 5.71 ns). A first version took the launch
insertion at the least delay and the capture insertion at the greatest and
reported -0.14 ns on that flop, whose launch and capture share the whole clock
path. Launch and capture are now taken at the same corner.

==========================================  ======================  =====================
Seed 4 of b90dbe4                           Before                  After
==========================================  ======================  =====================
hold column                                 shortest arrival,       hold slack, 0.36 ns
                                            0.60 to 0.64 ns         (0.47 ns ref_clk)
nextpnr hold violations parsed              no                      yes, none on this run
clk_txfwd to clk_cxl, 270 degree retime     1.35 ns, bound 2.03     1.65 ns, bound 2.03
(path 3)                                                            (with 0.30 ns skew)
receive clock to samplers                   bound 8.14 ns (period)  bound 2.03 ns, from the
                                                                    clock table, worst
                                                                    2.03 ns (path 1, 90)
==========================================  ======================  =====================

The related-clock figure now holds both insertion delays, the setup time of
the retiming flop (0 ns on M in the SDF) and 0.15 ns of assumed skew for each
of the two global clocks, so every retime grew by 0.30 ns. The 90 degree
sampler of path 1 sits exactly at its new 2.03 ns bound on this seed.

Handoff tags
------------

The tag of the handoff entry came from 16 ``written`` flags per path, clk_slv
flops read by the clk_cxl entry register outside the RAM, and the crossing
check failed on them (32 endpoints). ``solver_path`` now keeps the flags in
clk_cxl and sets them when a sample enters the feed FIFO (c0d62c2). The solver
writes the entry within the feed offset, before it is read, so the tag reads
as before. ``make solver-sim`` (every case, including the unwritten entries
after each reset), ``make canceller-sim``, ``make lint`` and the 13 cases of
``make sim`` pass on it. The crossing check was not run on a routed netlist of
c0d62c2, because its run stopped in placement (below).

The 270 degree sampler
----------------------

We first kept each path's four samplers and their retiming flops in a box of
3 by 4 logic tiles beside the pad of the receive clock, as a region of
nextpnr. The small test design placed its pair inside the box. On the whole
design of c0d62c2, seed 1, the static placer reached its final strict
legalisation after 11 minutes and was still in it 21 minutes later, when we
stopped it. The same netlist without the boxes, placed beside it
(``--no-route``), was through its strict legalisation 10 minutes after it
started. The static placer does not see regions while it spreads the cells,
so the legaliser has to pull each boxed flop out of wherever it landed.

The sampler is now retimed on the next rising edge of clk_txfwd, half a cycle
after it is taken, and then reaches ``phase_vec`` on the same clk_cxl edge as
before, three quarters of a cycle later (7358652). ``make io-sim`` writes
the same ``tb_rx_path`` log, every latency and status word, as the tree
without the change, and ``make sim`` passes 14 of its 15 cases. The
``closed_loop`` case fails with and without the change, on the guard's
controls, which lag its redesigned model.

The related-clock figure caught a real skew on the small test design. Its
clk_fwd had one load and stayed on fabric routing, so it reached its flop
about 5 ns after clk_cxl reached the global network; nextpnr reported the
retime from clk_fwd as 0.92 ns and the SDF figure as 6.17 ns against the
6.10 ns bound. The design now takes clk_fwd through a DCCA, as the product
does.

Guard regions
-------------

We gave each guard the 16 logic rows next to its canceller's half row
(rows 11 to 27 for paths 0 and 2, 59 to 75 for paths 1 and 3), which the
guard filled to 59 to 64%. On the netlist of 3b9caea, seed 1, the static
placer ended its spreading with 15.7% logic overlap and 798,520 wirelength,
where the run of c0d62c2 without regions ended it at 9.4% and 577,108, and it
was still in its strict legalisation of 73,324 cells 23 minutes later, when
we stopped it. The placement runs were started as the flow starts nextpnr,
with ``--no-route`` and without the reports::

    FLOORPLAN_TABLE=flow/floorplan.csv FLOORPLAN_NETLIST=repeater_top.json \
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json repeater_top.json \
        --lpf constraints/repeater_top.lpf --placer static --seed 1 \
        --pre-place flow/floorplan.py --no-route

The floorplan keeps the ``logic`` column, which the small test design uses,
but no guard row fills it.

What failed or was not checked
------------------------------

- No whole design with these changes was routed. The run of c0d62c2, seed 1,
  with the sampler boxes stopped in placement, so the hold figures come from
  the small designs and from seed 4 of b90dbe4, and the crossing check has
  not yet seen the new tag flags or the new retime on a routed netlist.
- The 0.15 ns skew per global clock is assumed, not taken from device data.
  Within one global net the hold slack rests on nextpnr's zero-delay model of
  the network.
- The guards are still placed freely.
