Cell checks of the serial solver's ports and row sums
=====================================================

The serial core feeds its multipliers through ``solver_port`` and
``solver_shift_port`` and forms its partial row sums in ``solver_row_sum``
(four ``solver_or_add`` chains), all hand-placed LUT4, PFUMX and CCU2C cells
under ``SYNTHESIS``. Their checks left ``tb_cells.v`` in 0108b74, when the
look-ahead core took the serial loop out of the image, and did not come back
when a293973 made the serial core the image's solver again. ``solver-sim``
runs the behavioural branch, so no CI target simulated these netlists.

On 0d48e0e we set the INIT of ``limit_lut`` in ``solver_port`` to 16'h0000
instead of 16'h7575 and ran ``make solver-cells solver-sim``. Both passed,
and the spoiled run of ``solver-cells`` failed on its spoiled expected value
as before::

    PASS 10000 vectors
    FAIL 1 errors in 10000 vectors
    PASS all solver cases

Commands::

    make solver-cells solver-sim          # 0d48e0e with the changed INIT
    make solver-cells                     # 030da54, and with the changed INIT

Fix
---

``tb_cells.v`` now sweeps the four cells after its random vectors. Every bit
of both ports gets every value of its own inputs and the shared controls,
with random masks between the bits. over_high and over_low are never set
together, because they compare one source with a limit t >= 0 and with ~t,
so that pair is left out. Every CCU2C pair of ``solver_or_add`` gets every
value of its six operand bits, minus and carry in, and every pair of the
four row-sum chains every value that ``solver_row_sum`` lets through. The
testbench checks that each carry into the pair under test is the one
intended.

``spoil_cells.py`` builds the check once for each INIT entry that these
inputs select, with that bit flipped in a copy of the RTL, and requires the
named check to fail. These builds skip the random vectors and end each
sweep at its first error.

===============================================  ==============  ====================
Run                                              0d48e0e         030da54
===============================================  ==============  ====================
solver-cells, unchanged RTL                      PASS            PASS
solver-cells, limit_lut INIT 16'h0000            PASS            FAIL port 768 errors
solver-sim, limit_lut INIT 16'h0000              PASS            not run again
spoiled INIT entries caught                      none built      86 of 86
solver-cells wall time (15 cores)                27 s            37 to 41 s
===============================================  ==============  ====================

Lines of ``make solver-cells`` at 030da54::

    PASS 10000 random vectors, 13696 sweep vectors
    FAIL row 1 errors
    INIT(16'h7575)) limit_lut          caught by port 8 of 8
    INIT(16'hbaba)) left_lut           caught by shift 6 of 6
    INIT(16'hffea)) rest_lut           caught by shift 16 of 16
    .INIT0(16'he11e)                   caught by or_add 16 of 16, row_sum 14 of 14
    PASS 86 spoiled INIT entries caught

The spoiled builds take about 9 s of wall time and 60 s of processor time,
most of it in iverilog.

Failed runs
-----------

- The first table of ``spoil_cells.py`` left entries 2 and 3 of the or-chain
  words out of the row sum, because the row sum sets b only where minus is
  high. The row sum caught them anyway. The CCU2C carry reads entries 0 to 3
  from A and B alone, so the table now has 14 entries for the row sum.
- With down_sign held high in the port sweep, ``spoil_cells.py`` failed with
  entries 0, 2, 4 and 6 of ``limit_lut`` not caught (4 of 86).
- With bit 0 of value left out of the carry setting, the carry check of the
  testbench failed with 230 errors.

Flipped once each outside the check, entries that the inputs never select
pass: 8 to 15 of ``limit_lut``, 2 to 15 of ``sign_lut``, 3 and 7 of both
``left_lut`` words, and 6 and 7 of both or-chain words in the row sum.

Not checked
-----------

- ``solver-sim`` and the top-level benches still run the behavioural
  branch. The placed cells are simulated inside the design only by the
  netlist smoke test, outside CI.
- That over_high and over_low never meet rests on the limits in
  ``solver_serial`` (top_limit >= 0, bottom_limit = ~top_limit or both zero),
  not on a run.
- The wiring between bits of the ports is covered by eight random mask
  rounds, not exhaustively.
- The spoiled run of the other cells (``solver_and_add``, ``solver_acc_add``,
  ``solver_step``, ``solver_lmul``, ``solver_kmul``) still flips one
  expected value and no INIT word.
- CI was not run on 030da54.
