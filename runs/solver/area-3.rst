Solver area at 26 taps
======================

The field synthesis of the release RTL gives the four solvers 21,965 LUTs,
5,491 per path against 4,855 in the release image. The 636 are the two
normalization products, which ``SCALE_DSP`` puts on MULT18X18D at 24 taps
and leaves in LUTs at 26, because the field image has no multiplier left.
We recounted the multipliers, looked for a cheaper LUT form and took the
short compares of the serial core off their carry chains.

Commands::

    make solver-area                       # and flow/ooc/solver/area.sh <folder> 26
    make solver-sim solver-sim-field solver-cells
    make solver-ooc SLV_SEED=<seed>        # and solver-ooc-field, clk_slv at 123 MHz

The out-of-context runs were made from exports of 9bf18b2 (the release RTL)
and 21fa39d, three seeds side by side.

Multipliers at 26 taps
----------------------

=============================  ==========  ==========  ==========
Per path                       24 taps     26 taps     26 taps,
                                                       SCALE_DSP
=============================  ==========  ==========  ==========
Canceller filter and update    18          20          20
Canceller error loop and gain  5           5           5
Solver, without normalization  13          13          13
Solver normalization           2           0           2
Guard                          1           1           1
Total per path                 39          39          41
Four paths (device: 156)       156         156         164
=============================  ==========  ==========  ==========

The plan had 24 multipliers per canceller at 26 taps (10 filter, 10 update
and 4 for the error loop and gain). The image has 25, because the error loop
and gain take five. Even at the planned 24, ``SCALE_DSP`` at 26 taps needs
160, four more than the device has. Every multiplier of the solver except
the normalization pair is busy in all six cycles of a sample, so nothing
there can be shared.

- The four-multiplier error loop sketched in the canceller notes frees one
  multiplier per path. That is enough for one of the two normalization
  products of each solver on a MULT18X18D. It takes back the Karatsuba form
  of et_1 rh_3 and et_2 rh_4 (about 300 LUTs per canceller), needs a fourth
  loop multiplier with its own combine path, and puts G e and two e g
  products on phase 0 straight from the subtractor, where e(n) into the gain
  multiplier is already one of the worst out-of-context endpoints. One
  product on a MULT18X18D saves about 370 logic cells per solver, so the
  trade is close to even in area and costs timing on the canceller's
  tightest path. We did not build it.
- The guard's multiplier could move into the nine free slots of the
  canceller's error loop and gain multipliers, which frees the other four
  multipliers. That is a change of the guard unit and was not attempted
  here. With both changes ``SCALE_DSP`` could stay on at 26 taps (156 of
  156).

No cheaper LUT form of the normalization product was found. The LUT form
of ``solver_lmul`` already puts two partial-product bits into every LUT of
its nine row chains, so its 18 x 17 bits take 180 positions in the rows
and 150 in the adder tree. A radix-4 Booth row selects from five
values and needs a LUT of five inputs per bit, and a radix-8 row needs 3a
as well. Each LUT multiplier also has 16 carry chains, whose feed-in cells
add 32 logic cells that the positions do not show.

Carry chains in the count
-------------------------

nextpnr adds a feed-in CCU2C to every carry chain and a feed-out CCU2C to
every chain whose carry-out is connected, and it packs a DPR16X4 into six
LUT positions. The synthesis record did not show either, and the gap between
TRELLIS_COMB and the positions of the earlier solver records is mostly these
feed cells rather than the PFUMX halves. ``flow/utilization.py`` now adds a
``cells`` column that counts them, which gives 78,586 for the field netlist
of the release RTL and 72,505 for the release netlist, against 78,588 and
72,507 that nextpnr packed. Per path the solver takes 5,835 cells at 26 taps.

Change
------

21fa39d writes the limits of the pt rescale and the clamp of its shift
amount as bit tests and gates. Bit j of the top limit is amount >= j + 2
for every amount, which replaces the subtraction 18 - amount, its shift of
a constant and the compare of amount against 18. Both identities were
checked over every amount. The change saves 37 logic cells per solver at
24 taps and 25 at 26. ``make solver-sim``, ``make solver-sim-field``
(nine cases each, bit-exact, the corrupted vector caught) and ``make
solver-cells`` pass.

The counters of the serial core (``slot``, ``fill``) and the FIFO pointers
stay on chains, because a 5- or 6-bit counter in LUTs needs about as many
LUT4 as its chain and feed-in take.

Results
-------

Flattened synthesis of ``flow/ooc/solver/run.sh`` and nextpnr
(TRELLIS_COMB):

=========  ====  ======  =====  ============  =====  ============
Commit     Taps  LUT4    CCU2C  LUT4+2CCU2C   FF     TRELLIS_COMB
=========  ====  ======  =====  ============  =====  ============
9bf18b2    24    2,970   814    4,598         4,683  5,258
21fa39d    24    2,941   812    4,565         4,683  5,221
9bf18b2    26    2,967   1,125  5,217         4,978  6,001
21fa39d    26    2,958   1,121  5,200         4,978  5,976
=========  ====  ======  =====  ============  =====  ============

In the field synthesis of the whole design on an export of 21fa39d the
solvers take 21,879 LUTs and 23,165 cells against 21,965 and 23,341 on the
release RTL. About 70 LUTs of that are this change, and the rest is the
variation of a whole-design synthesis when another unit changes (the
canceller record has the run).

Timing
------

clk_slv in MHz at 123 MHz asked for, static placer:

=========  ====  ==========================================================
Commit     Taps  Seeds 1 to 8
=========  ====  ==========================================================
9bf18b2    24    102.75, 101.11, 100.03, 99.10 (release run), 101.73, 97.57,
                 93.06, 99.58 (mean 99.4)
21fa39d    24    97.98, 101.99, 102.03, 103.97, 97.61, 98.32, 101.55, 95.80
                 (mean 99.9)
9bf18b2    26    100.96, 100.32, 98.90, 100.12 (seeds 1 to 4)
21fa39d    26    101.74, 103.92, 101.17, 102.52 (seeds 1 to 4)
=========  ====  ==========================================================

Every worst clk_slv path is the loop step, from a loop multiplier through
the carry-save LUT and a bound chain into the port of the next multiplier,
which the change does not touch::

    clk-to-q  3.05   3.05 sweep.core.loop_mult2.mult.mult.P1
    routing   1.71   4.76 sweep.core.loop_ri[1]
    logic     0.18   4.94 sweep.core.step_im.csa[1].sum_lut.F
    ...       bound chain and fresh port, 97.98 MHz (21fa39d, 24 taps, seed 1)

Seed 1 of 21fa39d at 24 taps is 4.8 MHz below the same seed of the release
RTL and below the 99.10 MHz of the slowest release seed, while seeds 3 and
4 gain 2.0 and 4.9 MHz. Over eight seeds the change is not slower. clk_cxl
closed at 200 MHz or more in every run.

Not met and not run
-------------------

* 123 MHz for clk_slv stays missed, as in the timing record.
* ``SCALE_DSP`` stays off at 26 taps. The four-multiplier error loop and a
  guard multiplier moved into the canceller were not built.
* The per-path estimate of 2,600 LUTs is not approached. Out of context the
  serial solver takes 4,565 LUTs at 24 taps and 5,200 at 26 (LUT4 and two
  per CCU2C, beside 67 DPR16X4). Where they go
  is in the second area record, and no multiplier slot is free to take a
  LUT product.
* The whole design was synthesized and packed, not placed. ``make sim`` passed on
  7ad5827 (16 of 16 top-level cases, 24 taps). The 26-tap solver was timed
  on seeds 1 to 4 only.
