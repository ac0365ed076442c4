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
| `make test` | the test command: lint, model tests, every unit testbench, the top-level testbench on short frames with the short early-wander closed loop, the pin checks, synthesis of the 26-tap field image packed into the device, the flow tests, the flash-image and upgrade checks and the planted bugs |
| `bash .ci/run` | installs what the tests use and runs `make test` target by target |
| `make golden` | the release 1.0 bitstream (the golden image) rebuilt from the files of the release commit alone and kept only if its SHA-256 equals the one in `flow/golden.csv` |
| `make field-full` | every full-size result of the 26-tap field image from committed files and an empty build: field synthesis, place and route on four seeds and the field bitstream, the golden rebuild and the dual-boot flash image with its boot cases, the 26-tap campaign, the full-length and closed-loop runs, the sign-off simulations and the units out of context, judged together in `build/full-field/summary.txt` |
| `make field`, `make field-image` | the field image on four seeds and its bitstream; the dual-boot flash image with the field image at 0 and the hash-checked golden image, with the 17 boot cases |
| `make full` | the same full-size runs for the 24-tap configuration of the present sources. Since the field changes it no longer rebuilds the release bitstream, which `make golden` does |
| `make sim-full`, `make sim-closed-full`, `make sim-closed-wander` | the full-length top-level run in Verilator (20 ms per path), the closed-loop runs at D_b = 9 and 40, and the closed loop with early wander; `TAPS=26 IMAGE=1` builds the field configuration |
| `make model-field`, `make model-release` | the convergence campaign on the bit-exact model at 26 taps (both signal draws and the restart), and at both tap counts with the release settings |
| `make guard-protection` | every model case of the guard's protection in each state of a path, with the listed misses |
| `make coverage`, `make sim-x`, `make sim-gate-flat`, `make sim-gate-flat-planted` | line coverage, the four-state run, the netlist smoke test and its planted copy that must fail |

Two layout studies of earlier closures stay in the tree, outside the build
and CI: `flow/density_probe.sh` places the release RTL of a1e08da (the
commit in `flow/golden.csv`) with the solvers' normalization products in
LUTs, and the pad groups of `flow/groups.csv` (`FLOW_GROUPS`) were last run
on d0bf500.

Build products go to `build/`, which is not committed. The tools are yosys,
nextpnr-ecp5, ecppack, ecpmulti, Icarus Verilog, Verilator and Python 3 with
numpy and pytest. `make golden` needs the history of the repository, because
it extracts the release commit.

## Status

Release 1.0 of the 24-tap image is the golden image. `make full`, run as one
target on a clean clone of a1e08da from an empty build, rebuilt every
full-size result in 6,153 s (`runs/flow/release-run.rst`). The committed
seed 5 and seeds 4 and 7 meet every clock, hold and the crossing check, seed
8 misses clk_cxl by 0.39 ns, the bitstream packs and the dual-boot image
passes its 17 boot cases. Its bitstream (SHA-256 d421e989...e48dee,
`flow/golden.csv`) is rebuilt from the files of that commit alone by `make
golden`, which the field sign-off run did with the same hash.

The sources now carry the 26-tap field image: a smaller guard with a trip in
FREEZE, ROUNDS clamped to 8 to 10, no cut that raises the gain and a transmit
limit that restarts its meter, a step-size schedule with a floor in FOLLOW and
no restart on small trims, BULK_DELAY clamped at 9, a register after
`phase_sync` in `rx_align`, the top-level testbench at either tap count, the
field flow on its own seed list and a dual-boot flash image that refuses any golden
bitstream but the release's. A fourth design change keeps the solver's
handoff words and the control block's stores in block RAM and builds the
short adders and compares of the receive, control and schedule logic in
LUTs, which brings the field image from 76,008 to 73,672 logic cells (88%).
The field image then closed once its block RAMs and the guards of paths 0 and
2 were floorplanned, the capture store got a register stage and the
schedule's rise test one carry chain (`runs/flow/field-floorplan.rst`).

Seven faults of the control block and the guard are mended since: only a read
of CAP_DATA or FLASH_BUF_DATA moves its pointer, writes to the read-only
registers of the flash and capture blocks set ACCESS_STATUS[2], ISO_MARGIN,
TX_LIMIT and ALIGN_CFG keep only their fields, a receive clock loss triggers a
capture armed with EXT_EN, a FORCE that meets a strobe keeps its sample, the
isolation estimate covers the 26 lags of the field canceller, and FREEZE
armed on a rise above CUT_MIN less three quarters of an octave. Each has a
test in
the control or top-level testbench that failed before its mend
(`runs/ctl/host-rules.rst`, `runs/tb/guard-protection.rst`); release 1.0 keeps
the first five (known issue 36). The first place and route of the mended RTL
(b2b1e77) closed no seed, f399ad5 took the entry-capture reset of the
canceller from a single registered test (`runs/flow/field-mends.rst`), and
7086510 fixed the hash seed of nextpnr's Python, without which no seed
repeated its placement (`runs/flow/field-signoff.rst`).

Since then FREEZE lasts 2 (D_b + TAPS) + 32 samples, averages its reference
over the samples sent before any echo can return and lowers its threshold as
the bulk delay grows, the guard's shifter of the echo estimate reads its own
copy of the scale shift (9e19f19, d5a7b6a, 44b922e), and the FREEZE snap
takes a compare of the hold count registered one cycle early (6866bad).
With cleared taps FREEZE now arms on any rise behind a bulk delay below 32,
above RISE less an octave from 32 to 63 and above RISE less half an octave
from 64 on, until its first cut (60072db, a85d23c). On the model every start
10 or 13 dB above the isolation that was drawn is cut by u + 2T, or by u + T +
14 below T = 14, and in the top-level testbench `guard_freeze_short` and
`guard_freeze_mid`, which failed before, pass beside `guard_freeze` and
`guard_freeze_below`. No threshold also keeps the stable starts, so most
starts with cleared taps below D_b 64 are cut as well (known issue 8). The
guard alone meets 164 MHz at 26 lags on seeds 1 to 3 with it (174.25, 173.85
and 175.50 MHz, `runs/guard/ooc-26-timing.rst`). With it the field image
packs into 74,873 of 83,640 logic cells (90%), and the static placer's strict
legalisation stalls on ten of seeds 1 to 12; only 1 and 3 leave it, and 13
and 14, not screened, complete the four seeds of the list. `make field-full`
on a clean clone of 8cb01b6 did not sign the image off
(`runs/flow/field-cleared.rst`): no seed passes. Seed 14 misses clk_cxl and
clk_slv (110.17 and 89.31 MHz), seeds 3 and 13 reached the limit of 10,800
s, and the committed seed 1 reached it too, with 40 overused wires left in
router1. The same placement of seed 1, routed to the end in the
screening clone of the same netlist, meets every clock (clk_cxl 125.99 MHz,
+0.20 ns), hold and crossing check, but one enable flop of the clk_cxl
output gate is 0.12 ns over its half-period bound, which the floorplan does
not bound (known issue 17). So that run wrote no field bitstream and no
dual-boot image, and `make field-upgrade` was not run on it. Every other job
of the run passed or was a known miss: the golden rebuild matched
d421e989...e48dee, the guard alone meets 164 MHz at 26 lags on seeds 1 to 3,
and the simulations, the coverage and the netlist smoke test pass. The last
field bitstream and dual-boot image that passed a sign-off are those of
08cff3a, before the FREEZE change, and `make field-upgrade` sent that image
through the release control block (`runs/flow/field-snap.rst`). Nothing has been loaded on a device.

The first table gives release 1.0, with the figures of its release run unless
a row names another record; the second the field image.

| Requirement | State | Figure and run |
|---|---|---|
| Whole design, four paths at full width, real pins and I/O cells | built, fits | 68,771 LUT4, packed into 72,507 of 83,640 logic cells (86%), 58,219 flip-flops, 156 of 156 multipliers, 161 of 208 block RAMs (release run on a1e08da, RTL of 89e3a7d) |
| Placed and routed on the full device, four seeds | met | release run on a1e08da: committed seed 5 and seeds 4, 7 and 8 routed in 3,228, 4,192, 4,425 and 3,840 s of router1 (picture of seed 5 in `runs/flow/placement.png`). Place and route 9 on 5067048 gave the same results, and there seed 6 also passed while seeds 1 to 3 and 9 to 12 were stopped in router1 (`runs/flow/place-and-route-9.rst`). Earlier: 89e3a7d seeds 2, 4, 5, 6 and 7, 60670a9 five of thirteen seeds |
| Canceller clock 122.88 MHz, solver 92.16 MHz, control 61.44 MHz, hold | met on three of four seeds | release run, seed 5 (committed): clk_cxl 125.88 MHz (+0.19 ns), clk_slv 93.11 MHz (+0.11 ns), clk_ctl 80.94 MHz, clk_txfwd 517.06 MHz, hold 0.32 ns or more from the routed SDF, every receive, reference, PLL and oscillator clock passes, and `flow/endpoints.py` finds no endpoint over its bound. Seed 4: 125.39, 94.15, 83.49 MHz; seed 7: 123.75, 99.40, 79.40 MHz, both passing every clock. Seed 8 misses clk_cxl at 117.21 MHz (-0.39 ns, one 51-column route in the tick logic of `rx_align`). `flow/seeds.py` passes the four. Place and route 9 on 5067048 gave the same figures (`runs/flow/place-and-route-9.rst`). Earlier: 89e3a7d seed 7 met every clock but failed the sampler crossings; 60670a9 97.89 to 116.66 MHz; b90dbe4 99.04 to 107.12 MHz |
| Every clock crossing listed, synchronized and bounded | met | `flow/timing.py` follows every endpoint to its launch flops and accepts only synchronizers, OR-ed resets, `async_reg` captures, held data, dual-clock RAMs, related PLL clocks within their edge bound and listed quasi-static settings. All 2,210 crossing endpoints pass on seeds 4, 5, 7 and 8 in the release run, the arrival samplers at 0.85 to 0.97 ns against 2.03 ns; on 89e3a7d three to five samplers per seed had missed (up to 3.92 ns) |
| Units alone, a third above their clock | canceller and guard met, solver met on three of four seeds with the look-ahead core only | release run: canceller 166.03, 169.61, 170.47 and 164.61 MHz on seeds 1 to 4 at 24 taps against 164 (the figures of bad9fd2, `runs/canceller/ooc_timing.rst`); guard 178.16, 169.92 and 170.94 MHz against 164 (those of 90fff44, `runs/guard/ooc-timing.rst`); look-ahead solver core 130.21, 131.22, 123.41 and 117.00 MHz against 123; the serial core of the image 102.75, 101.11, 100.03 and 99.10 MHz (`runs/solver/ooc-timing.rst` for earlier commits) |
| Bit-exact model with the tap count as a parameter | met | `make model-test` (`doc/model.rst`); solver unit benches against the serial and the look-ahead sweep |
| ERLE of 30 dB within 20 ms, reconvergence within 10 ms after a 6 dB step | not met after three attempts | second campaign with the step-size schedule (word 0x5CBA), two signal draws per case: 17 of the 20 runs with a bulk delay of 40 samples or more meet all three segments, for 24 and for 26 taps; every case with a bulk delay of 24 or less misses, at or under its closed-loop bias bound (`runs/model/targets-second-campaign.md`, cause in `runs/model/convergence-cause.md`). It ran first on the look-ahead sweep, and every case kept its verdict on the serial sweep of the image, which `make model-release` in the release run repeated to the same tables |
| Start-up after a path restart within 20 ms | met on the model for bulk delays of 40 or more | every restart of the ten long-delay cases at 24 taps within 9.20 ms, floor 31.0 dB or more (serial sweep, release run); at 26 taps on the look-ahead sweep only, within 16.40 ms, floor 30.9 dB or more (`runs/model/targets-second-campaign.md`) |
| Closed loop at the pins, bit-exact to the model | met in simulation | `make sim-closed-guard` on the RTL of eb5c315 (short run); `make sim-closed-full` in the release run, with the figures of 61ff452: 307,851 samples per path at D_b = 8 and 40, no sample off the model's closed loop or the guard model, 15.360039 MS/s at the receive and transmit pins, a planted feedback tap caught (`runs/tb/closed-loop.rst`) |
| Pin-to-pin latency at most 0.5 us and constant across resets | met in simulation | 372.3 to 380.5 ns at lock and after every reset, 487.8 ns at the wander limit before a slip (`runs/io/alignment_restart.rst`) |
| Mute within 16 samples of a stopped receive clock, rejoin | met in simulation | `clock_stop` case (`runs/tb/top-level.rst`) |
| Every port on its pin, bank and I/O standard | met | `make pins pins-check` against the Trellis database |
| Timing budget of each external interface | written, with assumed figures | receive, transmit, host SPI and flash in `doc/interface.rst` (Timing budgets), with the routed pad-to-IOLOGIC delays of seed 1 of a293973, which the committed seed 5 of 5067048 repeats on every lane |
| Line coverage of 90% | met | 2,750 of 2,801 RTL lines, 98.2% (`make coverage` in the release run) |
| Four-state run, no unknown control output after reset | met | `make sim-x` in the release run |
| Smoke test on the synthesized netlist | met | flattened netlist that the release run placed: traffic and host reset cases, every pin record and register access equal to the RTL's from power-up; a copy with one transmit output inverted fails (`make sim-gate-flat`, `make sim-gate-flat-planted`, `runs/tb/netlist-smoke.rst`) |
| Dual-boot flash image with golden fallback | met on the boot model | the boot model boots the field slot, falls back to the golden slot on a corrupt, cut-short or interrupted field image and boots nothing when both fail, 17 cases on a stand-in image in CI, and on the bitstream of the committed seed 5 in both slots (`make release-image` in the release run; earlier on d0bf500, `runs/ctl/image.rst`); the flash engine refuses writes at or above the golden address (`make ctl-sim`) |
| Bitstream | met | `make pack` in the release run wrote `repeater_top.bit` (1,843,372 bytes, `ecppack --compress`, SHA-256 d421e989...e48dee, the same as in place and route 9) from the committed seed 5 after `flow/seeds.py` passed it; it was never loaded |
| Planted bugs caught | met | all four active rows caught (rows 1 and 3 by canceller-sim and guard-sim after they followed their rewritten lines), two rows equivalent (`make mutants`) |
| CI within twenty minutes | passes, not within twenty minutes | 30 passed and 0 failed on clean clones of 0ad94b8 and 95a05d3 with an empty HOME and only the system PATH, in 2,094 s at low priority beside the field sign-off run of 8cb01b6 and in 2,015 s beside the seed screening and the first sign-off attempt, mutants the longest at 2,085 and 2,008 s; 30 passed and 0 failed on a clean clone of 6b6cc46 with an empty HOME and only the system PATH in 1,532 s with no other run beside it, mutants the longest at 1,524 s (it starts first and runs beside the other targets, so it sets the time); 30 passed on a clean clone of 6866bad with an empty HOME and only the system PATH in 2,654 s beside twelve field place-and-route seeds and then the field sign-off run, mutants the longest at 2,646 s; 30 passed on a clean clone of 75c6889 in 1,712 s beside `make field-upgrade` and one place-and-route seed, and on a clean clone of 44b922e with an empty HOME and only the system PATH, in 1,927 s beside four field place-and-route runs, mutants the longest at 1,921 s; on 87b740c mutants failed (row 3 not applied, its anchor line had changed), mended in f886981. 29 passed, 0 failed and sim-field-freeze as the one known miss on clean clones of d82ddd5 and 8b1643d with an empty HOME and only the system PATH, in 1,412 s beside `make field-upgrade` and 1,656 s beside the field sign-off run, mutants the longest at 1,407 and 1,648 s; the same on clean clones of eb3e7e8 and f399ad5 in 1,991 and 1,986 s beside six to ten field place-and-route runs; 27 passed on ebf6ad9 in 824 s beside the field runs; 26 passed on 8159c68 in 898 s, and on 4b50e23 in 688 s, and on c9cec38 in 629 s, and on 7c9a6c7 in 623 s beside the field sign-off run (`runs/tb/top-level.rst`); 22 passed in 483 s on a clean clone of a1e08da for release 1.0 |

Field image (26 taps), from the `make field-full` run on a clean clone of
8cb01b6 unless a row names another record (`runs/flow/field-cleared.rst`):

| Requirement | State | Figure and run |
|---|---|---|
| Golden image untouched | met | the `golden` job extracted a1e08da, rebuilt its bitstream and found SHA-256 d421e989...e48dee, as on every earlier rebuild; `make field-image` refuses a golden slot that differs (seen failing on a wrong hash in CI, `field-image-test`) |
| Whole design at 26 taps, real pins and I/O cells | built, fits | 71,843 LUT4, 58,876 flip-flops, 74,873 of 83,640 logic cells (90%), 156 of 156 multipliers, 187 of 208 block RAMs; CI packs it with the LPF (`make fit`) |
| Placed and routed, every clock and hold on the committed seed and one other | not met | no seed of 8cb01b6 passes. Committed seed 1: reached the limit of 10,800 s with 40 overused wires left in router1 (8,438 s). Routed to the end in the screening clone of a85d23c (same netlist): router1 7,953 s, clk_cxl 125.99 MHz (+0.20 ns), clk_slv 95.52 MHz (+0.38 ns), clk_ctl 93.14 MHz, every receive, reference, PLL and oscillator clock, hold 0.36 ns or more, 1,346 crossings pass, but `clocks.gate[0].enable_settled` is over its half-period bound (4.19 ns against 4.07 ns; picture in `runs/flow/field-cleared.png`). Seed 14: clk_cxl 110.17 MHz and clk_slv 89.31 MHz, 28 endpoints over their bound. Seed 3 reached the limit of 10,800 s in router1 and seed 13 in strict legalisation, where seeds 2 and 4 to 12 of this netlist also stayed. The last passing layout is seed 5 of 08cff3a, before the FREEZE change (`runs/flow/field-snap.rst`) |
| Dual-boot image with the field image at 0 and the golden image | not rebuilt | the run of 8cb01b6 packed no field bitstream, so it wrote no image. On 08cff3a, before the FREEZE change, the field bitstream of seed 5 (1,929,315 bytes, SHA-256 230fbf09...e1f353) at 0 and the golden bitstream at 0x400000 and 0x800000 passed 17 boot cases (multiboot SHA-256 43c4aa3b...500273), and `make field-upgrade` sent all 9,225 pages of its field slot through the flash engine of the release control block (37 erases), the upgraded flash booting the field slot with the golden slot, its spare and the jump table unchanged (`runs/flow/field-snap.rst`) |
| BUILD reads 26 and field, 24 and golden | met in simulation | 0x0000011A and 0x00000018 read over the host port in `make ctl-build-reg` and in the top-level testbench at each tap count |
| Full-length and closed-loop runs at 26 taps | met in simulation | `sim-full` bit-exact at 15.360039 MS/s, `sim-closed-full` at D_b 9 and 40 bit-exact to the model's closed loop with the 26-lag guard and no clipped sample, `sim-closed-wander` with no echo due before its frame has left |
| Line coverage, four-state run, netlist smoke test | met | 2,875 of 2,936 lines (97.9%); `sim-x` passes; the flattened field netlist matches the RTL from power-up and its planted copy fails |
| Units alone at 26 taps | canceller and guard met, solver missed | canceller 175.65, 170.94, 171.26 and 167.06 MHz against 164; guard at 26 lags 174.25, 173.85 and 175.50 MHz; serial solver 100.11, 100.09, 100.92 and 97.49 MHz against 123 |
| Convergence campaign at 26 taps | not met | `model-field` on 8cb01b6: 14 of the 20 runs with a bulk delay of 40 or more meet all three segments (17 at release 1.0; c12 misses on both draws, c15 on signal seed 2000, c05, c08 and c18 on 3000), none with 24 or less; 13 of 40 runs clip 245 transmit samples in all, 228 of them in c17 (D_b 9, 225 on signal seed 2000 against 59 and 70 on 08cff3a; not analysed); every restart within 10.53 ms. On 08cff3a 15 of 40 runs clipped 149 samples and every restart was within 10.40 ms, the c17 bursts being growths in RUN that no look catches (`runs/model/field-clipping-c17.md`) |
| Shortest bulk delay made safe | met in simulation | BULK_DELAY clamps at 9; `make sim-closed-wander` and its short copy in CI pass (`runs/tb/closed-loop.rst`) |
| Guard protection in every state | partly met | 733 of 1,188 model cases pass on a85d23c against 194 of 1,130 on the release model (`runs/guard/freeze-cleared-taps.rst`, `runs/guard/protection-cases.md`); in the top-level testbench at 26 taps `guard_lag25`, `guard_freeze`, `guard_freeze_below`, `guard_freeze_short` and `guard_freeze_mid` pass on a85d23c; known issue 8 |
| Guard of about 2,000 per path | not met after three changes | 4,039 per path with 2,739 flip-flops in the field synthesis of 8cb01b6, at 26 lags (3,782 and 2,672 on f399ad5); 3,809 per path (LUT4 plus two per CCU2C) with 2,681 flip-flops alone at 24 lags (`runs/guard/area-redesign.rst`) |

## Known issues

Each item has its reason. A target that is missed stays listed with its best
figure.

1. The routed margins are thin. On seed 5 clk_cxl keeps 0.19 ns (schedule
   settings path, guard look counter) and clk_slv 0.11 ns (the serial solver's
   loop multiplier); seed 7 keeps 0.06 ns on clk_cxl, and seed 8
   misses it by 0.39 ns behind one route of 2.61 ns across 51 columns in the
   tick logic of path 0's `rx_align`, which the pinned `phase_vec` at the pad
   stretches towards the canceller. The field sources put a register after
   `phase_sync` there at no cost in latency (cdaf3c1). On the two field seeds
   that routed at 8159c68 no `rx_align` endpoint is among the 20 worst of
   clk_cxl. Closure took eight
   rounds: a floorplan that keeps each path's multipliers together (b90dbe4,
   99.04 to 107.12 MHz), the handoff and sampler fixes (9acc0fd), the rewritten
   guard (a293973), the registered step size (d0bf500), the registered
   schedule settings (eb5c315, 110.02 and 114.39 MHz), the shortened paths with
   the cluster step (60670a9, 97.89 to 116.66 MHz), the two-register step-size
   candidates (89e3a7d, seed 7 at 125.98 MHz with every clock met but four
   samplers over their bound) and the pinned samplers (5067048). Router1 took
   89 to 116 minutes on the four seeds of 5067048, and 54 to 74 minutes in the
   release run, with the same results. Of the eight seeds run
   beside them, seed 6 closed after 152 minutes and seven were stopped in
   router1 after 108 to 217 minutes, two of them with fewer than 1,000 arcs
   left (`runs/flow/place-and-route-9.rst`).
2. The solver loop of the image is the serial Gauss-Seidel step, whose
   multiply and add share one clk_slv cycle (about 10 ns). The look-ahead loop
   that gives each a cycle of its own is built (`solver_core`, behind the
   `LOOKAHEAD` parameter of `solver_path`), bit-exact with its sweep and at
   123 MHz alone on three of four seeds (130.21, 131.22, 123.41 and 117.00 MHz
   in the release run), but it takes about 3,000 LUT4 more per
   path, and with it the design needs 84,876 of 83,640 logic cells. The image
   therefore keeps the serial core, which meets clk_slv on the routed device
   with 0.11 to 0.90 ns to spare on the four seeds of 5067048 (item 1).
3. The units are over the requirement's estimates. In release 1.0 per path the
   canceller takes 6,101 LUT4 against 5,000, the serial solver 4,855 against
   2,600 and the guard 4,094 against 900 (synthesis of the release run,
   `runs/flow/release-run.rst`). In the field image at 26 taps the canceller
   takes 6,601, the solver 5,464 (its normalization products in LUTs, item 4)
   and the guard 3,781 (field synthesis of the `make field-full` run on
   811a2a7). The guard's aim of about 2,000 is missed after three changes
   (4,115, then 3,827 with the transmitted sample correlated, then 3,809 with
   2,681 flip-flops instead of 3,154): multiplier B and its operand selects
   take 570 of it, and the twelve real products of each sample do not fit the
   eight slots of its one MULT18X18D (`runs/guard/area-redesign.rst`). The
   guard alone reaches 168.21, 169.84 and 170.74 MHz on seeds 1 to 3 at
   8d020b6.
4. Multipliers: 23 per canceller (25 at 26 taps) against 22 (24) in the
   architecture, because the error loop and gain need a fifth multiplier in the
   current schedule. At 24 taps the solvers take the eight spare multipliers
   for their normalization products, so the image uses all 156. At 26 taps
   those products would need 164 multipliers, so the field image builds them in
   LUTs, about 2,500 LUT4 for the four solvers, and still uses all 156. The
   four-multiplier error loop sketched in the canceller document would free
   four and moving the guard's multiplier into the canceller's free slots the
   other four; neither was built (runs/solver/area-3.rst).
5. The convergence targets are missed after three attempts. In release 1.0,
   with the step-size schedule, 17 of 20 runs with a bulk delay of 40 or more
   meet all three segments. c12 (D_b 40, half load) misses on both draws,
   because the closed-loop bias of its half-loaded signal follows the memory of
   the update and none of the schedule words tried leaves it a margin. c15 (D_b
   480) misses its start on one draw after a correlation trip of the guard at
   17.4 ms at 37 dB of ERLE, which is probably a false trip on the wanted
   signal. Every case with a bulk delay of 24 or less stays at or under its
   bias bound (22.6 dB at D_b = 8, 25.3 dB at 12, 29.5 dB at 24), and there the
   half-loaded cases c00 and c04 fell to about 0 dB after a guard cut, because
   FOLLOW held k_mu at 0. On the field sources at 26 taps (`make model-field`
   in the field sign-off run, `runs/flow/field-run.rst`) only 14 of the 20
   long-delay runs meet all three segments (c12 misses on both draws,
   c03, c05, c09 and c15 on one), none with 24 or less, and 13 of 40 runs clip 28 transmit
   samples in all, so the campaign is not free of clipping (item 28). The
   change of the guard and of the schedule together lost three long-delay runs,
   and which of the two did was not separated.
6. The second campaign ran first on the look-ahead sweep, which is not the
   sweep of the image. Both seeds were rerun on the serial sweep of the image
   and every case kept its verdict (`runs/model/targets-second-campaign.md`).
   The restart was run on one signal draw only.
7. With a step size below one, the GSFAP update diverges on OFDM with deep
   spectral nulls unless delta loads the diagonal. The loading is absolute,
   so its effect depends on the transmit level.
8. The guard's protection is incomplete. In the field sources 733 of the 1,188
   model cases of `make guard-protection` pass on a85d23c
   (`runs/guard/freeze-cleared-taps.rst`), against 194 of 1,130 on the
   release model (`runs/guard/protection-cases.md`). Fixed there: ROUNDS is
   clamped to 8 to 10, no cut raises the gain, the transmit limit restarts its
   meter after a cut, the isolation estimate covers every lag of the canceller
   (26 in the field image), and FREEZE holds the whole first pass of a leak,
   averages its reference before any echo can return and, with cleared taps,
   arms below every first pass that the model drew. On the model (500 draws
   per line) every start 10 and 13 dB above the isolation is cut by u + 2T,
   or by u + T + 14 below T = 14 (`runs/guard/freeze-cleared-taps.rst`). With
   cleared taps no threshold also keeps the stable starts: 496 to 500 of 500
   starts 10 dB below the isolation are cut behind D_b 9 to 31, 69 to 176 of
   500 OFDM starts from 32 to 63 and 0 to 3 from 64 on. A cut start holds its
   gain until the first isolation estimate and ramps back from there, so 6 of
   10 shared-loop start-ups at D_b 9 end 1.0 to 11.5 dB below the target after
   60,000 samples, and the model test of a start from zero taps ends at 6,848
   of 25,600 (listed misses). The test reads an empty estimate as cleared
   taps, so after a slip or rejoin of a path whose learned leak starts at a
   later lag the first decisions of FREEZE also take that threshold and cut
   a stable path behind a short bulk delay: with the canceller frozen at the
   path, D_b 9 and the first tap at lag 3, 5 of 8 slips were cut against 1 of
   8 before (`tb/unit/guard/freeze_slip.py`). A patch that also requires the
   clear of a path reset or bulk-delay change with no adaptation since
   (`runs/guard/freeze-clear-gate.patch`, for e7e4b01) passes `guard-sim`,
   `guard-sim-field` and `model-test` and cuts 1 of 8; it is not in the RTL,
   since the field sign-off ran without it. Of the 216 onsets in FREEZE
   after a start at the target with cleared taps, 214 are cut before they
   clip (183 before); two clip one sample. In RUN a slow growth near the
   gain cap at D_b 9 that does not lie along the echo estimate escapes the
   looks, since each round of eight looks snaps the slow meter up by about
   5 dB, and it clips until the next isolation estimate (c17 of the field
   campaign, 59 and 70 samples on 08cff3a, `runs/model/field-clipping-c17.md`;
   225 and 3 on 8cb01b6, not analysed). The fast trip acts only on a
   rise along the echo estimate, so a new reflector at a tap where the settled
   path has little energy, or with cleared taps in RUN, is cut only by the
   next isolation estimate and clips first (cleared taps 0 of 216, tap 8 in
   RUN 0 of 24). At -15 dBFS the first pass of a +10 dB leak reaches the rails
   at s or s + 1, before any decision can act on s + 2. The isolation estimate
   correlates with the canceller's own regressors, so a reflector just outside
   the window reads at the floor. Below full load the wanted signal still trips
   or cuts a converged path (0 of 32 hold the gain), and at full load two of
   eight seeds trip. After a step the
   transmit limit overshoots for about 1,100 samples, and 5 of 16 limit runs
   end just outside 1 dB. The step bound of s + 12 is missed on two of six
   seeds with the loop at nine samples. No unit case reaches a look where the
   share test alone decides. The protection cases run on the model with a
   frozen canceller only; the RTL runs `guard_lag25`, `guard_freeze`,
   `guard_freeze_below`, `guard_freeze_short` and `guard_freeze_mid` in the
   top-level testbench and the unit case `freeze`. These come from the review
   of the field guard (`doc/design_review.rst`, rows 29, 31, 35, 60 to 73, 80,
   81, 84 and 88).
9. The look-ahead core saturates w1 and w2 at 18 bits, which strongly coloured
   input with a small delta reaches (up to 36,434 LSB off the exact sweep),
   and differs from the exact sweep by up to 8.5 LSB on some streams without
   saturation. At the release delta of 2^30 w stayed below 13.3 bits. The
   core is not in the image.
10. Release 1.0, the golden image, clamps BULK_DELAY at 8. There the echo of a
    frame can be due before its last bit has left the pins after early wander
    (1,712 of 1,943 echoes on path 0 in `make sim-closed-wander` of release
    1.0). The field sources clamp at 9, derived in the latency document from the
    last bit, and `make sim-closed-wander` and its short copy in CI pass there
    (`runs/tb/closed-loop.rst`). The shortest-delay campaign cases at 9 miss as
    at 8 (`runs/model/shortest-bulk-delay-9.md`).
11. nextpnr models the pads without delay and the primary clock network as
    0 ns, so the routed receive and transmit figures only show that every lane
    sits in the IOLOGIC beside its pad on its own port's clock. The insertion
    delay of each receive clock in silicon is assumed, and `INPUT_DELAY`
    (the DELAYG taps that match it) is 0. The latency bound of 61 cycles has
    no margin beyond the assumed one cycle of pad and clock-tree delay.
12. The ECP5 primitives that yosys ships only as blackboxes (IDDRX1F,
    ODDRX1F, EHXPLLL, OSCG, DCCA, DELAYG, USRMCLK) are simulated with
    behavioural stand-ins under `tb/`, and so are MULT18X18D and DP16KD in
    the netlist smoke test.
13. The boot model loads at most 4 MiB from each slot's start and does not
    model the PROGRAMN or REFRESH reload, SPI timing, flash read errors or
    encryption. The installed ecpmulti writes a jump table only with a third
    image, so the flash carries a spare golden copy at 0x800000. No planted
    fault removes the flash engine's golden-address comparison, so CI never
    shows that check failing; a one-off probe that tied it low failed 9 of the
    141 flash checks. A reset that cuts a page program on a byte boundary is
    caught only by the next verify.
14. Capture uses 1024 x 18 block RAMs instead of 512 x 36, with the same
    count of 128. Host interrupts come through the status crossing and can
    be up to 2 us late.
15. The two equivalent planted-bug rows were judged by reading the RTL, not
    by a proof.
16. nextpnr times every register of a MULT18X18D on its CLK0. The floorplan
    keeps each DSP slice on one clock and the crossing check fails on any
    register clocked otherwise, but nextpnr's own Fmax figures are only as good
    as that floorplan.
17. The field image does not close with the cleared-taps threshold. It packs
    into 74,873 of 83,640 logic cells (90%), and the static placer's strict
    legalisation stalls on ten of seeds 1 to 12 of a85d23c. In the sign-off
    run of 8cb01b6 no seed passes: the committed seed 1 reached the limit of 10,800 s with 40
    overused wires left in router1, and
    routed to the end in the screening clone it meets every clock (clk_cxl
    +0.20 ns) but `clocks.gate[0].enable_settled` misses its half-period
    bound (4.19 ns against 4.07 ns), 40 tiles from its gate buffer with no
    free flop site near it; seed 14 misses clk_cxl by 0.94 ns on a route of
    path 2's canceller `addend_re` across the die, and seeds 3 and 13
    reached the limit of 10,800 s (`runs/flow/field-cleared.rst`). Neither
    the gate enables nor `mute_hold` is bounded by the floorplan. On 6866bad
    (74,548 cells, 89%) six of seeds 1 to 12 left legalisation, the
    committed seed 5 closed with clk_cxl met by only 0.02 ns, seed 9 by
    0.29 ns, seed 4 met every clock but three enable flops of the PLL output
    gates missed their half-period bound (4.32 ns against 4.07 ns), seeds 3
    and 12 missed clk_cxl on routes from a path's `mute_hold` across the
    die, and seed 8 reached the limit (`runs/flow/field-snap.rst`). The field placement record found
    that stall from about 88% on (`runs/flow/field-placement.rst`). Before
    the FREEZE
    test the image closed on four of ten seeds of 7086510 (5, 1, 4 and 10,
    clk_cxl +0.44 to +0.66 ns, `runs/flow/field-signoff.rst`). On a failing
    seed a few routes of 2 to 13 ns cross the die, such as the tick logic of
    a path's `rx_align` (seeds 5
    and 7 of 09a7398), the canceller's transmit word (`other_im`) or its
    `cap_rh` reset (f83f571), which the floorplan does not bound. Router1
    needs 3,500 to 8,100 s on a seed that finishes beside other runs, and a
    seed that does not close can reach the limit of 10,800 s. Every field
    seed result before 7086510, including the closures of 50a8735 and
    f399ad5 (`runs/flow/field-floorplan.rst`, `runs/flow/field-mends.rst`),
    was one draw of the randomized string hashing in nextpnr's Python and
    is not repeated by a rerun; which part of the floorplan scripts depends
    on the hash order was not found. Five design changes went in before the
    mends: the smaller guard, the canceller and solver at 26 taps made
    smaller, the guard's histories and settings copies out of flip-flops,
    the handoff words and control stores in block RAM with the short chains
    in LUTs (`runs/flow/field-placement.rst`), and the floorplanned block
    RAMs and guards with the capture store stage and the one-chain rise
    test. The guard without its LUT multiplier B was built and kept
    bit-exact (467a762) but saved only 162 packed cells, so it is not in the
    image. The look-ahead core at 26 taps was timed alone on one seed
    (125.98 MHz). `solver_core` and `solver_serial` work only for TAPS from
    4 to 31, the guard from 1 to 31 and `control` up to 255; elaboration
    fails outside those ranges.
18. The crossing check bounds related clocks with the insertion delays, the
    setup time and an assumed skew of 0.15 ns per global clock, which was not
    measured. Hold within one global clock rests on nextpnr's zero-delay model
    of the global network (`runs/flow/hold-and-samplers.rst`). DELTA is read in
    clk_slv as a quasi-static setting, safe only because it may be written
    while the path is held in reset; the testbench asserts it.
    The arrival samplers met their 2.03 ns bound only after three failed
    attempts (boxes of 3 by 4 tiles at c0d62c2 and pad groups at d0bf500 made
    the static placer's final legalisation stall, and the cluster step of
    60670a9 found no tile for the falling-edge samplers). Since 5067048 the
    floorplan binds them to fixed tiles beside the receive clock pad before
    placement (`flow/sites.csv`), which ties the receive alignment's first
    registers to those tiles and the fixed rows of the LFE5U-85F: the row
    below the pads of paths 1 and 3 (Y46) has no logic, so their 270-degree
    sampler sits diagonally from the toggle. A pin change needs the table to
    follow.
19. Every word of the handoff entry below E (pi_0..3, rh_2..5 and g, nine
    block RAMs per path in the field sources, pi_0..2 in three at release 1.0)
    leaves the solver's block RAMs 4.25 ns after the clk_cxl edge and is
    captured by the canceller a cycle later.
20. The guard unit bench reads the guard's block RAM ports and estimate
    registers by name (`tb/unit/guard/guard_probes.vh`), so a rename in the RTL
    turns its probe checks into failures until the file follows. Its
    unknown-value check leaves out the block RAM output register and the
    registers that only copy it. Up to a293973 yosys had merged the guard's
    phase line with the canceller's; `flow/apart.py` now fails the synthesis
    if that happens again.
21. Canceller: the clamp of s at 35 and the 40-bit saturation of C are not
    reached by any case. Solver: 38-bit row sums and Q < 2^37 rest on bounds
    argued on paper (TAPS at most 32). `make solver-cells` checks the placed
    cells of both solver cores alone, those of the serial core's ports and row
    sums on every input value that each LUT and CCU2C pair can take, and fails
    on a flipped INIT entry of each (`runs/solver/cell-checks.rst`), while
    `make solver-sim` and the top-level benches run only their behavioural
    forms.
22. The canceller's state update floors a small negative eta word to -1 when
    E falls, and the next tap update applies it with a step 2^8 larger. In the
    model this gives misalignment dips of -27 to -32 dB after a burst end on 4
    or 5 of 40 seeds (`runs/model/lookahead-sweep.md`). Model and RTL agree.
23. The transmit serializer's reset flop samples a reset that rises
    asynchronously. If it goes metastable, the cut comes at the second or
    third edge, both after the mute; no run modelled this. The planted fault
    of the netlist smoke test ran on the flattened netlist of 60670a9
    (`make sim-gate-flat-planted`, caught on path 0), but
    `make sim-gate-planted` was not rerun on the hierarchical netlist.
24. The schedule takes its settings through a register, its step-size candidates
    take two registers each (since 89e3a7d), and between stages D its step-size
    register follows the registered stay candidate, so a write of MU_SHIFT or
    GAIN_TARGET reaches the candidates three clk_cxl edges later and the
    register between stages four edges later. A write in cycles 3 to 7 after the
    tick therefore mixes old and new settings for one sample, which the model
    does not follow. The unit testbench gives the settings four edges before the
    first tick and starts ticking three edges after a reset, but the receive
    alignment can tick in the first slot after a release (rows 69 and 70 of the
    design review).
25. yosys's ABC9 pass reports an abort of ABC's `&mfs` step (an assertion in
    `Abc_LitIsCompl`) on the whole design at eb5c315 and 60670a9, after ABC
    has written its mapped netlist; yosys reads that netlist and goes on with
    a warning, which the flow does not fail on. The flattened netlist smoke
    test of 60670a9 matched the RTL on both of its cases.
26. The pre-route cluster step (`flow/cluster.py`) can only use flop sites in
    tiles whose other flops share the moved flop's clock, reset and their
    modes. Since 5067048 it handles only the 16 clock-gate flops, and on the
    eleven seeds of place and route 9 that reached routing it moved none or
    two of them.
    The gate half cycles pass there where the placer put them (2.34 ns of
    4.07 ns at worst on seed 5). It moves flops one by one: on seed 10 of
    60670a9 it moved two flops of the clk_txfwd gate next to the DCCA and left
    the two that take them half a cycle later, which made that half cycle
    5.96 ns against 4.07 ns (item 27).
27. `flow/timing.py` takes each clock's setup figure from nextpnr, which
    gives the raw PLL clocks of the clock gates no insertion delay although
    they run on local routing. `flow/endpoints.py` adds those delays from the
    SDF and puts the rising-edge flop of the clk_txfwd gate 5.96 ns after its
    falling-edge source on seed 10 of 60670a9, against a half cycle of
    4.07 ns, where nextpnr passes the clock at 169.15 MHz. Since 7c69a66 the
    seed summary fails a run with any endpoint over its bound in that report;
    place and route 7 ran before that rule.
28. The step-size schedule of the field sources keeps FOLLOW at k_mu of 4 or
    more and does not restart on a trim near the target. The half-loaded D_b = 9
    cases c00 and c04 keep 9.4 dB or more instead of falling to about 0 dB, but
    no campaign draw is free of clipped transmit samples: 30 of 80 runs clip
    against 27 with the release rules, c11 and c14 at the end of a gain ramp,
    where the counter of the schedule runs between the rises of the gain word
    (`runs/model/schedule-after-cut.md`, on the guard model of release 1.0). The
    floor's derivation asks for 5 at half load, and rests on a premise that the
    review could not confirm (rows 66 and 67). The schedule alone reaches 145.75
    MHz out of context (`make schedule-ooc`, seed 1), its residual rise test
    being the worst path, as before the change (147.82 MHz).
29. The units alone keep less than a third of margin on some seeds. The
    canceller missed 164 MHz on one seed per tap count after the short
    compares of d31d224 (163.64 MHz at 24 taps on seed 1, 159.52 MHz at 26
    taps on seed 3), in logic that the change did not touch; since the
    entry-capture reset was registered (f399ad5) it meets 164 MHz on all
    four seeds at 26 taps (167.06 to 175.65 MHz). The guard missed 164 MHz
    at 26 lags on seed 3 (156.30 MHz) and at 24 lags on seed 1 (162.89
    MHz), on the route from the scale shift register to the shifter of the
    echo estimate; with its own copy of the shift it reached 166.61 to
    176.83 MHz on seeds 1 to 3 at both lag counts (9e19f19). With the
    FREEZE test of 44b922e it missed again on seed 1 at 26 lags (163.61
    MHz), on the path sequence into the FREEZE snap, whose compare followed
    the 11-bit hold count. The snap now takes that compare registered one
    cycle early (6866bad; `runs/guard/snap-count.patch` is the same change
    for 44b922e), and the guard reached 164.93, 172.21 and 179.18 MHz on
    seeds 1 to 3 at 26 lags. The cleared-taps threshold first pulled seeds
    1 and 2 below 164 MHz again; with the count's next value and its compare
    formed in cycle 5 and one threshold register, the guard reaches 174.25,
    173.85 and 175.50 MHz at 26 lags and 168.01, 175.81 and 177.78 MHz at
    24 lags (a85d23c, `runs/guard/ooc-26-timing.rst`; the field sign-off of
    8cb01b6 gave the same 26-lag figures).
    The spread between seeds (up to 14
    MHz) is larger than the margin (`runs/canceller/area.rst`,
    `runs/flow/field-signoff.rst`). Unit
    figures of the whole-design synthesis move by a few hundred LUT4 when
    another unit changes.
30. `make upgrade-test` in CI sends 63 of 7,532 pages of a stand-in image
    through the flash engine of the release control block and copies the
    rest into the flash model. `make field-upgrade` sent all 9,225 pages of
    the 26-tap field image of 50a8735, but it takes 21 minutes and runs
    outside CI and outside `make field-full`. The upgrade runs with clk_cxl held
    low, and the flash model programs and erases far faster than a real part.
    The BUILD check of the netlists reads the parameters in the yosys log, not
    the gates of the read path. `make golden` needs the release commit in the
    clone (`runs/ctl/image.rst`).
31. The wrap edge of the receive alignment is kept while 45 degrees from the
    arrival but replaced only when closer than 90 degrees, so a kept edge can
    sit 0.02 ns from the arrival with 0.25 ns of jitter. A second BULK_DELAY
    write within the pending window, the clamp of bulk_delay during reset, the
    reset values of the status words and the event kind after a slip that resets
    the path are not specified, and a quadrupled GAIN_TARGET blinds the steady
    test for about 228 samples (rows 68 and 71).
32. The field sources keep the control block's setting and status stores in
    block RAM (`runs/ctl/register-stores.rst`). A host read of either store is
    acknowledged a cycle later than before, the setting resend after a path
    reset takes 16 ns more (1,578 ns against the documented 1.6 us), and a
    status read that meets a status write from the crossing now returns the
    new word instead of the old one. The pins were compared with those of
    3c70c8c frame by frame in a one-off probe, which is not a CI check. The
    control block holds 3 block RAMs against the plan's 1, and the design
    187 against 149.
33. In the receive, control and clock sources and the step-size schedule,
    adders and compares of up to 8 bits are built in LUTs, where nextpnr
    would add a feed cell to each carry chain (`doc/flow.rst`). The canceller,
    guard and solver keep their chains, because mapped there the canceller
    alone lost 5 to 14 MHz and the guard 4 to 10 MHz out of context. The
    receive alignment's timing with the mapping rests on the whole-design
    runs alone, because `make io-timing` synthesizes its IO-only design with
    plain `synth_ecp5` (run L of `runs/io/io_timing.rst`, 180.57 MHz on
    clk_cxl at 8a97e25, without the mapping).
34. The step-size schedule takes its rise test at stage C as the carry out of
    `long_mean + (long_mean >> rise) - short_mean`, after one LUT level that
    reduces the three terms to two (50a8735). `make schedule-equiv` proves
    with sby that `mu_shift` equals that of the unit of 3df026e in every
    cycle, for any spacing of `tx_strobe`. The proof reads the sources with
    `read_slang` and synthesis with `read_verilog`. Alone, the schedule
    reaches 196.04, 177.21 and 195.08 MHz on seeds 1 to 3 (143.68 to 148.43
    MHz before; `runs/tb/threshold-store-memory-checks.rst`).
35. In the floorplan table one column range serves an instance's multipliers,
    logic and block RAMs, so a narrower block RAM region also narrows the
    multiplier region of that row. The block RAMs of a nested instance follow
    its own row of the table only, not that of an enclosing instance. The
    script finds instances only in netlists read with `read_verilog -defer`,
    as `flow/synth.tcl` reads them.
36. Release 1.0, the golden image, keeps five faults of its control block that
    the field sources mend: a read of any capture or flash register moves its
    block's pointer, writes to the read-only registers of those blocks leave
    ACCESS_STATUS[2] clear, ISO_MARGIN, TX_LIMIT and ALIGN_CFG keep all 32
    bits, a receive clock loss never triggers a capture armed with EXT_EN, and
    a FORCE that meets a strobe drops that sample. The host interface document
    (Release 1.0) gives the access order that works on both images, and the
    upgrade sequence writes FLASH_BUF_ADDR right before each page fill. The
    control tests of these rules print SKIP on the release control block.
37. The top-level post-check replays a logged clear and bulk-delay change on
    the sample whose tick carried them, one sample before the canceller takes
    them, so the captured e(n) of the muted event sample differs from the
    replay and the `bulk_delay` capture is compared on d(n) only
    (`runs/ctl/host-rules.rst`). The planted RTL faults of `make mutants` for
    the guard run `guard-sim` at 24 lags only, not `guard-sim-field`.
38. CI misses its aim of twenty minutes. On a clean clone of 6b6cc46 with no
    other run on the machine it passed 30 targets in 1,532 s, and `make
    mutants`, which starts first and runs its planted faults side by side,
    took 1,524 s of that (ctl-sim 760 s, upgrade-test 525 s). The targets
    were not shortened (`runs/tb/top-level.rst`).
39. The top-level testbench finds a path's first receive sample by its value
    among the last 24 samples sent. In three trial runs of 700 samples with
    the dense profile (D_b 32, 37 and 63) that lookup failed, the bench
    logged `tick_not_traced` with a hit count of 2, so the received value
    occurred twice in that window, and its stream compare was off by one
    sample. No committed case hits it, and it was not mended.
