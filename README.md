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

The figures below come from the run records named in each row, on the
commits those records give; the whole-design synthesis is from commit 6a95e00.
Nothing has been loaded on a device.

| Requirement | State | Figure and run |
|---|---|---|
| Whole design, four paths at full width, real pins and I/O cells | built, does not fit | 91,701 LUTs, packed into 99,415 of 83,640 logic cells (118%), 148 of 156 multipliers, 145 of 208 block RAMs (`runs/flow/full-synthesis-2.rst`) |
| Canceller clock 122.88 MHz, solver 92.16 MHz, control 61.44 MHz, hold, four seeds | open | no placement of the whole design exists, because it does not fit. A diagnostic placement of two of the four paths on an earlier netlist met clk_slv (98.18 MHz) and clk_ctl, missed clk_cxl (78.66 MHz, a path in the guard) and met hold (`runs/flow/two-path-diagnostic.rst`, picture `runs/flow/two-path-placement.png`) |
| Units alone, a third above their clock | not met | solver 98 to 100 MHz against 123 (`runs/solver/ooc-timing.rst`), canceller 148.6 to 154.6 MHz against 164 (`runs/canceller/ooc_timing.rst`), guard 106 to 114 MHz against 164, below its own 122.88 (`runs/guard/ooc-timing.rst`) |
| Bit-exact model with the tap count as a parameter | met | `make model-test` (`doc/model.rst`) |
| ERLE of 30 dB within 20 ms, reconvergence within 10 ms after a 6 dB step | not met | 6 of 20 cases meet all three segments, for 24 and for 26 taps. Every case with a bulk delay of 24 samples or less misses, limited by the closed-loop bias (`runs/model/targets-first-campaign.md`, `runs/model/closed-loop-bias.md`) |
| Every transmitted sample bit-exact to the model at the top level | met in simulation | 13 top-level cases on short frames (`make sim` in the CI run of commit ac247e0); 307,200 samples per path at full length on commit 6a95e00 (`runs/tb/full-length.rst`) |
| Pin-to-pin latency at most 0.5 us and constant across resets | met in simulation | 372.3 to 380.5 ns at lock and after every reset, 487.8 ns at the wander limit before a slip (`runs/io/alignment_restart.rst`) |
| Mute within 16 samples of a stopped receive clock, rejoin | met in simulation | `clock_stop` case (`runs/tb/top-level.rst`) |
| Every port on its pin, bank and I/O standard | met | `make pins pins-check` against the Trellis database |
| Line coverage of 90% | met | 2,712 of 2,781 RTL lines, 97.5%, over nine cases (`make coverage` on commit 6a95e00) |
| Four-state run, no unknown control output after reset | met | `make sim-x` (`runs/tb/top-level.rst`) |
| Smoke test on the synthesized netlist | met on the traffic case | 600 samples per path on the hierarchical synth_ecp5 netlist, every pin record and register access equal to the RTL's from the end of the reset on (`runs/tb/netlist-smoke.rst`) |
| Dual-boot flash image with golden fallback | built on stand-in bitstreams | jump table to the golden slot (`runs/ctl/image.rst`); no bitstream of the design exists |
| 26-tap field image | synthesized, does not fit | 98,494 LUTs and 156 of 156 multipliers (the `field` synthesis of commit 6a95e00) |
| Planted bugs caught | met | the 4 active rows caught, 2 rows equivalent (`bash .ci/run` on a clean clone of commit ac247e0) |
| CI within twenty minutes | not met | 24 minutes on a clean clone of commit ac247e0 with an empty HOME: 15 passed, 0 failed, `fit` a listed known miss |

## Known issues

Each item has its reason. A target that is missed stays listed with its best
figure.

1. The whole design does not fit the LFE5U-85F: 99,415 logic cells against
   83,640. The guard (7,020 LUTs per path against an estimate of 900), the
   solver (6,327 against 2,600) and the canceller (8,029 against 5,000) are
   over their estimates after one round of area work each. The guard needs a
   time-shared arithmetic and log unit, the canceller a shared tap-step
   shifter, and the solver its handoff RAM in block RAM. CI lists `fit` as a
   known miss.
2. No placement, routing, timing, hold or bitstream of the whole design
   exists, so no clock is shown met in the device. The diagnostic two-path
   placement fails clk_cxl at 78.66 MHz in the guard, and its crossing check
   reports the rx_align phase samplers, the gates ahead of the reset
   synchronizers and the clock-gate enables, which still have to be resolved
   or shown safe.
3. The solver's single-cycle Gauss-Seidel step takes about 10 ns (multiplier
   3.05 ns plus routing), so the solver reaches 98 to 100 MHz alone against
   the 123 MHz aim and has only 6 to 9% margin over 92.16 MHz.
4. The guard reaches 106 to 114 MHz alone, below clk_cxl, because its trips,
   ramp and check share the three cycles between tx_strobe and the next tick.
5. The canceller reaches 148.6 to 154.6 MHz alone (24 taps) and 139.5 to
   154.0 MHz (26 taps) against the 164 MHz aim.
6. Multipliers: 23 per canceller (25 for 26 taps) against 22 (24) in the
   architecture, because the error loop and gain need a fifth multiplier in
   the current schedule. The field image uses all 156.
7. The convergence targets are missed in 14 of 20 cases. With the gain 10 dB
   above isolation, the transmitted signal carries the wanted signal, and
   the taps learn to predict it. The bound this sets is 22.6 dB at a bulk
   delay of 8 samples, 25.3 dB at 12 and 29.5 dB at 24, and the measured
   floors follow it. Step size and regularization cannot move a bound of the
   converged solution; a probe signal, a frequency shift or prewhitening
   would, and none is built. Half-loaded cases sit a further 3 dB low for a
   reason not yet found.
8. With a step size below one, the GSFAP update diverges on OFDM with deep
   spectral nulls unless delta loads the diagonal. The loading is absolute,
   so its effect depends on the transmit level. A loading proportional to
   r_0 did better in an experiment but is not adopted.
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
    behavioural stand-ins under `tb/`.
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
18. CI takes longer than the twenty-minute aim: 24 minutes on a clean
    clone, of which synthesis of the whole design takes about 10.
19. The netlist smoke test runs only the traffic case, on the hierarchical
    netlist rather than the flattened one that is placed, with a DP16KD
    stand-in because the installed cell library gives it no behaviour. Its
    Verilator build takes about 26 minutes. Mute and alarm are compared only
    from the end of the reset, because `mute_hold` in the top level has no
    power-up value in the RTL.
20. The MULT18X18D wrappers of the canceller and the solver are the same
    cell with small differences and could be one shared module.
