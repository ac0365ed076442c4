Field layout of the FREEZE test
===============================

The FREEZE test by bulk delay and the shifter's own copy of the scale shift
(9e19f19, d5a7b6a, 44b922e) change the guard of every path, so the field
image was placed and routed again from a clean clone.

Strict legalisation at 89%
--------------------------

``make field-full`` on a clean clone of d5a7b6a packed the image into 77,137
cells for the static placer's legaliser (76,503 on 7086510), with 74,920 of
83,640 logic cells (89%, 73,862 before) and 58,672 flip-flops. Each guard of
paths 0 and 2 in its floorplan region grew from about 3,790 to 4,050 logic
cells. The committed seed 5 left strict legalisation and was in router1
when the run was stopped, and all ten other seeds tried (1, 4 and 10 of the
seed list, 2, 3, 6, 7, 8, 9 and 11 beside it) stayed in it for 11 to 58
minutes and were stopped. The field
placement record found the same stall from about 88% on, with one of two
seeds passing between 87% and 88% (``runs/flow/field-placement.rst``), so
the density, not a structure of the new logic, is the limit again.

The guard of d5a7b6a formed each meter's leak as a choice between two whole
differences, so it kept a second subtractor for pts and for ptl, and its
p_freeze compared the hold count with D_b + 1. 44b922e selects the
subtrahend and the operand in front of one adder each and takes p_freeze
from the meter flag of the sample before. The guard alone at 26 lags then
synthesizes to 2,553 LUT4 and 715 CCU2C against 2,559 and 751 (649414f: 2,414
and 705), and the image to 74,561 logic cells and 77,100 legaliser cells.
The d5a7b6a run was stopped once 44b922e was committed.

Sign-off run of 44b922e
-----------------------

``make field-full`` on a clean clone of 44b922e took 2 h 19 min and judged 16
jobs passed, 5 known misses and 4 failed (``build/full-field/summary.txt``):

=====================  =======  ==============================================
Job                    Verdict  Figure
=====================  =======  ==============================================
field-pnr              FAIL     seeds 5, 1 and 10 stayed in strict
                                legalisation and were stopped after about 20
                                minutes in it, seed 4 left it and was stopped
                                in router1 after 5,616 s with 39,060 arcs
                                left, once seed 7 beside it had passed
field-pack             FAIL     no bitstream, as the committed seed failed
field-image            FAIL     no field bitstream
guard-ooc-1            FAIL     the guard alone at 26 lags, 163.61 MHz against
                                164 (``runs/guard/ooc-26-timing.rst``)
guard-ooc-2, 3         pass     167.03 and 172.24 MHz
model-field            known    14 of the 20 runs with a bulk delay of 40 or
                       miss     more meet all three segments, none of 24 or
                                less, 15 of 40 runs clip 149 samples, every
                                restart within 10.40 ms
solver-ooc-field-1..4  known    97.49 to 100.92 MHz against 123
                       miss
every simulation,      pass     line coverage 2,858 of 2,919 (97.9%), the
coverage, golden,               golden rebuild with SHA-256 d421e989...e48dee
canceller alone                 and the canceller alone at 175.65, 170.94,
                                171.26 and 167.06 MHz
=====================  =======  ==============================================

Beside the run, seeds 2, 3, 6 and 7 of the same netlist were placed from the
same clone (``make build/flow/field/pnr-<seed>/nextpnr.status``). Seed 3
stayed in strict legalisation and was stopped with the others, and seeds 2, 6
and 7 left it in about ten minutes. Seed 7 passes every check::

    clock                     target MHz  Fmax MHz  setup ns  hold ns  result
    clk_ctl                        61.44     93.88      5.62     0.32  PASS
    clk_cxl                       122.88    127.99      0.32     0.36  PASS
    clk_slv                        92.17     97.74      0.62     0.36  PASS

with every receive, reference, PLL and oscillator clock, no endpoint over its
bound, all 1,346 crossings and the pad budget, and router1 6,180 s. Its worst
clk_cxl path starts at ``clock_lost`` of path 0's ``rx_align``. Picture of
its placement: ``runs/flow/field-freeze.png``.

From that routed seed, in the same build, ``make field-pack
FLOW_FIELD_SEED=7`` wrote the field bitstream (1,932,286 bytes, SHA-256
d6900d32...857d05) after ``flow/seeds.py`` passed the seed, and ``make
field-image FLOW_FIELD_SEED=7`` built the dual-boot image with the golden
bitstream of the ``golden`` job (SHA-256 d421e989...e48dee): 17 boot cases
pass, multiboot SHA-256 4b3083cc...dd1a21.

Seed 2 passes every check as well (clk_cxl 129.13 MHz, +0.39 ns, clk_slv
99.30 MHz, +0.78 ns, clk_ctl 90.46 MHz, hold 0.32 ns or more, 1,346
crossings, router1 8,024 s), and ``flow/seeds.py --committed 7`` over seeds
7, 2 and 4 passes the rule. Seed 6 reached the limit of 10,800 s in router1
with 12,752 arcs left (status 124). The committed seed is now 7 and the seed list 7, 2, 6 and 4, the
seeds of this netlist that left legalisation, so ``make field-full`` on
the next commit places the seeds that passed here. That run was not made.

``make field-upgrade`` in the same build then sent all 9,225 pages of the
field slot of that image through the flash engine of the release control
block (37 erases, 9,225 programs), and the upgraded flash boots the field
slot with the golden slot, its spare and the jump table unchanged (1,625 s)::

    upgrade done: 9225 pages through the engine, 37 erases, 9225 programs
    pass golden slot, spare slot and jump table unchanged, boot field from the upgraded flash

Not run: any seed beyond 1 to 7 and 10 on this netlist.
