# Repeater canceller image for the LFE5U-85F

This repository holds the production image of a four-path on-frequency LTE/NR
repeater canceller for the LFE5U-85F-8BG756 (speed 8). Each path receives
15.36 MS/s complex samples on LVDS, estimates the leakage of its own transmitted
signal with a 24-tap complex GSFAP filter of order four behind a programmable
bulk delay, subtracts it, applies its gain and retransmits on the other side of
the die. The tap count is a parameter, and the 26-tap field image is built from
the same sources.

The design is described in `doc/`: the design document (`doc/design.rst`), the
fixed-point arithmetic (`doc/arithmetic.rst`), the solver, canceller and guard
units, the receive alignment and latency, the clock and reset plan, the pin and
bank plan, the host interface with its register map, the flash layout and
upgrade, the build flow, the verification plan and the design review table.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: lint, model tests, every unit testbench, the top-level testbench on short frames, the pin checks, synthesis of the whole design packed into the device, the flow tests and the planted bugs |
| `bash .ci/run` | installs what the tests use and runs `make test` target by target |
| `make full` | every full-size result from committed files: synthesis, place and route on four seeds, the 26-tap field image, the bitstream |
| `make sim-full` | the full-length top-level run in Verilator (20 ms per path) |
| `make model-targets` | the convergence campaign on the bit-exact model |
| `make image` | the dual-boot flash image from the golden and field bitstreams |
| `make coverage`, `make sim-x`, `make sim-gate` | line coverage, the four-state run and the netlist smoke test |

Build products go to `build/`, which is not committed. The tools are yosys,
nextpnr-ecp5, ecppack, ecpmulti, Icarus Verilog, Verilator and Python 3 with
numpy and pytest.

## Status

Figures come from the run records named in each row, on the commits those
records give. The whole design was last placed and routed from commit 9acc0fd
on seed 4 (`runs/flow/place-and-route-3.rst`), and on seven seeds from
b90dbe4 before it (`runs/flow/place-and-route-2.rst`). The design routes but
does not meet clk_cxl or clk_slv. The redesigned guard and the look-ahead loop
of the solver are specified and modelled bit for bit, but their RTL is not
written, so every routed figure is that of the earlier guard and solver.
Nothing has been loaded on a device.

| Requirement | State | Figure and run |
|---|---|---|
| Whole design, four paths at full width, real pins and I/O cells | built, fits | 68,267 LUTs, packed into 71,917 of 83,640 logic cells (86%), 56,301 flip-flops, 156 of 156 multipliers, 165 of 208 block RAMs (b90dbe4, `runs/flow/place-and-route-2.rst`) |
| Placed and routed on the full device, four seeds | routed | seven runs of b90dbe4 routed with router1 (70 to 126 minutes of routing at 86% of the logic cells, with a floorplan that keeps each path's multipliers together); the first routed netlist was 907c906, seed 3. Seed 2 of the committed floorplan was still routing at the stop (`runs/flow/place-and-route-2.rst`, picture `runs/flow/placement.png`) |
| Canceller clock 122.88 MHz, solver 92.16 MHz, control 61.44 MHz, hold | not met | 9acc0fd seed 4: clk_cxl 94.71 MHz, clk_slv 91.47 MHz (-0.08 ns), clk_ctl 80.12 MHz (met), hold met on every clock with 0.36 ns on the global clocks and 0.47 ns on ref_clk, from the routed SDF and nextpnr's own hold list (`runs/flow/place-and-route-3.rst`, method in `runs/flow/hold-and-samplers.rst`). b90dbe4 over seven seeds: clk_cxl 99.04 to 107.12 MHz, clk_slv met on one seed (93.90 MHz) and 81.42 to 91.73 MHz on six (`runs/flow/place-and-route-2.rst`). Receive, reference, PLL and oscillator clocks pass on every run |
| Every clock crossing listed, synchronized and bounded | met on one seed | `flow/timing.py` follows every endpoint to its launch flops and accepts only synchronizers, OR-ed resets, `async_reg` captures, held data, dual-clock RAMs, related PLL clocks within their edge bound (insertion delays, setup and an assumed 0.15 ns skew per global clock) and listed quasi-static settings. On seed 4 of 9acc0fd no endpoint of 2,210 fails; the handoff `written` flags are clk_cxl flops since c0d62c2 and the 270-degree sample is retimed on the next clk_txfwd edge since 7358652 (`runs/flow/place-and-route-3.rst`). Seeds 1 to 3 of that commit have no result |
| Units alone, a third above their clock | not met | solver 93.1 to 104.2 MHz over 12 seeds against 123 (`runs/solver/ooc-timing.rst`), canceller 155.5 to 159.7 MHz at 24 taps against 164 (`runs/canceller/ooc_timing.rst`), guard 127.1, 123.4 and 126.0 MHz on seeds 1 to 3 against 164 (`runs/guard/ooc-timing.rst`) |
| Bit-exact model with the tap count as a parameter | met | `make model-test` (`doc/model.rst`) |
| ERLE of 30 dB within 20 ms, reconvergence within 10 ms after a 6 dB step | not met after three attempts | best: 6 of 20 cases meet all three segments (first campaign, `runs/model/targets-first-campaign.md`). The limit is the closed-loop bias at bulk delays of 24 samples or less (`runs/model/closed-loop-bias.md`). The second attempt (proportional loading, `runs/model/proportional-loading.md`) and the third (a prefiltered update, `runs/model/prefiltered-update.md`, 4 of 20) did not lift it |
| Every transmitted sample bit-exact to the model at the top level | met in simulation | 13 top-level cases on short frames (`make sim` in the CI run of 4cb0313); 307,200 samples per path at full length on commit 6a95e00 (`runs/tb/full-length.rst`) |
| Pin-to-pin latency at most 0.5 us and constant across resets | met in simulation | 372.3 to 380.5 ns at lock and after every reset, 487.8 ns at the wander limit before a slip (`runs/io/alignment_restart.rst`) |
| Mute within 16 samples of a stopped receive clock, rejoin | met in simulation | `clock_stop` case (`runs/tb/top-level.rst`) |
| Every port on its pin, bank and I/O standard | met | `make pins pins-check` against the Trellis database |
| Line coverage of 90% | met | 2,642 of 2,722 RTL lines, 97.1%, over nine cases (`make coverage` on commit 11ace6a, `runs/tb/top-level.rst`) |
| Four-state run, no unknown control output after reset | met | `make sim-x` on commit bebc8f0 (`runs/tb/top-level.rst`) |
| Smoke test on the synthesized netlist | met on the traffic case | 600 samples per path on the hierarchical synth_ecp5 netlist of b90dbe4, every pin record and register access equal to the RTL's from the end of the reset on (`runs/tb/netlist-smoke.rst`) |
| Dual-boot flash image with golden fallback | built on stand-in bitstreams | jump table to the golden slot (`runs/ctl/image.rst`) |
| Bitstream | built by hand, not a product image | `ecppack --compress` on the routed seed 4 wrote 1,839,330 bytes; `make pack` refuses it because timing fails, and it was never loaded (`runs/flow/place-and-route-2.rst`) |
| 26-tap field image | synthesized, fits, placed, not routed | 73,440 LUTs packed into 77,510 of 83,640 logic cells (92%) and 156 of 156 multipliers at b90dbe4; the 94% netlist of 3f1bff9 placed in 29 minutes with the column floorplan but did not route in 82 minutes, and the 92% netlist was still routing when the runs were stopped (`runs/flow/place-and-route-2.rst`) |
| Planted bugs caught | not met | of the 4 active rows, the LPF row and the flash row are caught, the guard row is not caught while guard-sim fails on the unchanged tree, and the canceller row is not applied because its anchor line was rewritten (`bash .ci/run` on a clean clone of 20f40f0); 2 rows equivalent |
| CI within twenty minutes | met, with three listed misses | 14 minutes on a clean clone of 20f40f0 with an empty HOME, beside one place-and-route job: 17 passed, 1 failed (sim-closed-guard, now listed), known misses guard-sim and mutants (row 1 not applied, row 3 not caught). The three misses come from the guard RTL lagging its model and from a planted-bug row whose anchor line was rewritten (`tests/known_misses.txt`) |

## Known issues

Each item has its reason. A target that is missed stays listed with its best
figure.

1. The units are over the requirement's estimates after their area rounds:
   per path the canceller takes 6,048 LUTs against 5,000, the solver 4,855
   against 2,600 and the guard 4,612 against 900 (b90dbe4). The guard
   misses the 3,000-cell aim of its fifth round with 4,980 logic cells alone;
   its eight-cycle schedule already holds 16 products and 8 logarithms, and
   a smaller guard needs the settings sampled a sample earlier or the
   decision applied to sample n+2 (`runs/guard/ooc-timing.rst`).
2. The whole design routes but misses clk_cxl and clk_slv. clk_cxl reaches
   99.04 to 107.12 MHz over seven routed seeds of b90dbe4 against 122.88
   MHz, and clk_slv met 92.16 MHz on one seed (93.90 MHz) and missed on six
   (81.42 to 91.73 MHz). The worst clk_cxl paths are in the guard, whose
   logic the placer puts some 25 rows away from the canceller it reads. Its
   residual shifter takes the canceller's register without one of its own,
   and yosys merges its phase register with the canceller's, so one flop
   drives both units across the device. The worst clk_slv paths are the
   solver's loop step. Router2 does not converge on this design, and router1
   takes 70 to 126 minutes. nextpnr does no hold analysis, and the hold
   column of the report is the shortest same-clock path, not a hold slack
   (`runs/flow/place-and-route-2.rst`).
3. The solver's single-cycle Gauss-Seidel step takes about 10 ns, so the
   solver reaches 93.1 to 104.2 MHz alone against the 123 MHz aim; three of
   twelve seeds close below 98 MHz when its loop and fresh multipliers land
   in two rows, which the whole-design floorplan avoids.
4. The guard reaches 123.4 to 127.1 MHz alone against 164 MHz, because its
   trips, ramp and check share the three cycles between tx_strobe and the
   next tick. Applying the decision to sample n+2, or sampling the settings a
   sample earlier, would give it eight.
5. The canceller reaches 155.5 to 159.7 MHz alone at 24 taps and 147.2 to
   155.7 MHz at 26 taps against the 164 MHz aim.
6. Multipliers: 23 per canceller (25 at 26 taps) against 22 (24) in the
   architecture, because the error loop and gain need a fifth multiplier in
   the current schedule; the four-multiplier schedule leaves no slot free
   once the et rh terms take four real products each. At 24 taps the solvers
   take the eight spare multipliers for their normalization products, so the
   production image uses all 156.
7. The convergence targets are missed after three attempts. The best figure
   is 6 of 20 cases meeting all three segments, for 24 and for 26 taps
   (first campaign). With the gain 10 dB above isolation the transmitted
   signal carries the wanted signal and the taps learn to predict it, which
   bounds the ERLE at 22.6 dB for a bulk delay of 8 samples, 25.3 dB at 12 and
   29.5 dB at 24. A loading proportional to r_0 and a prefiltered update (a
   fourth-order filter that lifts the bound to 29.9 dB but slows the
   adaptation, 4 of 20 cases) did not move it; a frequency shift or probe is
   not acceptable for a repeater (`runs/model/prefiltered-update.md`).
   Half-loaded cases at short delays stay at 15 to 25 dB.
8. With a step size below one, the GSFAP update diverges on OFDM with deep
   spectral nulls unless delta loads the diagonal. The loading is absolute,
   so its effect depends on the transmit level. With a lighter loading
   (r_0/4 + 65,536) the half-loaded short-delay cases diverge.
9. A slip or rejoin that has to move the path tick restarts the path, so its
   coefficients are lost and it converges again from zero. Convergence after
   such a restart was not measured.
10. The 61-cycle latency bound has no margin beyond the assumed one cycle of
    pad and clock-tree delay. Pad timing against the transceivers is not
    analysed by nextpnr; the interface budgets use assumed figures.
11. The guard's fast trip catches 33 or 34 of 40 feedback steps within 8
    samples and the rest at 9 to 12 samples, cuts the gain on 3 to 5 of 40
    wanted bursts of +10 dB, and is blind while the echo estimate is zero.
    Its isolation estimate averages over frequency.
12. The top-level testbench is open loop, so convergence after a reset at
    full power and the guard's trips are shown on the model only. A write in
    the first cycle after a RUN-ended path reset or after a reference loss
    cannot be made at 10 MHz SPI.
13. The ECP5 primitives that yosys ships only as blackboxes (IDDRX1F,
    ODDRX1F, EHXPLLL, OSCG, DCCA, DELAYG, USRMCLK) are simulated with
    behavioural stand-ins under `tb/`, and so are MULT18X18D and DP16KD in
    the netlist smoke test.
14. A host reset or a reference loss cuts the transmit frame in flight.
15. The installed ecpmulti writes a jump table only with a third image, so
    the flash carries a spare golden copy at 0x800000. The flash engine has
    no time-out, and a reset that cuts a page program on a byte boundary is
    caught only by the next verify.
16. Capture uses 1024 x 18 block RAMs instead of 512 x 36, with the same
    count of 128. Host interrupts come through the status crossing and can
    be up to 2 us late.
17. The two equivalent planted-bug rows were judged by reading the RTL, not
    by a proof.
18. The netlist smoke test runs only the traffic case, on the hierarchical
    netlist rather than the flattened one that is placed. Mute and alarm are
    compared only from the end of the reset; `mute_hold` now has a power-up
    value, but the comparison was not moved.
19. nextpnr times every register of a MULT18X18D on its CLK0. When two
    multipliers of different clocks share a DSP slice, the packer moves one
    to another clock input and its paths are timed against the wrong clock.
    The floorplan keeps each slice on one clock and the crossing check fails
    on any such register, but nextpnr's own Fmax figures are only as good as
    that floorplan.
20. The 26-tap field image fits at 92% with all 156 multipliers and places,
    but it has not been routed, so it has no timing. `make lint` checks the
    24-tap parameters only; the width warnings of the field parameters are
    gone, but about 137 style warnings remain under `-Wall`. `solver_core` works only for TAPS up to
    31 and `control` only up to 255; elaboration fails outside those ranges
    since 7f055f3 (`make ctl-params`).
21. The crossing check reads the quarter-cycle bound of the arrival samplers
    from the clock table, and bounds related clocks with the insertion delays,
    the setup time and an assumed skew of 0.15 ns per global clock, which was
    not measured. Hold within one global clock rests on nextpnr's zero-delay
    model of the global network (`runs/flow/hold-and-samplers.rst`). DELTA is
    read in clk_slv as a quasi-static setting, safe only because it may be
    written while the path is held in reset; the testbench asserts it. The
    handoff `written` flags and the 270-degree sampler passed on the one
    routed seed of 9acc0fd; the other seeds of that commit were not routed.
22. pi_0..2 of the handoff entry leave the solver's block RAMs 4.25 ns after
    the clk_cxl edge and are captured by the canceller a cycle later.
23. Guard RTL: if ROUNDS is lowered below the round in progress, the RTL wraps
    its 10-bit round counter after 1,024 rounds and drops the block's lag
    sums; the estimate data registers are unknown until the first restart; the
    block RAM read-during-write don't-care and the cut picked in cycle 1 rely
    on tx_strobe being at least eight cycles apart; the unit cases run at
    eight and, for the gap logic, eleven. One copy of the guard's phase
    register has a synchronous reset, so it relies on the path reset spanning
    a clock edge, which the reset synchronizer gives but no test checks.
24. Canceller: the clamp of s at 35 and the 40-bit saturation of C are not
    reached by any case. Solver: 38-bit row sums and Q < 2^37 rest on bounds
    argued on paper (TAPS at most 32).

25. The guard RTL still has the schedule that applies its decision to sample
    n+1, while its specification and model decide for sample n+2
    (`doc/guard.rst`, `runs/guard/redesign-model.rst`). `make guard-sim` and
    the guard's planted-bug row fail for that reason and are listed in
    `tests/known_misses.txt`. The redesigned guard is estimated at about 2,750
    LUT4 per path against an aim of 2,000. Its fast trip acts within 9 samples
    of a leak's onset instead of 8, and at D_b = 8 a step found on the last
    look can send one sample up to 10 dB higher than before (`doc/guard.rst`,
    Fast trip). In the model a false correlation trip at start-up occurs on 5
    of 10 seeds (an expected failure of the model tests).
26. The look-ahead loop of the solver, which gives each product and each
    addition a cycle of its own, exists only in the model
    (`SolverCore(..., sweep="lookahead")`, `runs/model/lookahead-sweep.md`).
    The model's default and the RTL are still the serial sweep, so the solver
    keeps its 93.1 to 104.2 MHz alone and clk_slv its routed misses.
27. The canceller's timing changes after b90dbe4 are bit-exact
    (`make canceller-sim`), but the canceller has not been timed alone since,
    so its 164 MHz aim has no current figure. Synthesis gives 24,024 LUT4 for
    four cancellers at 64ffb1f.
28. The step-size schedule (`rtl/canceller/step_schedule.v`, `doc/schedule.rst`)
    is bit-exact with its model in its own testbench but is not connected in
    `repeater_top.v`, and the second convergence campaign with it was not run.
    The cause of the four long-delay misses of the first campaign (c12, c03,
    c08, c19) is not yet measured.
29. The canceller's state update floors a small negative eta word to -1 when
    E falls, and the next tap update applies it with a step 2^8 larger. In the
    model this gives misalignment dips of -27 to -32 dB after a burst end on 4
    or 5 of 40 seeds (`runs/model/lookahead-sweep.md`). Model and RTL agree.
