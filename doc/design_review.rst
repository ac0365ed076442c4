Design review
=============

Each row is a concrete case worked through the architecture against the
requirements (rates, buffer depths, crossings, resources and pins). Rows 1 to
12 were fixed in the architecture before any unit was written, and rows 13 to
18 in the design. Row 19 comes from the top-level testbench and changed the
architecture. Rows 20 to 27 come from the reviews of the landed design and of
the routed runs, and rows 28 to 40 from the reviews of the redesigned guard and
of the look-ahead solver loop and from the synthesis that followed, and rows
41 to 47 from the routed delays of place and routes 4 and 5 and the guard's
timing alone, rows 48 to 57 from the routed delays of place and routes 6 to 8,
rows 58 to 74 from the field image: its guard and bulk-delay changes, the
review of the changed guard, schedule and latency documents, and its
placement, and rows 75 to 82 from faults of the closed field image in the
control block, the guard and the solver's cell checks. That review (rows 60 to 73) worked its cases on the documents
after the RTL of the changes had been written, not before. The last column
names the test or run meant to cover the case. Whether it ran and
passed is recorded in the verification document and the run records, not in
this table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - With taps one sample old (D_w = 1) the update ends after the next filter
       starts. With D_w = 2 the correction needs lag 5, and the error loop had
       no free slot.
     - high
     - D_w = 2. The solver computes lags 0 to 5, the entry carries rh_5, and
       the error loop has its own multipliers.
     - Model test of f + c against the FAP output in exact arithmetic.
       Canceller unit test, bit-exact against the model.
   * - 2
     - The sweep needs 40 real products and the solver had 72 slots for 74.
       The guard had 10 products on 8 slots.
     - high
     - 13 multipliers per solver, with the Newton step on a spare slot and
       the normalization in LUT multipliers. The guard uses one multiplier
       and LUT arithmetic.
     - Whole-design synthesis, multipliers per unit.
   * - 3
     - One multiplier row (52) under a band from bank 6 to bank 3 against 68
       needed by DL1 and UL1.
     - high
     - DL0 and UL0 cancellers on row 10, DL1 and UL1 on row 58, solvers on
       row 34.
     - Placement run, multipliers per row.
   * - 4
     - The guard compared the modelled isolation with G. At start-up w = 0, so
       the isolation read infinite, and after a 6 dB step the 64-sample
       decision acted after the output had clipped.
     - high
     - Isolation from the remaining coupling of e with x, gain held until the
       estimate is complete, a per-sample fast trip.
     - Guard model tests: start-up from zero taps, step caught before
       clipping. Guard unit test against the model.
   * - 5
     - After a path reset at full power the product store, which has no reset,
       subtracted 24 products that were never added, so r_0 stayed low and w
       diverged.
     - high
     - A path reset clears the sums and the store together. Adaptation stays
       frozen until the window has refilled.
     - Model test of a reset at full power. Solver unit test with a reset in
       mid-stream. Top-level path-reset case.
   * - 6
     - D_b reached the two solver-side domains at different samples, and even
       one sample of misalignment left the loop near +10 dB.
     - high
     - D_b lives in clk_cxl only. A change is a mode change at a sample index
       beyond the solver lead.
     - Model test of a bulk-delay change in traffic. Canceller unit case.
       Top-level bulk-delay case.
   * - 7
     - A write decoded just before a path reset was lost, and a toggle
       handshake reset on one side replayed a request.
     - high
     - Path-side crossing halves and setting copies are reset by the global
       reset only. Every setting is sent again before the path unmutes.
     - Control unit test of accesses around each reset.
   * - 8
     - The release followed visibility by 1 to 8 cycles, so late wander of a
       few cycles underflowed the buffer.
     - medium
     - Release two samples behind visibility. A slip realigns rx_align, and
       restarts the path only when the tick has to move (row 19).
     - Receive path unit test with wander. Top-level drift cases.
   * - 9
     - MISO launched on the synchronized falling edge of SCK appeared after the
       host samples it at 10 MHz.
     - medium
     - MISO is launched on the detected rising edge.
     - Control unit test, 10 MHz host at 48 SCK phases.
   * - 10
     - A toggle at rx_clk/2 gave false clock losses at some phases. A reference
       monitor clocked by the reference stopped with it.
     - medium
     - Toggle at rx_clk/4 with a 24-cycle threshold. The watchdog runs on
       OSCG.
     - Receive path unit test near coincidence. Clock and reset unit test
       with a reference stop. Top-level coincidence and reference-stop cases.
   * - 11
     - After unmute the first updates used p from an empty window.
     - medium
     - Adaptation frozen until the window has refilled.
     - Guard model test of the path sequence.
   * - 12
     - A solver started as soon as x existed could lead by 470 samples and
       overwrite handoff entries before they were read.
     - medium
     - Fixed lead K = 7 and a tag in every entry.
     - Tag assertion in the canceller unit test and the top-level monitor.
   * - 13
     - An uplink idles at noise and a phone starts. The residual rises 40 dB
       and a residual-power trip mutes the path, while a 6 dB feedback step
       raises it by only about 10 dB in the first round trip.
     - high
     - The fast trip uses the short-term correlation of e with x, normalized
       by both powers, and not the residual power alone.
     - Guard model tests: wanted burst keeps the gain, step caught before
       clipping at D_b = 8.
   * - 14
     - A Toeplitz matrix of the current lags becomes indefinite when a burst
       ends (``|r_1|/r_0`` above 3 at n = 24 after a 40 dB fall), and the sweep
       multiplies p instead of converging.
     - high
     - The matrix is built from stored past lags, R_ij(m) = r_(j-i)(m-i), and
       each row is normalized by its own delayed reciprocal.
     - Model burst-end tests. Solver unit test on the burst stream.
   * - 15
     - After a slip the path resumed at its previous gain while the ring still
       held samples two indices off, and retransmitted about 13 dB above the
       wanted signal.
     - high
     - After a slip, reset, rejoin or bulk-delay change the path is muted and
       frozen for D_b + 32 samples, then unmuted at the start gain and frozen
       for another D_b + 32.
     - Guard model test of the path sequence. Top-level drift-beyond case.
   * - 16
     - A detector on the 0 and 90 degree clocks reads arrivals at 100 and 350
       degrees the same, so the latency can change by a cycle between resets.
     - high
     - Four sampling phases, the wrap edge chosen far from the arrival and
       kept across resets.
     - Receive path unit test, five resets at each phase.
   * - 17
     - The elastic buffer accepted 13 samples of early wander before a slip,
       so the latency could reach 157 cycles with no flag.
     - high
     - Wander is tracked against the aligned position and a slip is declared
       before the latency limit. The minimum D_b follows from the largest
       latency accepted.
     - Receive path unit test at the wander limits. Top-level drift-limits
       case.
   * - 18
     - Control logic and setting copies ran on PLL clocks while the PLL was
       unlocked, and the global reset was not held until the first lock.
     - medium
     - Every PLL output passes a DCCA gate driven from the OSCG watchdog. The
       global reset is held until the first lock.
     - Clock and reset unit test with a reference stop and restart.
   * - 19
     - A relock after a slip or clock loss placed the first aligned tick 5 to
       7 cycles after the last one. The canceller, solver feed and guard kept
       their state across the short sample, and a path at -8000 ppm left the
       model 65 samples after its first relock and read stale handoff entries.
     - high
     - No tick before the first alignment. A relock that would move the tick
       restarts the canceller, solver and guard as a path reset does, so the
       coefficients are not kept then. The receive side, its wrap-edge choice
       and SLIP_COUNT are kept.
     - Receive path unit test of a relock with the tick moved and of the tick
       interval. Top-level drift-beyond case.
   * - 20
     - Lowering ROUNDS below the round in progress: the guard RTL wraps its
       10-bit round counter after 1,024 rounds and drops the block's lag sums,
       and the model never ended the block.
     - medium
     - The block ends when the round count has reached 2^ROUNDS - 1 or gone
       past it, at the last lag of a round, with the sums of all its rounds.
       The model has it (baaef07); the guard RTL does not yet follow.
     - Model test test_lowered_rounds_end_the_block_in_progress. Guard unit
       test (``make guard-sim``), a listed miss until the guard RTL follows its
       model.
   * - 21
     - The guard's estimate data registers are unknown until the first estimate
       restart.
     - low
     - Every register of the estimate takes its restart value as its reset
       value (guard document, Isolation estimate). In the model; the guard RTL
       does not yet follow.
     - Four-state run (``make sim-x``) on the guard RTL that follows the model,
       not yet run.
   * - 22
     - solver_core works only for TAPS up to 31, and control would cut TAPS
       above 255, with no error.
     - medium
     - Elaboration fails outside TAPS 4 to 31 in the solver and 1 to 255 in
       control, and for a flash golden address off its boundary (7f055f3).
     - ``make ctl-params``, with each value in and out of range.
   * - 23
     - A flash whose busy bit never clears hangs the upgrade.
     - medium
     - A busy time-out of 8 ms per program and 4 s per erase (assumed device
       figures) ends the command and sets FLASH_STATUS bit 7 (dbaa5bf).
     - ``flash_stuck`` case of ``make ctl-sim`` with a stuck flash model, and a
       planted fault with the time-out removed that the case catches.
   * - 24
     - A host reset or a reference loss cuts the transmit frame in flight, and
       the order of mute and cut was not stated.
     - medium
     - The transmit serializer takes the datapath reset one clk_cxl edge late,
       so the mute line is high a whole cycle before a frame is cut (1947c10).
       The interface document states what the transceiver sees at each reset
       (Transmit ports at a reset).
     - ``tb_tx_port`` of ``make io-sim`` with 32 resets and the planted
       ``plant_early_cut`` fault, ``make ctl-resets`` (``tb_reset_tree``, with
       the ``early_cut`` fault) and the ``ref_loss`` case of ``make ctl-sim``.
   * - 25
     - No test placed an access in the first cycle after each reset ends.
     - medium
     - Each reset is tested alone, in traffic and with an access in its first
       cycle, at the unit level where the top level cannot place it
       (verification document, Resets).
     - The tests named in the Resets table of the verification document.
   * - 26
     - The solver's handoff ``written`` flags were clk_slv flops read in
       clk_cxl outside the handoff RAM, and failed the crossing check on 32
       endpoints.
     - high
     - The tag flags are clk_cxl flops set when a sample enters the feed FIFO
       (c0d62c2).
     - Crossing check of ``flow/timing.py`` on the routed design: no failing
       endpoint on seed 4 of 9acc0fd.
   * - 27
     - The 270 degree arrival sample exceeded its 2.03 ns bound to its retiming
       flop on four of eight routed runs.
     - medium
     - The sample is retimed on the next clk_txfwd rising edge, with the
       latency unchanged (7358652).
     - Crossing check on the routed design: passes on seed 4 of 9acc0fd.
   * - 28
     - Guard redesign: a gain cut to zero never ramped up again. With
       GAIN_START = 0 the path stayed in RUN at gain 0, unmuted and adapting,
       with no alarm.
     - high
     - The isolation cap no longer depends on G, so an estimate without
       reference power lets a zero gain ramp up (25f69fa).
     - Model test ``test_zero_gain_ramps_up_again``, which fails on the
       earlier model, and ``make guard-sim``.
   * - 29
     - Guard redesign: the fast trip fires only when the rise of the residual
       lies along the echo estimate. A new reflector at taps 12 to 15 with a
       loop gain of +10 dB was not cut and clipped 22 to 42 samples later.
     - high
     - None in the field image either. A trip that sees a new reflector at
       any tap needs the correlation of the residual with the reference at
       every lag in each sample, 24 complex products against the guard's
       eight slots. Listed in the known issues.
     - ``model/tests/test_guard_protection.py`` (onsets in RUN at taps 0 to
       24, listed misses with their cut and clipping figures).
   * - 30
     - Guard redesign: the decision after a firing trip took L(ptl) before the
       snap was written, so it fired again and cut 33 dB instead of 16.5 dB.
     - high
     - The decision after a snap uses L(pts << 7) in place of L(ptl), in the
       specification, the model and the RTL.
     - ``make guard-sim`` (step, limits and settings cases).
   * - 31
     - Guard redesign: "acts by sample s + 9" was not a bound. Trips fired up
       to s + 9 and cut at s + 11, and at -15 dBFS 3 of 8 runs clipped.
     - high
     - The specification states the bound s + 12 with its arithmetic and the
       assumption T >= 8. The clipping figures are listed in the known issues.
     - Model step test over seeds 1 to 6 with the cut at s + 12 or earlier and
       no clipping. With the loop at nine samples (the clamp of the field
       image) seeds 4 and 6 cut at s + 14 and s + 13, both listed misses.
   * - 32
     - Guard redesign: the bank select advanced in the cycle of the first
       readout of the finished bank, so the two parts of lag 0 could come
       from different banks.
     - medium
     - Lag, round and bank advance in cycle 9 with the sample's address latched
       in cycle 8.
     - ``make guard-sim`` block RAM checks and ``rounds`` case.
   * - 33
     - Guard redesign: a strobe that arrived in a reset cycle passed the
       unreset input register and moved EVENT_INDEX.
     - medium
     - The strobe input register and the phase register are reset.
     - ``make guard-sim`` ``resets`` case, a path reset in each cycle of a
       sample with the tick right after.
   * - 34
     - Guard redesign: ISOLATION wrapped negative above 32,767, and the sticky
       flags, the mute_pin latency and the restart cycle were not specified.
     - medium
     - ISOLATION saturates, and the guard document states the other three.
     - ``make guard-sim``.
   * - 35
     - Guard redesign: the isolation estimate reads a band-limited wanted
       signal as coupling (gain 15 to 45 dB low at 7 to 30% occupied
       bandwidth), ROUNDS 2 to 6 with a 6 dB margin cut a cancelled path,
       nothing protects the path in FREEZE, the estimate takes 405 us, and
       the transmit limit overcuts to -23.7 dBFS.
     - medium
     - In the field image ROUNDS is clamped to 8 to 10, the transmit limit
       restarts its slow meter after a cut and waits 1,056 samples, and in
       FREEZE a rise above max(RISE, CUT_MIN) trips without the correlation
       test. The band-limited reading and the 405 us are not changed and
       stay in the known issues.
     - ``model/tests/test_guard_protection.py`` (partial load, ROUNDS,
       transmit limit and FREEZE cases, the misses listed with their
       figures), ``make guard-sim``.
   * - 36
     - Guard redesign: the documented test settings differ from the field
       values, a cut of 1 or 2 raises the gain by one LSB, the cut priority
       was not stated, and the 35-bit lag-sum add sits between the block RAM
       output and its write port.
     - low
     - The guard document gives the field values and the priority. The
       lag-sum add was not a worst path. In the field image every cut carries
       a bias of two, so no cut raises the gain.
     - ``make guard-ooc`` on three seeds (``runs/guard/ooc-timing.rst``).
   * - 37
     - Look-ahead solver: with samples more than six cycles apart, the second
       multiplier group read a partial row sum instead of pi_2(m-1).
     - high
     - pi_0..3 are held in registers, and the adder outputs are taken directly
       only when the last sample was exactly six cycles before.
     - ``make solver-sim-lookahead`` (``gaps``, ``phase`` and ``jitter``,
       which must see seven-cycle spacings).
   * - 38
     - Look-ahead solver: the scaler's shift range was not given, and the
       serial clamp at -17 gives sc = +-1 where the model gives 0. The reset
       did not clear the loop state, and five coefficient words live longer
       than six cycles.
     - medium
     - The scaler clamps dE to -18..18, the reset clears the pi registers, and
       the long-lived words are copied forward (468 flip-flops).
     - ``make solver-sim-lookahead`` (``tail``, ``burst``, ``midreset``,
       ``reset`` and every back-to-back case).
   * - 39
     - Look-ahead solver: w1 and w2 saturate at 18 bits on strongly coloured
       input with a small delta, and the sweep differs from the exact one by
       up to 8.5 LSB without saturation on some streams.
     - medium
     - None. At the release delta of 2^30 w stayed below 13.3 bits. Listed in
       the known issues.
     - None yet.
   * - 40
     - The look-ahead solver takes about 3,000 LUT4 more per path than the
       serial one. With it the whole design needs 84,876 of 83,640 logic
       cells and does not place.
     - high
     - The image builds the serial core (``solver_serial``). The look-ahead
       core is kept behind the ``LOOKAHEAD`` parameter, bit-exact with its
       sweep.
     - Whole-design synthesis and placement, and ``make solver-sim`` and
       ``make solver-sim-lookahead``.
   * - 41
     - The schedule changes the step size with every tick, and the canceller
       formed its rounding constant and overflow mask from the schedule's
       combinational step size in the tick cycle. Routed, that path took
       12.17 ns against 8.14 (place and route 4, seed 1).
     - high
     - The schedule holds its step size in a register, chosen at stage D
       from three values formed at stage C, and the canceller forms the
       constant and the mask a cycle after the tick from ``k_ahead``, before
       their first use at phases 10 and 15.
     - ``make schedule-sim``, ``make canceller-sim``, ``make sim`` (schedule
       case) and ``make sim-closed-guard``, bit-exact; the next place and
       route.
   * - 42
     - The canceller's ring address took the guard's ``bulk_delay`` through
       the clamp and the subtraction in one cycle: 8.83 ns routed.
     - medium
     - A copy of the clamped delay one cycle old. The guard writes
       ``bulk_delay`` on the edge that starts the tick cycle and holds it
       for eight cycles, so the copy is the same word at phase 7. Before the
       first tick it follows the host setting one cycle late.
     - ``make canceller-sim``, ``make sim`` (bulk_delay, path_reset and
       host_reset cases); the next place and route.
   * - 43
     - The guard's residual and estimate shared one shifter pair, whose
       select reached 38 multiplexers through 3.45 ns of routing: 9.82 ns
       routed to ``er``. Its cut-gain shifter was shared by three words, so
       the correlation pick, the last signal of cycle 9, ran through the
       whole shifter (8.45 ns routed, and the slowest path of the guard
       alone).
     - medium
     - A shifter pair each for the residual and the estimate. Each cut word
       has its own shifter; both cut gains are registered in cycle 9 and the
       registered pick selects between them in cycle 10.
     - ``make guard-sim``, ``make sim-closed-guard``; guard alone on three
       seeds; the next place and route.
   * - 44
     - The arrival samplers were placed wherever the placer put them, up to
       50 columns from the toggle that they sample, and three of them
       exceeded their 2.03 ns bound (place and route 4, seed 1).
     - high
     - The samplers take a toggle flop of their own (``arrival_toggle``).
       The floorplan's pad groups can keep that flop, the four samplers and
       their retiming flops beside the receive clock pad, but with them the
       static placer's final legalisation stalled on the whole design, so
       they are off and the bound is left to placement.
     - ``tests/flow/test_groups.py`` (a group lands in its box; a group that
       matches no cell stops the flow), ``make io-sim``; the crossing check
       of every routed seed.
   * - 45
     - yosys merged the guard's phase line with the canceller's, since both
       are shift registers of the tick with the same asynchronous reset.
       ``keep`` on the reg does not stop that merge. One canceller flop
       (``first_filter``) drove 297 loads, most of them in the guard.
     - high
     - The guard's strobe register and phase line take a synchronous reset,
       which makes them flops of another kind. ``flow/apart.py`` checks after
       every synthesis that the 16 flops stay in the guard and load nothing
       outside it.
     - ``tests/flow/test_apart.py`` (fails on a merged pair, passes on a
       synchronous-reset pair), ``make synth``, ``make guard-sim``,
       ``make sim`` (resets).
   * - 46
     - The guard's LUT multiplier negated its last Booth row with a carry
       chain in front of the adder chain of its first stage: two chains in
       one cycle, the slowest path of the guard alone once the cut-gain pick
       was registered.
     - medium
     - -a is registered with the operands, so the last row selects a
       registered multiple.
     - ``make guard-sim`` (the product check and its planted flip); guard
       alone on three seeds.
   * - 47
     - On seed 6 of place and route 5 every clk_cxl endpoint over 8.14 ns lay
       in the step-size schedule: the MU_SHIFT word came from the host
       registers across the die straight into the step-size candidates
       (10.66 ns), and the octave count of the gain fed ``below`` in the
       cycle of tx_strobe.
     - high
     - The schedule registers its settings, its target and both octave
       counts. A settings write reaches the step size two edges later, and
       the unit testbench gives the settings two edges before the first tick.
     - ``make schedule-sim``, ``make sim`` (schedule case),
       ``make sim-closed-guard``; place and route 6.
   * - 48
     - On seed 5 of place and route 6 the step-size register still took the
       whole step arithmetic between stages D (settings, adder, compares and
       subtractor, 8.74 ns), and stage D held the level adder, the dwell bit
       select and the counter increment in series (8.08 ns).
     - high
     - Between stages D the register takes the registered stay candidate.
       The climb and dwell tests are registered at stage C. A settings write
       reaches the register between stages three edges later; the unit
       testbench gives the settings three edges before the first tick and
       two edges between a reset's end and the first tick.
     - ``make schedule-sim``, ``make sim``, ``make sim-closed-guard``;
       place and route 7.
   * - 49
     - The capture trigger of a path (guard mute with a tick, or clock loss)
       crossed the die into the capture unit's recorder state through three
       more LUTs (8.57 ns, seed 5).
     - medium
     - The path registers the trigger. It arrives one cycle after the tick,
       three cycles before the tx_strobe of the same sample, so the trigger
       sample is unchanged.
     - ``make sim`` (capture and mute cases), ``make ctl-sim``; place and
       route 7.
   * - 50
     - The receive alignment compared the two half counts of its histogram
       into the synchronous reset of its peak register (9.09 ns, seed 1).
     - medium
     - The compare has a register of its own. The choice pipeline is six
       stages long and is ready one edge before the settle count reaches 6.
     - ``make io-sim``, ``make sim`` (alignment cases); place and route 7.
   * - 51
     - The guard's logarithm chose the leading nibble by a priority chain ten
       LUTs deep (8.95 ns, seed 1), and the serial solver found its exponent
       by a priority chain over 40 bits, 14 LUTs deep (11.07 ns, seed 5).
     - medium
     - The nibble is chosen by a tree of four 2:1 levels; the serial solver
       takes the leading-one search by bytes that solver_core has. A bounded
       equivalence check of the old and new logarithm over six cycles from
       zero found no difference.
     - ``make guard-sim``, ``make solver-sim``; place and route 7.
   * - 52
     - Multiplier B of the guard negates its multiplicand in the cycle that
       selects it, and the select came from the shared phase line through
       3.44 ns of routing (seed 1).
     - medium
     - The multiplicand select has a phase line of its own with an
       asynchronous reset, so that yosys does not merge it with the shared
       line; ``flow/apart.py`` checks its eight flops.
     - ``make guard-sim``, ``make synth`` (apart check); place and route 7.
   * - 53
     - The arrival samplers lay up to 14 tiles from their toggle (seed 5),
       and one to five samplers per seed missed the 2.03 ns bound; pad
       groups made the static placer's legalisation stall.
     - high
     - After placement, ``flow/cluster.py`` moves the samplers, their
       retiming flops and phase_vec to the nearest valid free flop sites
       within ten tiles of the toggle; a flop without such a site stays.
     - ``tests/flow/test_cluster.py``; crossing check of place and route 7.
   * - 54
     - The clk_txfwd clock gate's falling-edge flop lay 93 tiles from the
       rising-edge flop that takes it half a cycle later (4.21 ns against
       4.07 ns, seed 1).
     - medium
     - ``flow/cluster.py`` moves the four synchronizer flops of each gate
       to valid free flop sites within ten tiles of its DCCA, where there
       are any.
     - ``tests/flow/test_cluster.py``; place and route 7.
   * - 55
     - On seeds 9 and 10 of place and route 7 the step-size candidates still
       held two carry chains in series (the step of the level against k_slow,
       then less below, 8.71 ns), and the climb and dwell tests at stage C
       held the sums of the level (8.5 ns).
     - high
     - Each candidate passes two registers, and the sums of the level with
       k_fast and with the dwell setting are tested every cycle into
       registers that stage C reads. A settings write reaches the register
       between stages four edges later; the unit testbench gives the
       settings four edges before the first tick and three edges between a
       reset's end and the first tick.
     - ``make schedule-sim``, ``make sim``, ``make sim-closed-guard``; place
       and route 8 (seed 7 meets clk_cxl by 0.20 ns).
   * - 56
     - The setting copies of a path decoded the crossing's index into their
       enables across the die (8.47 ns, seed 9 of place and route 7).
     - medium
     - Not fixed. Decoding the index into a register, so that each copy
       loads the held word one cycle after the crossing's valid pulse, made
       the top-level schedule case fail: its MU_SHIFT write then reached the
       schedule one cycle later, outside the window in which the model
       applies it to the same sample. The change was taken back.
     - ``make sim`` (schedule case), which failed with the change.
   * - 57
     - The cluster step found no valid tile for the falling-edge samplers,
       since a falling-edge flop needs a tile without rising-edge flops, and
       two to six samplers per seed missed the 2.03 ns bound on place and
       route 7 and 8 (up to 5.37 ns).
     - high
     - The floorplan script binds each path's toggle, samplers and retiming
       flops to five fixed tiles beside the receive clock pad before
       placement, each falling-edge sampler in a tile of its own, one tile
       from the toggle (``flow/sites.csv``).
     - ``tests/flow/test_sites.py``; crossing check of place and route 9.
   * - 58
     - The lower clamp of BULK_DELAY at 8 counts a sample as sent when its
       first bit has left. After early wander the echo of a frame was due
       before its last bit had left (1,712 of 1,943 echoes on path 0).
     - high
     - BULK_DELAY clamps at 9 in the guard, the canceller and the model from
       the field image on, derived from the last bit in the latency
       document. Release 1.0 keeps 8.
     - ``make sim-closed-wander`` and ``make sim-closed-wander-short`` (fails
       at 8), the canceller bench's mode case and a model test.
   * - 59
     - Guard area redesign: the share test compared a signed sum unsigned, so
       it always passed. No unit case reaches a look where the share test
       alone decides.
     - medium
     - The compare is signed (found by lint). The coverage gap is listed.
     - ``make lint``. None yet for the share test alone.
   * - 60
     - Field review: a new reflector that lifts the loop gain to +10 dB in RUN
       clips before any cut in 13 to 19 of 20 draws at every tap position
       0 to 24 and at -15, -25 and -35 dBFS. Only the saturation trip acts,
       at s + 39 to s + 101.
     - high
     - None. Same cause as row 29. Listed in the known issues.
     - ``model/tests/test_guard_protection.py`` onsets in RUN (listed misses).
   * - 61
     - Field review: in FREEZE the first pass of a +10 dB leak lifts the meter
       by 10.41 dB, below CUT_MIN (10.54 dB), so the FREEZE trip fires only
       because the snap leaves the slow meter 1.55 dB low, and a tap at 21
       or later can never be cut before FREEZE ends.
     - high
     - FREEZE lasts 2 (D_b + TAPS) + 32 samples, averages its reference
       before the first echo can return, arms from it on and lowers its
       threshold as D_b grows (d5a7b6a). On the model every start 10 dB
       above the isolation is cut in FREEZE, from D_b 64 on before its
       second pass, and no OFDM start 10 dB below is cut from D_b 20 on (6
       of 1,500 at D_b 9). Below D_b 32 many starts are cut only by the
       second pass and 30 onsets at D_b 9 clip one to five samples first.
       There a decision in time sees seven samples of the first pass; a
       loop-ratio test and a few-lag fit of tx on x were tried on the model
       and reach at most 140 of 500 dense starts in time at D_b 9 without a
       false cut (``runs/guard/freeze-short-delay.rst``,
       ``runs/guard/freeze-coherence.rst``). With cleared taps the
       threshold now lies below every drawn first pass (row 88).
     - ``make sim-field-freeze`` (``guard_freeze`` and
       ``guard_freeze_below``), unit case ``freeze``,
       ``tb/unit/guard/freeze_starts.py`` (``--rates 500``) and
       ``model/tests/test_guard_protection.py`` starts with cleared taps
       and onsets in FREEZE (some listed misses).
   * - 62
     - Field review: the isolation estimate correlates tx with the canceller's
       own regressors, so a reflector at lag 24 or -1 with a loop gain of
       -3 dB reads at the floor and is never cut.
     - high
     - The estimate correlates the TAPS lags of the canceller, so taps 24
       and 25 of the field image are covered (87eb1ff). A reflector outside
       the canceller's window still reads at the floor, listed in the known
       issues.
     - ``make sim-field-guard`` (``guard_lag25``) and
       ``model/tests/test_guard_protection.py`` onsets at tap 24 of the
       24-tap model, outside the window (listed misses).
   * - 63
     - Field review: at 7% occupied bandwidth the estimate's floor does not
       hold (25 of 96 blocks cut a converged path at ROUNDS 8), and with
       taps equal to the coupling the reading is +4.3 dB at 7% load.
     - medium
     - None. Listed in the known issues.
     - ``model/tests/test_guard_protection.py`` partial-load cases (listed misses).
   * - 64
     - Field review: after a +15 dB wanted step the transmit limit cuts 0.1 dB
       at sample 68, then holds off for 1,056 samples, so the first 1,024
       samples average 9.9 dB over the limit.
     - medium
     - None. Listed in the known issues.
     - None yet. The limit case measures from sample 3,168 on.
   * - 65
     - Field review: a zero gain (GAIN_START 0 or a cut that rounds G to zero)
       gives a block without reference power, whose cap lets the ramp run to
       GAIN_TARGET with no isolation figure for 6,216 samples or more.
     - medium
     - None. Listed in the known issues.
     - None yet.
   * - 66
     - Field review: with the isolation cap two or more half octaves below
       GAIN_TARGET, a 0.2 dB trim crosses a half-octave boundary and restarts
       the step-size schedule at every estimate.
     - medium
     - None. Listed in the known issues.
     - None yet.
   * - 67
     - Field review: the floor of FOLLOW rests on the guard reading the learned
       part of the wanted signal as coupling, which the estimate does not
       do, and it is sized at half and full load only.
     - medium
     - None. Listed in the known issues.
     - None yet.
   * - 68
     - Field review: the wrap edge is kept while 45 degrees away but replaced
       only when closer than 90 degrees, and with 90-degree quarters a kept
       edge can sit 0.02 ns from the arrival (12 degrees, 0.25 ns jitter).
     - medium
     - None. Listed in the known issues.
     - None yet.
   * - 69
     - Field review: a schedule settings write in cycles 3 to 7 after the tick
       mixes old and new settings, so k_mu is not defined for that sample.
     - medium
     - None. The unit testbench gives settings four edges before the first
       tick. Listed in the known issues.
     - None yet.
   * - 70
     - Field review: the schedule expects the first tick many cycles after a
       path reset, while the receive alignment can tick in the first slot
       after the release.
     - low
     - None. adapt is low in that sample. Listed in the known issues.
     - None yet.
   * - 71
     - Field review: a second BULK_DELAY write within the pending window, the
       clamp of bulk_delay during reset, the reset values of the status
       words, the event kind after a slip that resets the path, and a
       GAIN_TARGET write that blinds the steady test for about 228 samples
       are not specified.
     - low
     - None. Listed in the known issues.
     - None yet.
   * - 72
     - Field review: the step bound of s + 12 was missed at s + 13 and s + 15
       for taps 4, 8 and 15, and at -15 dBFS the first pass clips before the
       cut in 2 to 7 of 20 draws.
     - low
     - None. At -15 dBFS the first pass reaches the rails at s or s + 1,
       before any decision can act on s + 2. Listed in the known issues.
     - ``model/tests/test_guard_protection.py`` (listed misses).
   * - 73
     - Field review: figures that disagree (CUT_MIN plus the margin given as
       18 dB against the 16.54 dB of the fields, a cut of 31 dB against
       CUT_MAX, 85.03 against 85.04 per dB).
     - low
     - The guard document gives 85.04, and the schedule document 16.5 dB
       and cuts of 31 dB in all.
     - None.
   * - 74
     - The 26-tap field image does not leave nextpnr's strict legalisation on
       any seed tried, with the static or the heap placer, at 93% and at 91%
       of the logic cells.
     - high
     - Three design changes: the guard made smaller, the canceller and solver
       at 26 taps made smaller, and the guard's histories and settings
       copies taken out of flip-flops. Listed in the known issues with the
       best figure. The release RTL made as dense with the solvers'
       normalization products in LUTs stalls at 90% and places on one of two
       seeds at 87% and 88%, so about 1,600 to 3,500 logic cells must go. A
       fourth change (handoff words and control stores in block RAM, short
       chains in LUTs) brought the image to 73,672 cells (88%), which placed
       on all four seeds of the field sign-off run at 8159c68. One seed
       routed and misses clk_cxl by 0.44 ns on a route to a block RAM across
       the die. A fifth change floorplans the block RAMs by unit and the
       guards of paths 0 and 2, registers the capture store and takes the
       schedule's rise test in one carry chain. On 50a8735 seeds 2 and 1
       meet every clock and hold. The mends of rows 75 to 81 moved the
       placement: on b2b1e77 no seed of eight closed, seed 2 failing at
       110.30 MHz behind the entry-capture reset of path 2's canceller,
       which f399ad5 takes from one registered test. There seeds 5 and 7
       meet every clock and hold. The sign-off target has not been run on
       the mended RTL, so it stays in the known issues.
     - Field place and route and ``flow/density_probe.sh``
       (``runs/flow/field-placement.rst``, ``runs/flow/field-run.rst``,
       ``runs/flow/field-floorplan.rst``, ``runs/flow/field-mends.rst``).
   * - 75
     - A read of FLASH_BUF_ADDR, FLASH_STATUS, CAP_ADDR, CAP_STATUS or any
       other capture or flash register moves the page-buffer or capture
       pointer, so a page filled after a status poll lands shifted and the
       upgrade cannot verify.
     - high
     - Only a committed read of CAP_DATA or FLASH_BUF_DATA moves a pointer
       (528d192). Release 1.0 keeps the fault, and the upgrade sequence
       writes FLASH_BUF_ADDR right before each page fill.
     - ``make ctl-sim`` (``pointers``, planted fault ``fetch_commits``).
   * - 76
     - A write to FLASH_STATUS, FLASH_CRC, FLASH_GOLDEN, FLASH_ID,
       CAP_STATUS or CAP_DATA does not set ACCESS_STATUS[2].
     - low
     - The outcome of a sub-block write sets bit 2 for those offsets
       (528d192). Release 1.0 keeps the fault.
     - ``make ctl-sim`` (``read_only``).
   * - 77
     - ISO_MARGIN, TX_LIMIT and ALIGN_CFG keep and read back the bits outside
       their fields.
     - low
     - The field masks are [15:0], [15:0] and [3:0] (528d192). Release 1.0
       keeps the fault.
     - ``make ctl-sim`` (``field_masks``, ``regs``, ``phase``, ``limits``).
   * - 78
     - A receive clock loss never triggers a capture armed with EXT_EN,
       because the path reset that the loss asserts clears the trigger flop
       before the loss flag reaches it.
     - medium
     - The trigger flop takes the receive reset (8bace8f). Release 1.0 keeps
       the fault.
     - ``make sim`` (``capture_loss``, and ``bulk_delay`` for the guard
       event).
   * - 79
     - A FORCE that reaches the recorder in a strobe cycle drops that
       strobe's sample, the one before the trigger sample.
     - medium
     - Only ARM leaves the sample of its strobe out (a423dbc). Release 1.0
       keeps the fault.
     - ``make ctl-sim`` (``capture_force``, planted fault
       ``narrow_sweep``).
   * - 80
     - The 26-tap image cannot see coupling at canceller taps 24 and 25,
       because the isolation estimate correlates a fixed 24 lags.
     - high
     - As row 62 (87eb1ff).
     - ``make sim-field-guard`` (``guard_lag25``).
   * - 81
     - A start with cleared taps 10 dB above the isolation is not cut in
       FREEZE and runs at the rails for about 2,000 samples.
     - high
     - As row 61 (87eb1ff).
     - ``make sim-field-freeze`` (``guard_freeze``).
   * - 82
     - No CI target simulated the placed port, rescale-port and row-sum
       cells of the serial solver, so a wrong INIT word passed every test.
     - medium
     - ``make solver-cells`` sweeps them on every input value they can take
       and fails on any flipped INIT entry they use (030da54).
     - ``make solver-cells``.
   * - 83
     - A committed field seed did not repeat its result. On the same netlist
       seeds 5 and 7 closed once and missed clk_cxl on the next run, because
       nextpnr's Python hashes strings at random in every process.
     - high
     - Every place-and-route run sets ``PYTHONHASHSEED=0`` (7086510); two
       runs of one seed then gave the same placer trace over the seven
       minutes compared, and the field sign-off ran on the fixed flow.
     - ``make flow-test`` (``test_nextpnr_python_hash_is_fixed``), ``make
       field-full`` (``runs/flow/field-signoff.rst``).
   * - 84
     - The FREEZE threshold of CUT_MIN less 192 cut OFDM starts 10 dB below
       the isolation on their envelope alone (about 16.6 dB, cause 2), and
       still missed dense and late-lag starts 10 dB above it.
     - high
     - As row 61 (d5a7b6a).
     - ``make sim-field-freeze`` (``guard_freeze_below``), the starts with
       cleared taps of ``model/tests/test_guard_protection.py``.
   * - 85
     - The guard alone at 26 lags missed 164 MHz on seed 3 (156.30 MHz), and
       at 24 lags on seed 1 (162.89 MHz), on the route from the scale shift
       register to the shifter of the echo estimate.
     - medium
     - The shifter pair reads its own copy of the shift, loaded in cycle 2
       (9e19f19), and the FREEZE snap takes a compare registered in cycle 3
       (6866bad): 164.93, 172.21 and 179.18 MHz on seeds 1 to 3 at 26 lags,
       169.38 to 180.60 MHz at 24 lags.
     - ``make guard-ooc`` (``runs/guard/ooc-26-timing.rst``), guard-ooc-1
       to 3 of ``make field-full`` (``runs/flow/field-snap.rst``).
   * - 86
     - The FREEZE test brought the field image to 89% of the logic cells,
       where the static placer's strict legalisation stalled on ten of
       eleven seeds of d5a7b6a, and the guard alone at 26 lags missed 164
       MHz on seed 1 of 44b922e (163.61 MHz).
     - high
     - The meter modes share one adder each (44b922e) and the snap compare
       is registered (6866bad): 74,548 logic cells. Six of seeds 1 to 12
       leave legalisation and form the seed list; the committed seed 5 and
       seed 9 pass every check (clk_cxl +0.02 and +0.29 ns). The stall on
       the other six and the thin margin are listed in the known issues.
     - ``make field-full`` on 08cff3a (``runs/flow/field-snap.rst``).
   * - 87
     - In the field campaign c17 (D_b 9) clips 59 and 70 samples in RUN: a
       slow growth near the gain cap that does not lie along the echo
       estimate fails every look, and each round's snap lifts the slow
       meter by about 5 dB, so only the next isolation estimate cuts it.
     - medium
     - Not fixed. The longer FREEZE only moved the start of adaptation; the
       guard before it clips such a burst on another draw. Listed in the
       known issues.
     - ``make model-field``, the c17 runs of
       ``runs/model/field-clipping-c17.md``.
   * - 88
     - With cleared taps, starts 10 dB above the isolation behind D_b 9 to
       63 were cut only after their second pass had begun: below D_b 32 the
       first pass lifts the 8-sample meter by at most 10.41 dB against
       CUT_MIN (10.54 dB), and from 32 to 63 some dense first passes stay
       under CUT_MIN - 256.
     - high
     - While the estimate is zero and the gain is still GAIN_START, FREEZE
       arms on any rise below D_b 32, above RISE - 256 from 32 to 63 and
       above RISE - 128 from 64 on (60072db, a85d23c). On the model every
       start 10 and 13 dB above the isolation passes in time, and most
       stable starts with cleared taps below D_b 64 are cut too, since no
       threshold keeps both. The cost, the slips of a path whose learned
       leak starts at a later lag, and the field layout of 8cb01b6, which
       did not close, are listed in the known issues.
     - ``make sim-field-freeze`` (``guard_freeze_short`` and
       ``guard_freeze_mid`` failed on 7cb74f7 and pass), unit case
       ``freeze``, the starts with cleared taps of
       ``model/tests/test_guard_protection.py``,
       ``tb/unit/guard/freeze_starts.py --rates 500`` and
       ``tb/unit/guard/freeze_tails.py``
       (``runs/guard/freeze-cleared-taps.rst``), ``make field-full`` on
       8cb01b6 (``runs/flow/field-cleared.rst``).
