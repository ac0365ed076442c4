Place and route 8: step-size candidates in two registers
========================================================

On the two routed seeds of place and route 7 (60670a9) 15 of the 23 and 26
clk_cxl endpoints over 8.14 ns lay in the step-size schedule, behind two
carry chains in series in each step-size candidate and behind the sums of the
level in the climb and dwell tests, and seven in the guard's scaled residual
behind its shift register (``runs/flow/place-and-route-7.rst``). 89e3a7d gives
each candidate two registers and tests the sums every cycle (design review
row 55), and 90fff44 gives the guard's estimate shifters their own copy of the
shift. We synthesized 89e3a7d and started ``make pnr`` on seeds 1 to 4 and the
same rule on seeds 5 to 8 (router1, the committed floorplan, the cluster
table of 037383b, no pad groups).

Synthesis
---------

68,771 LUT4 and 58,219 flip-flops, 161 block RAMs and 156 of 156 multipliers.
``flow/apart.py`` found the 16 strobe and phase flops and the 8 flops of
multiplier B's select line of each guard with no load outside it.

Routing
-------
