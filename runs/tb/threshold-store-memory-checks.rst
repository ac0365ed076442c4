Checks of the threshold register, the capture store stage and the memory rows
==============================================================================

Commit 8a97e25 moved the residual-rise comparison of ``step_schedule`` from
stage C to stage D behind a threshold register, and gave the capture store's
enable, address and sample a register of their own before the block RAMs.
Commit ca05cf8 added memory rows to the floorplan table. We wrote checks for
all three from what each change is meant to do. The runs below were made on
the commits named in each table, on the working tree of branch wip-tests3.

Step-size schedule
------------------

``make schedule-equiv`` proves with sby that the unit drives the same
``mu_shift`` in every cycle as the unit of 3df026e (kept in
``tests/cases/schedule``), with both reset in the first cycle, ``rst`` free
afterwards and ``tx_strobe`` never high in two consecutive cycles. The engine
is k-induction (smtbmc with yices, depth 3), helped by lemmas that every
shared register is equal in both units and that the old registered test
equals the new comparison at stage D. Two runs must then give a trace on
which ``mu_shift`` itself differs.

==========================================  ========  ==========  ==========
Run (053b01b)                               Result    Step        Time
==========================================  ========  ==========  ==========
proof, spacing assumed                      PASS      unbounded   1.3 s
``tx_strobe`` in consecutive cycles         FAIL      7           1.2 s
reference with its rise test at equality    FAIL      7           1.4 s
==========================================  ========  ==========  ==========

The whole target takes about 4 s, so it is in ``TEST_TARGETS``. An earlier
attempt with ``abc pdr`` and no lemmas was still open after 14 minutes and
was stopped. The lemmas name internal registers, so the miter is read with
``read_slang``, while synthesis reads the same sources with ``read_verilog``.

The premise holds while ticks are eight cycles apart, as the canceller's
contract states. Nothing asserts it in the RTL, the top-level monitor only
logs a short tick, and the canceller document lists irregular ticks as not
covered.

``make schedule-ooc`` (the unit alone at 164 MHz, static placer) on the old
and the new source:

======  ===========  ===========
Seed    3df026e      053b01b
======  ===========  ===========
1       143.68 MHz   168.69 MHz
2       148.43 MHz   176.93 MHz
3       142.03 MHz   153.35 MHz
======  ===========  ===========

On seed 3 the worst path is now the comparison's carry chain, through
``restart``, into the clock enables of ``level`` and ``count`` (6.52 ns). The
change was not placed and routed in the field image here.

The comparison at stage D then missed clk_cxl by 0.11 ns in the field image
(seed 6 of f83f571) on a route across the die into the enables of ``level``
and ``count``. Commit 50a8735 therefore takes the rise test at stage C again,
as the carry out of ``long_mean + (long_mean >> rise) - short_mean`` after one
LUT level that reduces the three terms to two, so stage C holds one carry
chain. ``risen`` is again a register loaded at stage C, so the proof no longer
needs the spacing of ``tx_strobe``, and its run that dropped that premise was
removed. On 50a8735 the proof passes in 1.7 s, the reference with its rise
test at equality fails at step 7 in 1.1 s, and ``make schedule-ooc`` gives
196.04, 177.21 and 195.08 MHz on seeds 1 to 3.

Capture store stage
-------------------

The ``capture_edges`` test of ``make ctl-sim`` arms with the strobes paused,
so that the first word is known, and checks:

- the first word after an arm and the last word of a post-trigger count of 20,
- sixteen forced captures of 151 words, each followed by one of 5 words whose
  arm is released 0 to 15 cycles after the recorder reaches DONE. The last
  word before the re-arm must be in place and the new capture must hold only
  words sampled after its arm,
- 32 host stops on paths 1 and 2, released at every cycle of two strobe
  periods. The first and last words and the length must match the samples
  sent. The stops must meet a strobe and a word in the store stage at least
  once,
- that no word lands past the last counted word.

The earliest re-arm reached the recorder 226 clk_cxl cycles after DONE, so a
re-arm can never meet a word in the store stage. Of the 32 stops, 4 met a
strobe and 4 a word in the store stage. The bench holds the sample for eight
cycles after each strobe, as the canceller does, so a sample register loaded
a cycle late cannot be seen.

Faults planted in a copy of ``capture.v`` (Icarus, not committed), and the
checks that failed:

======================================================  ================================================
Fault                                                   Checks that failed
======================================================  ================================================
write enable not registered                             first word (33), last post-trigger word, last
                                                        word before re-arm (16) and before stop (32)
address taken a cycle late (also ``store_late``)        every word check, and the re-armed capture held
                                                        a word from before its arm (16)
enable never cleared                                    no word past the last counted word
last post-trigger word not written                      last post-trigger word, last word before
                                                        re-arm (16), re-armed capture (16)
stop drops the word in the store stage                  last word before the host stop (4)
address loaded only with the enable                     first word (3), capture from the arm
valid count steps by two                                lengths (1, 16, 32), first and last words
stop ignored while armed                                stopped by the host (time-out run)
re-arm ignored in DONE                                  armed, re-armed length and words (time-out run)
post-trigger count never ends                           done after its post-trigger count
post-trigger count of 4 never ends                      done again, re-armed capture
======================================================  ================================================

``store_late`` (address forced to the recorder's pointer) and
``narrow_sweep`` (stops on path 1 only, which never meet the store stage) are
planted faults of ``make ctl-sim``. The whole target passed on 567db48 in
about 6 minutes (Verilator build 4 minutes, runs 2 minutes).

Memory rows
-----------

``tests/flow/test_memory_rows.py`` places a design of three one-block-RAM
stores and a counter with the static placer. Results of ``make flow-test`` on
88b89ae (169 passed, 2 expected failures, 151 s):

==================================================  =======================================
Case                                                Result
==================================================  =======================================
stores 0 and 1 given rows 82 and 46-70              X100/Y82 and X19/Y46 (both near X50/Y46
                                                    without the table)
rows 30-40                                          stops, names the rows of the device
columns 121-126                                     stops, but names the rows as the cause
memory rows on the counter                          stops
two regions over one site                           stops
three regions that fit only in pairs                expected failure, the placer stays in
                                                    its legalisation (300 s and more)
stop names the table file                           expected failure
==================================================  =======================================

With the floorplan's own stops removed, the three tables with too few sites
left the static placer running past 20 s instead of failing, so those stops
are the only guard, and the table with memory rows on the counter placed
without a word. The overlap count is pairwise and shared with the multiplier
regions.

Because the count is pairwise, we matched the memory regions of
``flow/floorplan_field.csv`` to the block RAM sites by hand. Each unit was
synthesized alone at 26 taps (canceller 1, guard 1, solver 12 and capture 32
block RAMs per path), and the three block RAMs of the register file and page
buffer were left free. All 187 find a site of the 208, which is the total of
the field synthesis in ``runs/flow/field-placement.rst``.

The pairwise count and the unnamed table were then mended in
``flow/floorplan.py``. The multiplier and block RAM regions are matched to
their sites all at once, and every stop of the script ends with the name of
the floorplan table. Both tests above now pass (``make flow-test``), and the
three-region table stops in the floorplan within a second. A region whose
columns hold no block RAM is now reported with its columns.

Not run
-------

- Place and route of the field image with either commit.
- The matching above on the field netlist itself, since no field synthesis
  was run.
