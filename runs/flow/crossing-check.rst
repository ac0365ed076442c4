Crossing check on the two-path netlist
======================================

The diagnostic place and route of two paths (``two-path-diagnostic.rst``)
left 48 failure lines in ``flow/timing.py``. We went through them one by one,
changed the RTL where the design was at fault and the check where it did not
know a safe form, and ran the check again on the same routed netlist of
50ebf85::

    python3 flow/timing.py --log nextpnr.log --report report.json \
        --netlist two_paths.json --routed routed.json \
        --clocks flow/clocks.csv --quasi-static flow/quasi_static.csv

The routed netlist predates the RTL changes, so the findings that those
changes remove are still counted in the second column.

==========================================  ======  =====  ======================================
Failure lines                               Before  After  Resolution
==========================================  ======  =====  ======================================
path reset synchronizers, OR of flops       16      0      OR of registered resets
receive reset behind rx_hold                4       0      OR of registered resets; in the RTL
                                                           rx_hold now leaves a flop (641f093)
rx_align samplers at 0 and 180 degrees      4       0      async_reg capture feeding only flops
clk_txfwd to clk_cxl retime                 4       0      related clocks, edge bound of 6.10 and
                                                           2.03 ns, routed 0.94 to 1.13 ns
crossings into clk_txfwd, clk_txfwd not     5       0      clock without interior paths, listed
in the report
gate enables from clk_osc                   4       0      async_reg capture feeding only flops
raw PLL outputs not in the clock list       4       0      listed in ``flow/clocks.csv``
clk_osc to clk_slv without endpoints        1       0      launch clocks found from the netlist
datapath and status resets behind the       4       16     RTL: clocks_bad is a flop (641f093),
inverter of clocks_good                                    so these become an OR of flops
mute flop set from clk_osc                  1       1      RTL: set through a reset synchronizer
                                                           in clk_cxl (641f093)
DELTA read in clk_slv                       0       0      16 endpoints pass as a quasi-static
                                                           setting with a testbench assertion
handoff entry read in clk_cxl               0       32     open, see below
clk_cxl setup                               1       1      the guard, see the diagnostic record
==========================================  ======  =====  ======================================

The report of nextpnr names one launch clock for each net. Where a LUT
combines flops of two clocks, the endpoints appear under one of them only, so
a crossing could hide behind a same-clock path. The check now follows each
endpoint's fan-in to its flops and counts a crossing for every other clock it
finds. This showed two crossings that the earlier check had not seen:

- The solver's ``delta_held`` is a clk_cxl flop, read by the clk_slv logic of
  the Q sum without a synchronizer. It loads only during the clk_cxl path
  reset, and DELTA may be written only while the path is held in reset. We
  listed it in ``flow/quasi_static.csv`` and made the top-level testbench fail
  when DELTA changes while the path's clk_slv reset is released. The
  self-test writes DELTA in traffic and sees that failure.
- On this netlist, clk_slv flops reach the clk_cxl entry register of the
  handoff through LUTs after the distributed RAM, not through the RAM. The
  earlier check passed every endpoint with a RAM in its fan-in, the new one
  only those whose other-clock flops all sit behind the RAM. The handoff has
  since moved in part to block RAM, so the finding has to be read again on
  the next routed netlist before its cause is named.

Each new rule has a case in the small test design of ``tests/cases/flow`` and
a variant that must fail (an XOR before a reset synchronizer, logic after an
``async_reg`` flop, a wrong clock phase and a missing settings table). All 51
flow tests pass.

Not checked: the quarter-cycle bound from the receive clocks to the samplers
is still read by hand from the report; the related-clock bound leaves out
setup time and the skew between the two global clocks.
