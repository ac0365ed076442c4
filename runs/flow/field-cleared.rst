Field layout of the cleared-taps threshold
==========================================

The guard's FREEZE trip takes a lower threshold while its estimate is zero
and the gain is still GAIN_START, and its hold count's next value and
compare with D_b are formed in cycle 5 (60072db, a85d23c,
``runs/guard/freeze-cleared-taps.rst``). The change is in every path's
guard, so the field image was placed and routed again.

Seeds that leave legalisation
-----------------------------

``make field-synth`` on a clean clone of a85d23c gives a netlist that nextpnr
packs into 74,875 of 83,640 logic cells (74,548 at 6866bad), and 77,444 cells
go into the static placer's strict legalisation. We started seeds 1 to 12 of
that netlist side by side (``make build/flow/field/pnr-<seed>/nextpnr.status``)
and read their logs:

=====================  ==============================================
Seeds                  State after 28 minutes
=====================  ==============================================
1, 3                   left strict legalisation (timing cost 4,643 on
                       seed 1 and 14,564 on seed 3 at iteration 25)
2, 4 to 12             in "Strict legalising 77444 cells"
=====================  ==============================================

We stopped the ten there. The committed field seed is now 1. The
requirements ask for the committed seed and three others, all four
reported, so seeds 13 and 14, which were not screened, fill the list
(8cb01b6); a first ``make field-full`` on 95a05d3 with seeds 1 and 3 alone
was stopped after 26 minutes for that. The netlist of ``make field-full`` on
8cb01b6 has the same SHA-256
as that of the screening clone, so seeds 1 and 3 repeat their placement.

Sign-off run of 8cb01b6
-----------------------

``make field-full`` on a clean clone of 8cb01b6 (the RTL of a85d23c with this
seed list) took 3 h 7 min and judged 17 jobs passed, 5 known misses and 3
failed, so it did not sign the image off (``build/full-field/summary.txt``)::

    field-pnr                         2   10801  FAIL
    field-pack                        2       1  FAIL
    golden                            0    7976  pass
    model-field                       2    1470  known miss
    field-image                       2       0  FAIL
    17 passed, 5 known misses, 3 failed

The jobs:

=====================  =======  ==============================================
Job                    Verdict  Figure
=====================  =======  ==============================================
field-pnr              fail     no seed passes (below)
field-pack             fail     the committed seed 1 did not pass, so no
                                bitstream was packed
field-image            fail     no field bitstream to place
golden                 pass     rebuild of a1e08da, SHA-256 d421e989...e48dee
guard-ooc-1, 2, 3      pass     174.25, 173.85 and 175.50 MHz at 26 lags
canceller-ooc-field    pass     175.65, 170.94, 171.26 and 167.06 MHz
model-field            known    14 of the 20 runs with a bulk delay of 40 or
                       miss     more meet all three segments, none of 24 or
                                less; 13 of 40 runs clip 245 samples, 228 of
                                them in c17 (225 on signal seed 2000);
                                every restart within 10.53 ms
solver-ooc-field-1..4  known    100.11, 100.09, 100.92 and 97.49 MHz against
                       miss     123
every simulation,      pass     sim-full, sim-closed-full, sim-closed-wander,
coverage, sim-x,                line coverage 2,875 of 2,936 (97.9%), the
netlist smoke test              flattened netlist equal to the RTL and its
                                planted copy caught
=====================  =======  ==============================================

``make field-synth`` gives 71,843 LUT4 and 58,876 flip-flops (the guards
16,155 LUT4 and 10,957 flip-flops for four paths), and nextpnr packs 74,873
of 83,640 logic cells (90%), 187 of 208 block RAMs and 156 of 156
multipliers. The four seeds:

====  ===========================================================
Seed  Result
====  ===========================================================
1     reached the limit of 10,800 s in router1 (8,438 s), with
      40 overused wires left
14    router1 4,842 s; clk_cxl 110.17 MHz (-0.94 ns) and clk_slv
      89.31 MHz (-0.35 ns), 28 endpoints over their bound; the
      worst clk_cxl path is a 5.39 ns route of path 2's canceller
      ``addend_re`` from (24,48) to (112,11)
3     reached the limit of 10,800 s in router1 (8,974 s), with
      66,220 overused wires left
13    reached the limit in "Strict legalising 77444 cells"
====  ===========================================================

In the screening clone of a85d23c, whose netlist has the same SHA-256,
seed 1 ran to the end: router1 7,953 s, clk_cxl 125.99 MHz (+0.20 ns),
clk_slv 95.52 MHz (+0.38 ns), clk_ctl 93.14 MHz, hold 0.36 ns or more, every
receive, reference, PLL and oscillator clock met and 1,346 crossings passed,
but one enable flop of the clk_cxl output gate is over its half-period
bound::

    clock clocks.pll_cxl: period 8.138 ns, 3 endpoints, 1 over their bound
         4.19 ns of  4.07  clocks.gate[0].enable_settled_TRELLIS_FF_Q.M
    FAIL 1 endpoints over their bound

Seed 4 of 08cff3a failed on the same kind of flop. The gate enables are not
bounded by the floorplan, and the cluster step found no free flop site within
10 tiles of any gate buffer, so it moved none of the 16 (``enable_settled``
of gate 0 stays 40 tiles from its buffer).
Picture of seed 1 from the screening clone: ``runs/flow/field-cleared.png``.

The last field bitstream and dual-boot image that passed a sign-off are
those of 08cff3a, before the FREEZE change (``runs/flow/field-snap.rst``).
``make field-upgrade`` was not run on this build, which has no image.

Not run
-------

- Seeds 2 and 4 to 12 past strict legalisation, and seeds beyond 14.
- Any floorplan bound for the gate enables or ``mute_hold``.
- The slip patch ``runs/guard/freeze-clear-gate.patch`` in a layout.
- Loading any bitstream on a device.
