Guard out of context
====================

``make guard-ooc`` synthesizes the guard alone (``synth_ecp5 -nowidelut``)
and places and routes it with nextpnr-ecp5 out of context at 164 MHz, a
third above clk_cxl, seed 1, static placer. No run met 122.88 MHz, so the
guard does not close timing yet.

=====================================================  ==========  ==========
Change                                                 LUT4        Fmax (MHz)
=====================================================  ==========  ==========
first RTL, decision in one cycle, dB converters        8,900       40.1
decision over three phases, settings in log units      8,289       59.5
multiplier as an adder tree, two levels per stage      8,313       55.2
bulk-delay compares at tx_strobe                       8,531       56.5
log unit split after the leading-one search            8,591       62.1
readout shift moved to the RAM read                    8,651       61.1
no scaled residual in cycle 0, plain steady compare    8,226       73.6
meter sums fed a cycle early, two adders per update    8,459       73.2
leading ones in groups of eight, scale shift register  8,638       75.0
one's-complement magnitudes                            8,566       81.0
ramp sums in phase 1                                   8,594       83.4
both gain outcomes ready before the check              8,619       82.8
=====================================================  ==========  ==========

LUT4 is the "Total LUT4s" line of nextpnr, which counts each CCU2C as two.
The figures move by a few percent from placement alone, so the middle rows
mostly show that those changes did not address the critical path.

The last run reports::

    Info:     Total LUT4s:      8619/83640    10%
    Info:           MULT18X18D:       0/    156     0%
    Info:           TRELLIS_FF:    3063/  83640     3%
    ERROR: Max frequency for clock 'clk': 82.83 MHz (FAIL at 164.02 MHz)

and yosys counts 5,761 LUT4, 1,177 CCU2C, 84 TRELLIS_DPR16X4 (the lag sums and
the reference history) and no multiplier block. One 13 x 13 LUT multiplier
alone is about 490 LUT4 equivalents and one log unit about 220, so the two of
each take about 1,400. The rest is the decision, the meters and their
operand and log multiplexers.

Against the plan
----------------

The plan gives the guard about 900 LUTs and no multiplier. It uses no
multiplier, but at about 8,600 LUT4 equivalents it is nine times the estimate,
and four guards would take about a third of the device. The synthesis of the
whole design recorded in ``runs/flow`` shows the same figure per guard. We
neither padded nor cut the design to match. Getting near the estimate needs a
different structure, with one narrow multiplier and one log unit driven by a
microcoded sequence over the eight cycles of a sample instead of a dedicated
path for every quantity.

Keeping every register in a separate run named the paths. The magnitude of
the correlation sum and the peak of the readout pass each negated a
two's-complement part before a compare, and one's-complement parts removed
both. The longest path of the last run, about 12 ns, ends at the gain register
after the choice of the outcome in phase 3. Reaching
164 MHz needs the decision spread over more cycles than the three between
tx_strobe and the next tick, which the port timing does not give, or the
check moved one sample earlier in the model.
