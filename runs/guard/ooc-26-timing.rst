Guard out of context at 26 lags
===============================

Once the isolation estimate covered TAPS lags, the guard alone at 26 lags
missed 164 MHz on seed 3. We ran the unchanged tree at 649414f on both lag
counts and seeds 1 to 3, side by side, with::

    make guard-ooc GUARD_TAPS=<24|26> GUARD_SEED=<n> BUILD=<folder>

Two of the six runs failed, and both ended on the same path, from the
register of the scale shift through the shifter and saturation of the
estimate into yr and yi, which are loaded in cycle 3::

    26 lags, seed 3
    Info:   clk-to-q  0.40  0.40 Source shift_TRELLIS_FF_Q_2.Q
    Info:    routing  2.34  2.74 Net shift[0] (55,27) -> (71,47)
    Info:      setup  0.00  6.40 Source yi_TRELLIS_FF_Q_6.DI
    Info: 1.48 ns logic, 4.92 ns routing
    ERROR: Max frequency for clock 'clk': 156.30 MHz (FAIL at 164.02 MHz)

    24 lags, seed 1
    Info:   clk-to-q  0.40  0.40 Source shift_TRELLIS_FF_Q_2.Q
    Info:    routing  1.57  1.96 Net shift[0] (47,36) -> (52,52)
    Info: 1.48 ns logic, 4.66 ns routing
    ERROR: Max frequency for clock 'clk': 162.89 MHz (FAIL at 164.02 MHz)

Cause and fix
-------------

The shifter and its saturation are six LUT levels, which fit the cycle when
the select is local. The shift register is loaded in cycle 1 from the search
on GAIN_TARGET and is also read by the share sum in cycle 2, so the placer
keeps it between those and the shifter pair, and its first net took 2.34
and 1.57 ns of the 6.10 ns period. The lag count changes only the estimate, and so moves
the placement without touching this path.

The shifter pair now takes its select from a 3-bit copy of the shift
(y_shift), loaded in cycle 2. Its only loads are the two shifters, and the
path into it is a plain register hop with a whole cycle. shift and est_re are
both loaded in cycle 1, so the copy equals shift in cycle 3, and y is scaled
in the same cycle from the same operands as before. This holds whenever the
strobes are at least two cycles apart, which the guard's schedule of eight
or more already asks. shift still follows GAIN_TARGET and still feeds the
share sum. The change adds three flip-flops (2,686 to 2,689), and synthesis
gives 2,400 LUT4 at 26 lags (2,414 before) and 2,403 at 24 lags (2,404).

Results
-------

The same command on 649414f and on the change, all six runs of each side by
side. Every run of the change meets 164 MHz, so the first attempt was the
only one.

====  ====  ================  ===============
Lags  Seed  649414f (MHz)     Change (MHz)
====  ====  ================  ===============
24    1     162.89 (fail)     174.49
24    2     166.47            166.25
24    3     165.98            173.04
26    1     170.47            177.65
26    2     168.98            171.20
26    3     156.30 (fail)     171.82
====  ====  ================  ===============

With the change, five runs end in the logarithm unit (window, msb or
nibble flags into its result or msb register, 1.48 to 2.10 ns logic) and
seed 2 at 24 lags ends in the carry chain behind a_count, from a window ring
sum (1.65 ns logic, 4.36 ns routing). That run has the least margin, at
166.25 MHz::

    26 lags, seed 3
    Info:   clk-to-q  0.40  0.40 Source log_unit.window_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  5.82 Source log_unit.result_TRELLIS_FF_Q_13.DI
    Info: 2.04 ns logic, 3.78 ns routing
    Info: Max frequency for clock 'clk': 171.82 MHz (PASS at 164.02 MHz)

``make guard-sim`` passes every case at 24 lags and every spacing, with its
self-tests and planted faults caught, and ``make guard-sim-field`` passes
the 26-lag cases at spacings 8 and mixed. ``make lint`` passes.

With the FREEZE test
--------------------

The same six runs on the guard of 9e19f19, which carries this change and the
FREEZE test of the guard document (longer FREEZE, 11-bit hold count, meter
modes and a threshold by bulk delay), all met 164 MHz, and so did the three
at 24 lags on d5a7b6a:

====  ====  ===============  ===============
Lags  Seed  9e19f19 (MHz)    d5a7b6a (MHz)
====  ====  ===============  ===============
24    1     176.83           166.22
24    2     170.71           168.49
24    3     166.61           175.01
26    1     167.59
26    2     167.08
26    3     168.89
====  ====  ===============  ===============

d5a7b6a keeps the 8-sample fast meter below D_b 32. Its 26-lag figures come
from the field sign-off run (``runs/flow/field-signoff.rst``).

The hold count at 44b922e
-------------------------

``make field-full`` on a clean clone of 44b922e, whose guard selects the
meter operands in front of one adder each, ran the guard alone at 26 lags
on seeds 1 to 3: 163.61 MHz (fail), 167.03 and 172.24 MHz. Seed 1 ends in
the path sequence of cycle 4, from the event tests through the 11-bit hold
count into the FREEZE snap, whose a_count == 10 compare follows the
incrementer::

    Info:   clk-to-q  0.40  0.40 Source p_first_TRELLIS_FF_DI.Q
    Info:    routing  0.66  5.18 Net a_count[6] (54,20) -> (53,20)
    Info: 1.65 ns logic, 4.46 ns routing
    ERROR: Max frequency for clock 'clk': 163.61 MHz (FAIL at 164.02 MHz)

FREEZE lasts more than ten decisions, so its tenth decision is the one in
which FREEZE goes on with a count of nine. ``runs/guard/snap-count.patch``
(on 44b922e) registers that compare in cycle 3 beside count_done and takes
the snap from it. ``make guard-sim`` with sequence, resets, startup, step and
freeze passes at every spacing with it, and the guard alone at 26 lags
reaches 164.93, 172.21 and 179.18 MHz on seeds 1 to 3. The patch changes the
netlist of the field image, which was then in place and route, so it is not
in the RTL.

The hold count in the RTL
-------------------------

The compare of ``runs/guard/snap-count.patch`` is now in the RTL (the patch
itself applies to 44b922e). On that tree ``make guard-sim`` and ``make
guard-sim-field`` pass every case with their self-tests and planted faults
caught, ``make lint`` passes, and ``make guard-ooc`` gives:

====  ====  ===========
Lags  Seed  Fmax (MHz)
====  ====  ===========
24    1     180.60
24    2     169.38
24    3     172.59
26    1     164.93
26    2     172.21
26    3     179.18
====  ====  ===========

Seed 1 at 26 lags, the least margin, now ends in the carry chain of a_count
into the slow meter (1.48 ns logic, 4.59 ns routing)::

    Info:   clk-to-q  0.40  0.40 Source a_count_LUT4_Z_1_B_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_TRELLIS_FF_Q.Q
    Info:      setup  0.00  6.06 Source meter_slow_TRELLIS_FF_Q.DI
    Info: 1.48 ns logic, 4.59 ns routing
    Info: Max frequency for clock 'clk': 164.93 MHz (PASS at 164.02 MHz)

The cleared-taps threshold and the count compares
--------------------------------------------------

The FREEZE threshold with cleared taps (60072db) and its hold to the first
cut moved the worst paths of seeds 1 and 2 at 26 lags. Each step below was
run with ``make guard-ooc``, and ``make guard-sim`` and ``make
guard-sim-field`` passed bit for bit on each:

============================================  ======  ======  ======
RTL at 26 lags                                Seed 1  Seed 2  Seed 3
============================================  ======  ======  ======
6866bad, before the change                    164.93  172.21  179.18
60072db, the cleared-taps threshold           165.07  175.13  170.82
plus the GAIN_START test as a 24-bit compare  162.79  165.76  175.32
count compare with D_b formed in cycle 5      166.17  162.42  173.61
next count formed in cycle 5                  167.90  152.02  162.92
a85d23c, one threshold register again         174.25  173.85  175.50
============================================  ======  ======  ======

Seed 1 of the third row ended in the compare of the hold count with D_b
behind its write-back (1.65 ns logic, 4.49 ns routing), and seed 2 of the
fourth in a carry chain ahead of the select of the next count, which we read
as the count's incrementer and moved in the fifth. Seed 2 of the fifth ended
in the carry chain of the arm compare, which then took its threshold through
a select on the estimate flag, routed 1.76 ns from the flag::

    Info:    routing  1.76  2.15 Net count_done_LUT4_C_D_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_Z_1_D_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B1_LUT4_Z_D_LUT4_Z_D[1] (63,32) -> (41,41)
    Info:                               rtl/guard/guard.v:807.33-808.106
    Info: 2.20 ns logic, 4.38 ns routing

In a85d23c the maxima of the thresholds with an estimate are formed in the
settings copy of cycle 2, the GAIN_START test is registered in cycle 3, and
cycle 4 picks one threshold from registers, so the arm compare of cycle 5
is the one of 6866bad. At 24 lags a85d23c gives 168.01, 175.81 and 177.78
MHz on seeds 1 to 3.

Not run
-------

- The whole-design place and route of the field image with the change is
  recorded with the field sign-off, not here.
- Hold is not reported by these out-of-context runs.
- Strobes closer than eight cycles apart are outside the guard's schedule
  and were not simulated. A strobe one cycle after another would scale y
  with the earlier shift, which the old RTL did not.
- For 6866bad, ``make guard-model`` and the protection tests were not run,
  since the model did not change. For a85d23c they ran with the record of
  the threshold (``runs/guard/freeze-cleared-taps.rst``).
