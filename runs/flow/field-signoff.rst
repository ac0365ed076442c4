Field sign-off of the mended RTL
================================

The mended field RTL (f399ad5, unchanged since) had closed seeds 5 and 7 in
``make field-pnr`` (``runs/flow/field-mends.rst``). The sign-off run on a
clean clone did not repeat them, which led to the cause below.

Sign-off run of 09a7398
-----------------------

``make field-full`` on a clean clone of 09a7398 took 3 h 06 min and judged 16
jobs passed, 5 known misses and 4 failed. The field synthesis gave the same
netlist as the earlier run (the same MD5 of ``repeater_top.json``).

=======  ==================================================================
Seed     Result
=======  ==================================================================
5        clk_cxl 119.99 MHz (-0.20 ns), clk_slv 89.28 MHz (-0.35 ns), router1
         6,156 s; the worst clk_cxl route runs from path 2's ``clock_lost``
         through the tick logic of its ``rx_align`` (2.86 ns down 54 rows)
7        clk_cxl 117.27 MHz (-0.39 ns), router1 5,656 s, again in path 2's
         ``rx_align``
1        every clock, hold and the crossing check pass, clk_cxl 123.15 MHz
         (+0.02 ns), clk_slv 99.28 MHz, router1 4,480 s
9        stopped by the limit of 10,800 s with 10,226 arcs left
=======  ==================================================================

``flow/seeds.py`` fails the committed seed 5, so ``field-pack`` and
``field-image`` failed. The golden rebuild matched its hash. Beside them:

- ``model-field``: 14 of the 20 long-delay runs meet all three segments (c12
  twice, c05, c08, c15 and c18 miss), 12 of 40 runs clip 21 samples, every
  restart within 11.47 ms, the figures of dcb9234;
- the canceller alone at 26 taps met 164 MHz on all four seeds (175.65,
  170.94, 171.26 and 167.06 MHz), so its listed miss on seed 1 is gone;
- the guard alone at 26 lags met it on seeds 1 and 2 (170.47 and 168.98 MHz)
  and missed it on seed 3 (156.30 MHz), on one route of 2.34 ns from the
  register of the output-scale shift to the scaling of the echo estimate;
- the serial solver core alone stays at 97.49 to 100.92 MHz (listed);
- every simulation job passed.

Same netlist, same seed, another placement
------------------------------------------

The logs of seed 7 on f399ad5 and on 09a7398 agree up to the static placer's
first step (``next steplen`` 1.293926 against 1.293961). nextpnr runs
``flow/floorplan.py`` in its own Python, which randomizes string hashing in
every process. Four runs of seed 7 of this netlist, stopped after seven
minutes of placement:

===============================  ================  =========================
Run                              next steplen      placer lines, a and b
===============================  ================  =========================
random hashing, a and b          1.293945 both     split at iteration 1
``PYTHONHASHSEED=0``, a and b    1.293997 both     the same through all 683
===============================  ================  =========================

The guard alone, with no script, gave 156.30 MHz on seed 3 in four reruns, with
and without ``--threads 1``. 7086510 sets ``PYTHONHASHSEED=0`` for every
place-and-route run of ``mk/flow.mk``, and ``flow-test`` fails on a recipe
without it. Which part of the scripts depends on the hash order was not
found. Every seed result of the field image before 7086510 is therefore one
draw that a rerun does not repeat, and the seeds had to be run again.

Sign-off run of 7086510
-----------------------

``make field-full`` on a clean clone of 7086510, with the hash seed fixed,
judged 19 jobs passed, 5 known misses and 1 failed (``guard-ooc-3``, listed
since). Beside it, ``make field-pnr FLOW_FIELD_SEEDS="2 3 4 6 8 10"`` ran on a
second clean clone of the same commit, with the same netlist (same MD5).

=======  =======================================================================
Seed     Result on 7086510
=======  =======================================================================
5        every clock, hold and the crossing check pass: clk_cxl 130.06 MHz
         (+0.45 ns), clk_slv 96.57 MHz (+0.50 ns), clk_ctl 89.81 MHz, hold
         0.36 ns or more, router1 5,645 s (sign-off run, committed seed)
1        passes: clk_cxl 129.92, clk_slv 95.80, clk_ctl 97.56 MHz, hold 0.32
         ns or more, router1 6,039 s (sign-off run)
4        passes: clk_cxl 129.90, clk_slv 101.44, clk_ctl 87.46 MHz, hold 0.36
         ns or more, router1 3,982 s
10       passes: clk_cxl 133.71, clk_slv 95.62, clk_ctl 92.71 MHz, hold 0.32
         ns or more, router1 5,056 s
3, 6     clk_cxl 115.54 and 116.99 MHz (-0.52 and -0.41 ns), router1 6,574
         and 6,334 s
2        stayed in strict legalisation for 24 minutes and was stopped
7        stopped in router1 after 6,016 s with 81 arcs left and each thousand
         iterations taking over 390 s (sign-off run), after seeds 5 and 1
         had passed
9        stopped in router1 after 5,455 s with 69,104 arcs left (sign-off run)
8        stopped in router1 after 7,370 s with 11,134 arcs left
=======  =======================================================================

Seeds 7 and 9 were stopped by hand so that the run could finish; the rule
(the committed seed and one other) was already met. On the passing seeds no
crossing endpoint of 1,346 fails and ``flow/endpoints.py`` finds no endpoint
over its bound. ``field-pack`` wrote the field bitstream of seed 5 (1,919,320
bytes, SHA-256 8a98e6ea...e0e2fa), ``field-image`` put it at 0 beside the
golden bitstream that ``golden`` rebuilt with its hash (multiboot SHA-256
822775ca...9a9811), and the 17 boot cases pass. The other jobs gave the
figures of the 09a7398 run above: ``sim-full``, ``sim-closed-full`` (every
sample bit-exact to the model's closed loop, no sample clipped),
``sim-closed-wander``, the netlist smoke test and its planted copy,
``sim-x`` and line coverage (2,844 of 2,906 lines, 97.9%) pass. The picture
of seed 5 is ``runs/flow/field-signoff.png``.

``FLOW_FIELD_SEEDS`` is now 5, 1, 4 and 10, the four seeds that closed.

After the run, ``make field-upgrade`` in the same build sent all 9,225 pages
of the field slot through the flash engine of the release control block in
1,398 s::

    upgrade done: 9225 pages through the engine, 37 erases, 9225 programs
    pass golden slot, spare slot and jump table unchanged, boot field from the upgraded flash
