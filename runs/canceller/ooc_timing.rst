Canceller out of context
========================

We place and route one canceller alone at 164 MHz, a third above clk_cxl
(163.84 MHz rounded up)::

    sh flow/ooc/canceller/run.sh <out> 24 <freq> <seed>    # make canceller-ooc is seed 1
    sh flow/ooc/canceller/run.sh <out> 26 <freq> <seed>    # make canceller-ooc-field

The script runs ``synth_ecp5 -nowidelut`` as the top-level flow does and then
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static --freq 164 --seed <seed>``. For the runs below we synthesized each
commit once with the script's yosys command and started the four nextpnr
seeds of a commit side by side on that netlist, with the script's options.
Out of context the clock and the high-fanout nets are routed in fabric, and
input ports have no delay, so a path that starts at a port is only as long
as its logic. Hold is not reported out of context.

Runs 1 to 23 (commits e5cc727 to 144d091, 71.5 to 162.3 MHz) and the causes
behind them are kept in the history of this file.

Results
-------

Fmax in MHz of the 24-tap canceller, nextpnr's final figure after routing:

==========  ==================================  ======  ======  ======  ======  =============
Commit      Change                              Seed 1  Seed 2  Seed 3  Seed 4  Seeds 5 to 8
==========  ==================================  ======  ======  ======  ======  =============
129946b     before this round                   171.3   176.4   167.6   162.6
f5ff7c7     four-bit ``mu_shift``               157.2   166.7   168.8   169.4
0abef2a     eta fit and f fill flags            165.0   163.0   165.2   167.4   155.4, 161.9,
                                                                                165.3, 168.2
522bd1c     tx word selected after tx_reg       159.0   174.8   166.8   160.8   169.2, 165.3,
                                                                                160.3, 166.7
f284303     cold flag                           166.1   167.1   162.2   165.7   165.0, 165.1,
                                                                                168.1, 167.4
==========  ==================================  ======  ======  ======  ======  =============

The 26-tap canceller of the field image:

==========  ======  ======  ======  ======
Commit      Seed 1  Seed 2  Seed 3  Seed 4
==========  ======  ======  ======  ======
0abef2a     145.2   162.6   162.1   159.2
522bd1c     156.0   152.9   162.8   163.6
f284303     166.1   166.7   162.1   164.5
==========  ======  ======  ======  ======

Cells of the last commit, from the yosys statistics (flattened) and the
nextpnr utilization:

=================  ==========  ==========
Resource           24 taps     26 taps
=================  ==========  ==========
LUT4               3,800       4,238
CCU2C              1,099       1,187
TRELLIS_DPR16X4    48          64
TRELLIS_FF         4,968       5,422
TRELLIS_COMB       6,704       7,438
DP16KD (EBR)       1           1
MULT18X18D         23          25
=================  ==========  ==========

Before this round
(129946b) the 24-tap canceller had 3,685 LUT4, 1,100 CCU2C and 4,957 FF. The
four-bit ``mu_shift`` added 83 LUT4, mostly the sixteen-way shift of C.

Worst paths
-----------

On f284303 seed 3 (162.15 MHz) the worst path is the test of the eta top
byte, which abc built four LUTs deep from the s register instead of the
two or three that the RTL allows::

    clk-to-q  0.40  0.40 Source s_re_TRELLIS_FF_Q_32.Q
    logic     0.18  1.40 Source zero_re_LUT4_Z_C_LUT4_Z_2_D_LUT4_Z_2.F
    logic     0.18  2.04 Source zero_re_LUT4_Z_C_LUT4_Z_2.F
    logic     0.18  2.91 Source ks_re_CCU2C_S1_1_B1_CCU2C_S1_S0_LUT4_D_Z_LUT4_Z_1.F
    logic     0.18  3.40 Source ones_re_LUT4_Z.F
    routing   1.21  4.61 Net low_re_CCU2C_S1_11_COUT_CCU2C_CIN_S0[1]
    logic     0.18  4.79 Source eta_fit_re_LUT4_Z.F
    routing   1.08  5.87 Net eta_fit_re
    logic     0.18  6.05 Source eta_next_re_LUT4_Z_8.F
    1.48 ns logic, 4.69 ns routing

Seeds 1 and 4 end at the gain multiplier input (e(n), 6.0 ns), and seed 2
at the EBR output into x_raw (4.26 ns clock to out). Across the runs of
this round the worst endpoint was one of:

- the f select, through the top-bit chain of acc1 - acc3, the fit and fill
  flags and the per-bit pick (0abef2a seeds 1 and 3, 522bd1c seeds 2 to 4
  and 6, 7),
- the gain rounding and saturation from the DSP output register into
  tx_reg (0abef2a seeds 2 and 5, 522bd1c seed 8),
- d - f - c into the gain multiplier input (0abef2a seed 4 and 8, f284303
  seeds 1 and 4),
- the ring read address behind the warm == 0 decode (522bd1c seeds 1 and
  5), which f284303 takes from a flag,
- the eta top-byte test (522bd1c 26-tap seed 2, f284303 seed 3),
- the sixteen-way C shift and its saturation (0abef2a seed 7, 522bd1c
  26-tap seed 1),
- the eta shifter's coarse stage behind a long route of right_move
  (0abef2a seed 6, 26-tap seed 1 of 0abef2a).

Causes and fixes
----------------

The four-bit ``mu_shift`` (f5ff7c7) widens the C shift from eight to
sixteen positions, one more LUT level on a path that has a single cycle. No
timing change was made for it.

Three paths had more LUT levels than their logic needs, because abc takes
carry-chain outputs and kept wires to arrive together and trades depth for
area behind them:

- The eta fit waited for the top-byte chain and two LUTs of zero and
  all-ones tests. 0abef2a reads both tests off s and k without a chain, so
  the fit waits only for the carry into bit 30.
- abc formed !take & high as a shared LUT in front of the 17 low bits of f.
  0abef2a gives the fill value as a flag of its own.
- gain_round sat under the select of the word in place of the product, so
  the product went through up to six LUTs to tx_reg. 522bd1c applies that
  select behind tx_reg at phase 3, where the ring write, tx_sample and the
  solver feed read it. The depth from the DSP output dropped to four.

f284303 replaces the warm == 0 decode with a registered flag.

Every change was checked bit-exact with ``make canceller-sim`` and
``make canceller-sim-field`` before its runs.

Step size and bulk delay registered (bad9fd2)
---------------------------------------------

The first routed run with the step-size schedule (place and route 4, seed 1
of a293973) put its worst clk_cxl path from the schedule's combinational
step size through the rounding constant and overflow mask of C (12.17 ns),
and another from the guard's bulk delay through the clamp into the ring
address (8.83 ns). bad9fd2 registers the step size in the schedule, forms
``c_round`` and ``c_top`` from ``k_ahead`` a cycle after the tick, and takes
the clamped bulk delay from a register one cycle old. Alone at 24 taps, with
``sh flow/ooc/canceller/run.sh <folder> 24 164 <seed>``:

=======  ========  ========  ========  ========  =======  =======
Commit   Seed 1    Seed 2    Seed 3    Seed 4    LUT4     CCU2C
=======  ========  ========  ========  ========  =======  =======
bad9fd2  166.03    169.61    170.47    164.61    3,791    1,100
=======  ========  ========  ========  ========  =======  =======

All four seeds meet 164 MHz. ``make canceller-sim``, ``make schedule-sim``
and ``make sim`` stay bit-exact. The 26-tap canceller was not rerun alone.

Not met and not checked
-----------------------

- The spread between seeds (about 15 MHz) is larger than any change of
  this round, and the worst endpoint moves between seven kinds of path. The
  24-tap canceller meets 164 MHz on seven of seeds 1 to 8 on f284303 (five
  of eight on 0abef2a and on 522bd1c), but 129946b met it on three of
  seeds 1 to 4 as well, so the round shows no gain beyond the seed spread.
  Seed 5 to 8 runs were not made on 129946b and f5ff7c7.
- The 26-tap canceller met 164 MHz on no seed of 0abef2a and 522bd1c
  (145.2 to 163.6 MHz), and on three of four on f284303, where the cold
  flag is the only change. That is the seed spread again, not a fix of the
  field image.
- The eta top-byte test still comes out of abc deeper than written
  (f284303 seed 3), and the f fill flag adds a level behind the top-bit
  chain of acc1 - acc3 (522bd1c seeds 4 and 7).
- The round by the carry of the tap adder in the three lane step shifters
  was already in (9b0607a), so it was not available as a further step.
