Planted bugs, first table
=========================

We drew the table with ``draw.py --seed 2112 --rtl 3 --settings 1`` on the
files committed at that point and committed it before any run. Row 2 turned
out to be equivalent on reading (CE1 of a MULT18X18D that no register uses),
so it was marked and seed 2113 added row 5. The first ``make mutants`` then
ran on the committed tree:

===  ==============================  ==================  =====================
Row  File                            Operator            Result
===  ==============================  ==================  =====================
1    rtl/canceller/canceller_step.v  swap-add-sub        caught by
                                                         canceller-sim
2    rtl/solver/solver_mult.v        flip-bit-constant   equivalent, not run
3    rtl/guard/guard.v               swap-add-sub        not applied, anchor
                                                         line not found
4    constraints/repeater_top.lpf    lpf-drop-locate     caught by pins
5    rtl/canceller/canceller.v       flip-bit-constant   not caught by
                                                         canceller-sim
===  ==============================  ==================  =====================

The run failed, for three reasons::

    FAIL make sim fails on the unchanged tree
    FAIL row 3: not applied
    FAIL row 5: not caught

The top-level testbench failed on the unchanged tree, which is the state of
the testbench and RTL at that time, so it judged no row. Row 3 was lost
because the guard's ``pt_new = tr2_hold + pb[23:0]`` had been rewritten when
its meters took their first product a cycle early. The fault follows the
rewritten code, so the row now anchors on ``pts <= base_ts + pb[23:0]``, the
short-term transmit-power update that took over that sum. Row 5 sets the reset
value of the canceller's ``mute_n`` to 0. That flop is read only through
``tx_next`` at ``p[2]``, two cycles after a tick, and every tick reloads it
from ``mute`` while the same reset clears the phase line, so the reset value
is never seen. The row stays listed as equivalent and seed 2114 added row 6.
We also gave each unit's own testbench the faults in its files (the guard's
had only the top-level testbench before) and added the I/O pin check to the
constraint faults.

Second run, on the table of commit b81baca:

===  ==============================  ===================  ====================
Row  File                            Operator             Result
===  ==============================  ===================  ====================
1    rtl/canceller/canceller_step.v  swap-add-sub         caught by
                                                          canceller-sim
2    rtl/solver/solver_mult.v        flip-bit-constant    equivalent, not run
3    rtl/guard/guard.v               swap-add-sub         caught by guard-sim
4    constraints/repeater_top.lpf    lpf-drop-locate      caught by pins
5    rtl/canceller/canceller.v       flip-bit-constant    equivalent, not run
6    rtl/ctl/flash_upgrade.v         constant-off-by-one  not caught by
                                                          ctl-sim
===  ==============================  ===================  ====================

::

    FAIL make sim fails on the unchanged tree
    FAIL row 6: not caught

Row 6 moves the rising edge of the flash SCK from phase 1 to phase 2 of the
four-cycle bit, so SCK is high for one clk_ctl cycle instead of two. MOSI and
the MISO sample keep their phases, so the flash model still reads and writes
the same bytes. The change is visible on the pin, so the row is not
equivalent. It is a miss of the control testbench, whose flash model checks
no SCK high or low time, and it stays in the table as a listed miss. The
top-level testbench still failed on the unchanged tree and judged nothing.
``make mutants`` therefore fails, and with it CI, until the flash model checks
the SCK timing and the top-level testbench passes.

Third run
---------

The control testbench's flash model now counts any SCK half period under
30 ns inside a frame (commit 90cd92e), and row 3 follows its line after the
width of pb was written out on it (commit 2298467). ``bash .ci/run`` on a clean
clone of commit ac247e0 then gave::

    2    rtl/solver/solver_mult.v          flip-bit-constant     equivalent
    5    rtl/canceller/canceller.v         flip-bit-constant     equivalent
    1    rtl/canceller/canceller_step.v    swap-add-sub          caught (by canceller-sim)
    3    rtl/guard/guard.v                 swap-add-sub          caught (by guard-sim)
    4    constraints/repeater_top.lpf      lpf-drop-locate       caught (by pins)
    6    rtl/ctl/flash_upgrade.v           constant-off-by-one   caught (by ctl-sim)

Every active row is caught, and ``make mutants`` passes. The two equivalent
rows were judged by reading the RTL, not by a proof.
