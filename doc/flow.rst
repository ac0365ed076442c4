Build flow
==========

The image is built with open tools only: yosys (``synth_ecp5``) for synthesis,
nextpnr-ecp5 for placement and routing on the LFE5U-85F-8BG756 and ecppack for
the bitstream. Every step runs from committed files through the targets in
``mk/flow.mk``. Build products go to ``build/flow/`` and ``build/pnr-<seed>/``
and are never committed.

Targets
-------

================  ==============================================================
Target            Result
================  ==============================================================
``lint``          Verilator lint of the whole RTL with its default warnings as
                  errors, the ECP5 primitives taken as black boxes from yosys
``pins``          pin check of the LPF against the ports of ``repeater_top``
``synth``         ``build/flow/synth/repeater_top.json`` and the utilization
                  report by unit
``fit``           nextpnr packing of the field image (26 taps) with the LPF,
                  failing when any cell type is over the device's count (run
                  in CI)
``pnr``           the committed seed and three others, side by side, each with
                  its timing report, multiplier rows and placement picture
``pack``          ``build/flow/repeater_top.bit`` from the committed seed, only
                  when that seed meets timing
``reports``       the utilization and seed summaries of the runs above
``field-synth``   ``build/flow/field/synth/repeater_top.json`` with TAPS 26
                  and IMAGE 1, and its utilization report
``field-pnr``     the field image on its committed seed and three others,
                  side by side in ``build/flow/field/pnr-<seed>/``, judged by
                  ``flow/seeds.py``
``field-pack``    ``build/flow/field/repeater_top_field.bit`` from the
                  committed field seed, only when that seed passes
``field``         ``field-pnr`` and then ``field-pack``
``full``          every full-size result of the release rebuilt from an empty
                  build (Full-size run below)
``field-full``    every full-size result of the field image rebuilt from an
                  empty build (Field sign-off below)
``flow-test``     unit tests of the flow scripts and the small test design end
                  to end
``mutants``       the planted-bug run of ``scripts/mutants/table.csv``
================  ==============================================================

The committed seed is ``FLOW_SEED`` (5) and the others are 4, 7 and 8. Seed 5
was the first of twelve seeds of the same netlist to route, and seeds 4, 6
and 7 also met every clock and the crossing check
(``runs/flow/place-and-route-9.rst``). A
release needs every clock met, hold included, on the committed seed and on at
least one of the others, which ``flow/seeds.py`` checks after all four runs
have finished. nextpnr uses one core, so the four runs are started as parallel
make jobs.

The field image is judged by the same rule on its own seeds.
``FLOW_FIELD_SEED`` is the committed field seed (1) and ``FLOW_FIELD_SEEDS``
the four runs (1, 3, 13 and 14). Of seeds 1 to 12 only 1 and 3 left the
static placer's strict legalisation on the field netlist of a85d23c within
28 minutes, and 13 and 14 were not screened (``runs/flow/field-cleared.rst``).
Each seed gets
the same reports as a release seed (timing, crossing endpoints, multiplier
rows and I/O budget) and the floorplan ``flow/floorplan_field.csv``. The
field bitstream is packed only after ``flow/seeds.py`` passes the committed
field seed.

Settings
--------

Settings are grouped by stage at the top of ``mk/flow.mk``.

- Synthesis runs ``synth_ecp5 -nowidelut``. This yosys maps with abc9 in every
  case, so there is no separate ABC choice.
- We flatten the design ourselves with ``flatten -scopename`` before
  ``synth_ecp5``, so that every cell keeps the instance path of its unit.
- Flattening first lets yosys merge equal flops of different units, and the
  keep attribute on a reg does not stop it. ``flow/apart.py`` then checks the
  flops that ``flow/apart.csv`` lists (the guard's strobe register and phase
  line) and fails if any of them has left its unit or loads a cell outside
  it. Its result is ``build/flow/synth/apart.txt``.
- ``flow/carry.py`` disconnects the carry-out of every CCU2C that nothing
  reads. nextpnr gives each chain with a connected carry-out an extra CCU2C to
  bring the carry into the fabric, whether it is read or not. At 63f091f this
  removed 1,193 such cells, and the pack went from 79,549 to 77,163 logic cells.
- Every carry chain also costs a feed cell at its start. In the receive,
  control and clock sources and the step-size schedule (``FLOW_LUT_ALU_RTL``),
  adders and compares of up to 8 bits (``FLOW_LUT_ALU``) are therefore mapped
  to LUTs by yosys's generic ``techmap`` before ``synth_ecp5`` maps the rest
  to CCU2C. In the field image this saves 713 logic cells (73,962 at 711f0aa
  against 74,675 at d743783). The canceller, guard and solver keep their
  chains. Mapped there too, the field image came to 73,628 cells, but the
  canceller alone lost 5 to 14 MHz on four seeds (156.08 to 163.19 MHz
  against 164),
  because paths such as its eta fit test rest on a short chain.
  ``make schedule-ooc`` maps the schedule the same way.
- nextpnr runs with ``--placer static`` and the LPF in ``constraints/``. No
  allow-fail or allow-unconstrained option is used, so a failing clock or an
  unplaced port makes the run fail. ``flow-test`` checks this on the makefile
  itself.
- nextpnr runs the floorplan scripts in its own Python with
  ``PYTHONHASHSEED=0``. With string hashing randomized in each process, two
  runs of one seed on one netlist split at the first iteration of the static
  placer, and field seed 7 of f399ad5 met clk_cxl at 135.10 MHz on one run
  and 117.27 MHz on the next. Which part of the scripts depends on the hash
  order was not found. The golden rebuild, on the flow of a1e08da, has given
  the same bitstream on every run.
- nextpnr also writes the routed delays as SDF (``--sdf``), from which the
  timing report takes hold slack and the related-clock bounds.
- Routing uses router1 (``FLOW_ROUTER``). On the whole design router2's
  overuse fell for about fifteen iterations and then grew on every run,
  while router1 finished (``runs/flow/place-and-route-2.rst``).
- Each seed is stopped after ``FLOW_PNR_TIMEOUT`` seconds (three hours by
  default), because the field image has stayed in the placer's
  legalisation for hours. A stopped seed leaves exit status 124 in
  ``nextpnr.status`` and fails in ``flow/seeds.py`` like any other.
- ``flow/density_probe.sh`` places the release RTL with the normalization
  products of one to four solvers in LUTs, to see at which density the
  placer's legalisation stalls (``runs/flow/field-placement.rst``). It is a
  probe outside ``make full`` and needs the history of the repository.
- ``FLOW_FLOORPLAN=0`` turns the floorplan off. Those runs go to
  ``build/pnr-<seed>-free/`` so that both can be compared.

Floorplan
---------

The multipliers of the LFE5U-85F sit in three rows of 52 at y = 10, 34 and 58
of the device grid, as the chip database lists them, in pairs between x = 4
and x = 119. ``flow/floorplan.py`` runs before placement and creates one
region per row, or per part of a row. ``flow/floorplan.csv`` names a module,
an instance number, a row and an optional column range ``x0-x1``. Instances of
one module are numbered in the natural order of their instance paths, so
path 0 to 3 (DL0, DL1, UL0 and UL1) get 0 to 3. Every MULT18X18D and ALU54B
cell inside a listed instance is constrained to its region. The instance
paths and modules are read from the synthesized netlist, and a cell belongs to
an instance by the instance path that the utilization report gives it, so a
unit is matched by its hierarchy and not by the names of its cells. The script
fails if a row has no multipliers, a module of the table has no instance, the
instances given a region have more multipliers than it has sites, or two
regions overlap and together ask for more sites than their union holds.

An optional fifth column ``logic`` gives rows ``y0-y1``. The logic cells and
flip-flops of the instance are then kept to those rows within its columns,
with the same site checks for logic cells and flip-flops. A cell named after
a net of the top module stays free, even where the utilization report's vote
gives it to a unit. The small test design keeps its multiplier's logic this
way.

In the runs of b90dbe4 the guard's logic landed some 25 rows from its
multiplier, and the worst clk_cxl paths crossed that distance. The 16 logic
rows next to each canceller's half row (59 to 64% of each region taken by the
guard) then kept the static placer of nextpnr 0.11.1 in its final strict
legalisation for more than 23 minutes on the netlist of 3b9caea, because it
spreads the cells without regard to regions and applies them only there
(``runs/flow/hold-and-samplers.rst``).

The field table keeps the guards of paths 0 and 2 to rows 0 to 52 of their
canceller's half instead, 16 to 17% of each region. In the field runs of
8159c68 those two guards were split between their canceller's rows and the
status and setting links of the control block at the bottom of the die, and
the worst clk_cxl paths ran between the two parts, some 65 rows apart
(``runs/flow/field-run.rst``). The guards of paths 1 and 3 already lie in
the bottom half beside the control block and stay free.

An optional sixth column ``memory`` gives rows ``y0-y1`` for the block RAMs
of the instance, within its columns. The LFE5U-85F has four rows of 52 block
RAMs, at y = 22, 46, 70 and 82. The static placer legalises block RAMs and
multipliers together early in placement, before the logic, so the logic still
follows them. The script fails for memory rows that hold no block RAM, for an
instance with memory rows but no block RAM, and for regions that ask for more
block RAMs than they hold, alone or with an overlapping region. In the field
table each solver keeps its 12 block RAMs (handoff words, sweep store and
seed) in the two block RAM rows beside its multiplier row, the canceller's
delay ring and the guard's estimate RAM sit in the row next to the
canceller's multipliers, and each capture's 32 block RAMs stay on its path's
half of the die. In the field runs of 8159c68 the estimate RAM of path 2's
guard lay some 50 columns from its logic.

Pad groups keep a few named cells beside a pad. ``flow/groups.csv`` gives a
pattern of cell names with a path group, the port whose pad anchors the box
(``rx_clk[{path}]``), the number of logic columns in from the pad's edge and
the rows on each side of the pad. The receive paths use it for the arrival
toggle (``arrival_toggle`` of ``rx_elastic``), the four arrival samplers and
their retiming flops, eight flops per path in a box of four columns and five
rows. The script fails if a pattern matches no cell or a box has fewer flop
sites than flops.

The groups are off in the flow (``FLOW_GROUPS`` is empty). On the netlist of
d0bf500 the four seeds with the boxes reached the final strict legalisation of
76,390 cells and were still in it about five minutes later, when we stopped
them, while two seeds without the boxes, started five minutes after them, were
already through it. This repeats what the 3 by 4 boxes of c0d62c2 did
(``runs/flow/hold-and-samplers.rst``): the static placer spreads the cells
without regard to regions, and its legaliser then fails to pull eight flops
per box into a corner of the die that the receive logic already fills. The
small test design places its group inside the box
(``tests/flow/test_groups.py``).

Pinned sites bind a few named flops to fixed tiles beside a pad before
placement (``flow/sites.csv``, read by ``flow/floorplan.py``), and the placer
treats them as fixed. Each receive path pins its arrival toggle, its four
samplers and their retiming flops in five tiles around the receive clock
pad's row, one to three logic columns in from the edge:

===========  ==================================  ==========================
Tile         Flops                               Clock
===========  ==================================  ==========================
column 1     at_90, late_270                     clk_txfwd, rising
column 2     arrival_toggle and its LUT          receive clock, rising
column 3     at_0, retimed, phase_vec            clk_cxl, rising
column 2+1   at_180                              clk_cxl, falling
column 2-1   at_270 (paths 0 and 2)              clk_txfwd, falling
column 1+1   at_270 (paths 1 and 3)              clk_txfwd, falling
===========  ==================================  ==========================

A column is counted in from the pad's edge (1 is the nearest logic column)
and +1 or -1 is the row offset from the pad. The row below the pads of paths
1 and 3 (Y46) has no logic, so their 270-degree sampler sits one row above,
one column nearer the edge. Each falling-edge sampler has a tile of its own,
because nextpnr accepts a flop in a tile only if its clock, reset and clock
edge match the other flops there. Every sampler is then next to the toggle,
or diagonal to it, and the crossings from the samplers into clk_cxl (at_90 to
retimed and late_270 to phase_vec) are two tiles long. The script stops the run if a
row matches no flop, a pad has no location, a tile has too few free flop
sites, or a binding makes a tile invalid (``tests/flow/test_sites.py``).
Unlike the pad groups, the pins are not region constraints, so the static
placer's legalisation does not have to pull cells into a box.

Clusters move a few named flops next to an anchor cell after placement and
before routing (``flow/cluster.py``, run by nextpnr's ``--pre-route`` hook
with the table ``flow/clusters.csv``), so the placer's legalisation never
sees them. Each flop goes to the free flop site nearest its anchor where
nextpnr finds the tile valid, at most a given number of tiles away. Only
flops that take their data on the bypass input M move, since DI comes from
the LUT of the same slice. A flop that finds no valid free site within reach
stays where the placer put it, and the log says so. nextpnr accepts a flop in
a tile only if its clock, reset and their modes match the tile's other
flops, so a flop on the falling edge or on a raw PLL clock needs a tile
without flops, and those are rare near a dense receive path. One row uses
it, the four synchronizer flops of each clock gate, within ten tiles of its
DCCA. On seed 1 of place and route 6 the falling-edge flop of the clk_txfwd
gate lay 93 tiles from the rising-edge flop that takes it half a cycle later,
and that path missed by 1.11 ns. Up to 89e3a7d a second row moved the arrival
samplers within ten tiles of their toggle, but the falling-edge samplers
seldom found a tile, and two to six samplers per seed missed the 2.03 ns
bound of the crossing check on place and route 7 and 8, so they are pinned
now.

The script stops the run if a row matches no flop, an anchor is missing or
unplaced, or a named flop takes DI. In its first form it also stopped the
run when a flop found no valid site within reach, which ended seeds 1, 5, 8
and 10 of place and route 7 after placement, so a flop without a site now
stays in place.
The small test design holds its samplers at the far side of the die with a
pad group and checks that the cluster step brings them within two tiles of
the toggle, and that a table naming no flop and one naming a flop with a LUT
input stop the run (``tests/flow/test_cluster.py``).

A row of ``-`` leaves the multipliers of an instance to the placer, and the
deepest listed instance decides. At 24 taps every multiplier of the device is
used: 23 per canceller, 15 per solver (13 loop, correlation and coefficient
products and the two normalization products of ``solver_lmul``) and one per
guard. Each path keeps its multipliers together, so that its logic gathers
around them instead of spreading over the width of the device:

======  =====================  ======================  ===================
Path    Canceller and guard    Normalization products  Solver loop
======  =====================  ======================  ===================
0       row 10, x 0 to 57      row 10, x 58 to 59      row 34, x 0 to 31
1       row 58, x 0 to 57      row 58, x 58 to 59      row 34, x 32 to 60
2       row 10, x 64 to 126    row 10, x 62 to 63      row 34, x 92 to 126
3       row 58, x 64 to 126    row 58, x 62 to 63      row 34, x 61 to 91
======  =====================  ======================  ===================

Every region is full. The two multipliers of a DSP slice (x = 4 and 5, 8 and
9, and so on) share its four clock inputs, and in our runs nextpnr timed every
register of a multiplier on CLK0. When a clk_slv normalization product shared a slice
with a clk_cxl canceller multiplier, the packer moved the canceller's
registers to CLK2 and nextpnr timed them against clk_slv, so they showed as
unsynchronized crossings and were missing from the clk_cxl figures. The
normalization products of a path therefore fill one slice of their own, and
``flow/timing.py`` fails on any multiplier register that is clocked by a
net other than its cell's CLK0. The paths receive on one side and transmit
on the other, so the transmit and receive ports are a half width away from
the logic of a path either way. The field image
(``flow/floorplan_field.csv``) has 25 multipliers per canceller, one per
guard and 13 per solver, all on their path's clock.

Reports
-------

Utilization (``build/flow/synth/utilization.txt``) gives, per unit of
``flow/budget.csv``, the number of instances found and the LUT4 equivalents
(one per LUT4, two per CCU2C, four per TRELLIS_DPR16X4), flip-flops, EBRs and
MULT18s beside the requirement's estimate and the architecture's figures. A cell
belongs to the deepest enclosing instance whose module is listed for a unit.
abc's LUTs and some renamed flip-flops carry no instance path, so each one is
given the unit that most of its loads belong to, or failing that its drivers.
LUT and flip-flop figures per unit are therefore close, not exact, while EBRs
and multipliers are exact. For the guard this came within 2% of its LUTs
synthesized alone (``runs/flow/full-synthesis-1.rst``).
The report fails when a unit has fewer or more instances than the budget
lists. The estimates are compared, never used as limits.

The last column (cells) counts the LUT positions that nextpnr will pack:
one per LUT4, two per CCU2C, six per TRELLIS_DPR16X4 (the RAM and its write
port), and two more for the feed-in CCU2C of every carry chain and for the
feed-out CCU2C of every chain whose carry-out is still connected. On the
field and release netlists of the release RTL it gives 78,586 and 72,505
against the 78,588 and 72,507 logic cells that nextpnr packed.

Timing (``build/pnr-<seed>/timing.txt``) is built from the nextpnr log, its
JSON report with ``--detailed-timing-report`` and the routed netlist.

Endpoints (``build/pnr-<seed>/endpoints.txt``, ``flow/endpoints.py``) count,
for every clock of ``flow/clocks.csv`` with a single name, the inputs whose
latest arrival from a launch on the same clock exceeds the time to their
capture edge (the period, or half of it between opposite edges), from the
routed SDF with both clock insertion delays and the input's setup time. The
report lists the worst 20 and counts the misses per instance, since nextpnr
names only the worst path of each clock. Any endpoint over its bound fails
the run in the seed summary. For the global clocks the figures equal
nextpnr's, whose global network has no delay; for the raw PLL clocks of the
clock gates, which run on local routing, they include the skew that
nextpnr's own figure leaves out.

=========================  ==================================================
Section                    Contents
=========================  ==================================================
clocks                     target and achieved frequency, setup slack and
                           hold slack for every clock
crossings                  one line per endpoint that a clock other than its
                           own launches, with its kind, routed delay
                           (clock-to-out, logic and routing) and bound
dual-clock RAMs            distributed and block RAMs written on one clock
                           and read on another
=========================  ==================================================

The report names one launch clock per net, so the check also follows every
endpoint's fan-in in the routed netlist back to its flops and counts a crossing
for each other clock it finds there. The bound of a crossing is the period of
its destination clock. A crossing passes in these cases:

- its endpoint is the first flop of ``sync_bit`` or ``reset_sync`` fed
  straight from a flop;
- its endpoint is the asynchronous reset of such a cell, fed by an OR of flops
  (each LUT on the way gives exactly the OR of its inputs). An OR of flops
  cannot assert the reset by a glitch, and a momentary release is absorbed by
  the two stages;
- its endpoint is a flop whose output net carries ``async_reg`` and feeds
  only flop data inputs, which is how the arrival-phase samplers and the clock
  gate enables are written. When the capture clock belongs to a group of
  related clocks in ``flow/clocks.csv``, the group samples the signal on the
  edges of all its clocks, and the bound is the least spacing of those edges,
  90 degrees or 2.03 ns for clk_cxl and clk_txfwd (``async_reg phase
  sampler``). Otherwise it is the capture period;
- it is a held-data flop of ``cdc_handshake`` fed from the same cell;
- its other-clock flops are reached only through a dual-clock LUT RAM;
- both clocks are outputs of the PLL with the same frequency, listed in
  ``flow/clocks.csv`` with their phase (clk_cxl and clk_txfwd). The bound is
  then the time from the launch edge to the next capture edge, three quarters
  of a cycle from the rising edge of clk_txfwd to the rising edge of clk_cxl
  for the retimed arrival-phase samples. The
  delay checked against it is taken from the SDF and holds the launch clock's
  insertion delay, clock-to-out and path, less the capture clock's insertion
  delay, plus the capture flop's setup time and the assumed skew of both
  global clocks (``skew`` in the table, 0.15 ns each). nextpnr gives the
  global network no delay, so the skew between two global clocks is an
  assumed figure, not taken from device data;
- its other-clock flops are all settings listed in ``flow/quasi_static.csv``
  with a reason. The one entry is ``delta_held`` of the solver, which loads
  only during the clk_cxl path reset; the top-level testbench fails if DELTA
  changes while the path's clk_slv reset is released.

Anything else is reported as unsynchronized and fails, and so does other logic
ahead of a synchronizer. Every clock must also match ``flow/clocks.csv``, so a
wrong FREQUENCY in the LPF fails even where timing would pass. A clock that
nextpnr reports without interior paths (clk_txfwd) is listed as such with the
frequency of the table. A missing section, an unparsed summary line or a clock
in the report that is not in the list fails the report. The small test design
in ``tests/cases/flow`` holds one crossing of each kind, and a variant with an
XOR before a reset synchronizer, logic after an ``async_reg`` flop, a wrong
phase and no settings table must fail on each of them. ``hold_top`` must fail
on hold, both in nextpnr's list and in the SDF figure.

Hold
~~~~

nextpnr 0.11.1 checks hold for the ECP5. It includes the routed delay of
clock nets on fabric routing, gives the global network no delay, and only
prints the violations it finds (``N Hold/min time violations`` and one
``Hold/min time violation`` error per path, at most ten, which also make the
run exit with an error), so a clean run has no hold figure in its log.
Between related clocks, two clocks that one
net drives through logic, it applies the clock-to-clock delay with the wrong
sign: the small design ``tests/cases/flow/hold_top.v`` clocks a flop from a
copy of its clock delayed through eight LUTs, and nextpnr flags the path from
the late clock back into the early one (-4.44 ns) and misses the path into
the late clock, which is the one that fails. We take no hold or setup
figure of nextpnr between related clocks, and the timing report does two
things:

- It parses nextpnr's hold violations of the routed design and fails on each
  one, and on a count line whose paths it cannot read.
- It computes the hold slack of every input with a hold check in the SDF
  (flip-flop data, enable and reset, RAM write ports, multiplier and I/O
  registers). Each arrival is followed back through the cell arcs and
  interconnect to the clock pin that launched it, and each clock pin back
  through buffers and logic to its source pin, so that launch and capture
  start from one origin. The slack is the arrival of the launch (insertion
  delay, clock-to-out and path) less the insertion delay of the capture
  clock and the hold time. Both are taken at the least delays of the SDF and
  again at the greatest, and the smaller slack counts, because a clock path
  that launch and capture share cannot be fast and slow at once.

A launch counts when it runs on the capture clock, on a clock with the same
source pin (the LUT-delayed clock above), or on a clock related to it in
``flow/clocks.csv``. For a related pair the hold edge is the capture edge one
period before the setup edge, and the assumed skew of both clocks is taken
off. Unrelated clocks are covered by the crossing rules. The hold column of
the clock table is the least slack per capture clock, a clock with interior
paths and no hold figure fails, and so does a clock that nextpnr does not
constrain but that has a negative slack. On the routed seed 4 of b90dbe4 the
check gives 0.36 ns for clk_cxl, clk_slv, clk_ctl, clk_osc and the receive
clocks, all on global nets, and 0.47 ns for ref_clk on fabric routing.
Within one global net this rests on nextpnr's zero-delay model of the
network.

Multiplier rows (``build/pnr-<seed>/rows.txt``) count the placed multipliers
per row and per unit from the routed netlist and fail on a multiplier off the
three rows. ``placement.png`` shows the three multiplier rows as blue lines,
the logic density in grey and the
multipliers and EBRs coloured by unit (canceller red, solver blue, guard
green, capture cyan, control violet, receive yellow, transmit orange).

The pin check fails on an unparsed LPF line, on a port without a pin or
``IO_TYPE``, on a pin that is not in the CABGA756 package of the Trellis
database, on a pin used twice, on an I/O standard whose VCCIO differs from the
bank's planned supply (``flow/banks.csv``), on a pin outside the bank that the
pin and bank plan gives its port (``flow/pin_banks.csv``), on LVDS on the
complement side of a pair (inputs may use the A or C side, outputs only the A
side, where the LVDS drivers are), on an LVDS output outside banks 2, 3, 6
and 7, and on a clock port whose FREQUENCY differs from ``flow/clocks.csv``.

Continuous integration
----------------------

``.ci/run`` installs what it uses and runs every target of ``make test`` in
its own make call, printing ``N passed, N failed`` at the end. CI synthesizes
the whole design in its field configuration (TAPS 26, IMAGE 1) and packs it
into the device with nextpnr (``fit``), which applies the LPF and fails when
any cell type is over the device's count. The field image ships next and is
the larger one, so a change that no longer fits shows there first.
Placement, routing, timing and the bitstream are not part of CI, because place
and route of the whole design takes far longer than the CI aim and its timing
is a release criterion. They are built by ``pnr``, ``pack``, ``field`` and
``full``. Synthesis and the planted bugs start in the background and the other
targets run beside them.

A complete ``bash .ci/run`` on a clean clone of 72692a9 with an empty HOME
passed its 22 targets in 928 s beside seven place-and-route runs
(``runs/tb/top-level.rst``). Synthesis of the whole design takes about seven
minutes of it and runs beside the simulations. On the RTL of 9bf18b2 the
field synthesis took 318 s on one core and ``make fit`` packed it in 15 s,
against 282 s for the release synthesis in the release run, so the switch
adds well under a minute to CI. ``bash .ci/run`` on a clean clone of 346a0ad,
held to three cores with ``taskset`` beside other work, passed its 22
targets in 1,256 s. There ``fit`` took 1,000 s and the planted bugs 1,250 s,
both sharing the three cores with the simulations.

Full-size run
-------------

``make full`` runs ``flow/full.sh``, which removes every folder that a
full-size target writes and then builds all of them again from committed
files. Lint and synthesis come first, and a failure there ends the run. The
four place-and-route seeds, the bitstream and the flash image with its boot
cases then run as one chain, which took 98 minutes in the release run
(``runs/flow/release-run.rst``). Beside it, five at a time, run the release
campaign of the model (``make model-release``), the full-length and
closed-loop runs, the early-wander run, the netlist smoke test and its planted
copy, line coverage, the four-state run, and the units out of context on the
seeds of their run records (canceller seeds 1 to 4, guard 1 to 3, serial and
look-ahead solver 1 to 4).

Each job writes its log, exit status and time to ``build/full/``.
``flow/full.py`` then takes the figures of each job from its build files or
its log, and fails the run on a job that did not run, a job that failed and is
not listed in ``tests/known_misses_full.txt``, and a job whose figures are not
found. The result is ``build/full/summary.txt``.

Field sign-off
--------------

``make field-full`` runs ``flow/full.sh field``, the same script with the
field's job list. It empties the whole build except ``build/full/``, because
it rebuilds the golden image too, and writes its jobs to
``build/full-field/``. ``bash flow/full.sh field --list`` prints the jobs
without running them.

- Lint and ``field-synth`` come first, and a failure there ends the run.
- ``field-pnr`` and ``field-pack`` run as one chain, and beside them the
  golden rebuild (``make golden``), the field campaign (``make
  model-field``), the closed-loop, full-length, early-wander, netlist,
  coverage and four-state runs at ``TAPS=26 IMAGE=1``, and the units out of
  context (canceller and solver at 26 taps on seeds 1 to 4, guard on seeds
  1 to 3).
- The dual-boot image with its boot cases (``make field-image``) runs last,
  once both bitstreams exist.

A job whose make target does not exist on the commit fails, and its log ends
with a line that names the missing target. ``flow/full.py --run full-field``
judges the run against ``tests/known_misses_field.txt`` into
``build/full-field/summary.txt``. The field figures are taken from
``build/flow/field/`` (utilization, seed summary and bitstream), the boot
case lines of ``field-image`` and the 26-tap start, step and restart lines of
``model-field``. ``golden`` is judged by its exit status alone.

Planted bugs
------------

``scripts/mutants/draw.py --seed N`` picks lines from ``rtl/``,
``constraints/`` and ``mk/flow.mk`` and appends one row per line to
``scripts/mutants/table.csv``. Each row keeps the line text as its anchor,
with the lines before and after it, the operator and the exact text that is
replaced. The operators are fixed:

======================  ====================================================
Operator                Fault
======================  ====================================================
invert-condition        ``if (c)`` becomes ``if (!(c))``
swap-add-sub            the first ``+`` becomes ``-``, or ``-`` becomes ``+``
constant-off-by-one     a sized decimal or a compared constant grows by one
drop-reset-term         the reset leaves the sensitivity list
swap-and-or             ``&&`` and ``||`` are exchanged
flip-bit-constant       ``1'b0`` and ``1'b1`` are exchanged
swap-equality           ``==`` and ``!=`` are exchanged
lpf-frequency           a FREQUENCY is halved
lpf-io-type             LVDS, LVCMOS25 and LVCMOS33 are exchanged
lpf-drop-locate         a port loses its LOCATE
flow-drop-option        a device, LPF, report or floorplan option of the
                        nextpnr run is removed
======================  ====================================================

``scripts/mutants/run.py`` copies the committed tree into ``build/mutants/``
once per row, finds the anchor (in its own file first, then in every tracked
file of the same kind, so a moved line keeps its fault), plants the fault and
runs the checks that ``scripts/mutants/checks.csv`` lists for the file, in
order, until one fails.

============================  ===============================================
Faulty file                   Checks
============================  ===============================================
``rtl/canceller/``            ``canceller-sim``, ``sim``
``rtl/solver/``               ``solver-sim``, ``sim``
``rtl/guard/``                ``guard-sim``, ``sim``
``rtl/io/``                   ``io-sim``, ``sim``
``rtl/ctl/``                  ``ctl-sim``, ``sim``
``rtl/common/``               ``sim-selftest``, ``canceller-sim``,
                              ``solver-sim``, ``io-sim``, ``ctl-sim``, ``sim``
other RTL                     ``sim`` (top-level testbench)
``constraints/``              ``pins``, ``pins-check``
``mk/flow.mk``, ``flow/``     ``flow-test``
============================  ===============================================

RTL faults must first elaborate (``make elaborate``). Every check also runs
once on an unchanged copy. A check that fails there cannot catch anything, so
it is reported as a failure and left out of the rows. A row is caught, not
caught, does not build (RTL that does not elaborate), not applied (its anchor
or its text is gone) or not judged (none of its checks passes on the
unchanged copy). The run fails on a failing unchanged check, on any row that
is not caught, not applied or not judged, on fewer than three active rows and
when no active row is in the constraints or flow settings. A row marked
``equivalent`` in the table stays listed and is not run. Rows are only ever
added by later draws.
