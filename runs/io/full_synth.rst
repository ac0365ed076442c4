Full-top synthesis
==================

We synthesized the whole of ``repeater_top`` at commit 26fac7f to check that
every unit elaborates and maps inside the top level, and to read the size of
the receive, transmit and clock units there. The script reads the same sources
as ``flow/synth.tcl`` (yosys 0.69, ``synth_ecp5 -nowidelut`` after a flatten
that keeps the unit scope names), and ``flow/utilization.py`` split the result
by unit against ``flow/budget.csv``.

=========  ====  ======  ========  ======  ===  ====
Unit       Inst  LUT     LUT req.  FF      EBR  MULT
=========  ====  ======  ========  ======  ===  ====
receive    4     1,727   2,800     1,188   0    0
transmit   4     161     1,800     417     0    0
clock      1     93      700       107     0    0
=========  ====  ======  ========  ======  ===  ====

The receive units keep their 16-sample buffers in distributed RAM (796
TRELLIS_DPR16X4 cells in the whole design, 32 of them here), so they use no
block RAM where the requirements estimate 4. The netlist has 12 IDDRX1F, 16
ODDRX1F, 1 EHXPLLL, 1 OSCG and the 4 DCCA gates of clock_reset.

The whole design came to 108,295 LUTs against 83,640 in the device. The excess
is in the canceller (34,329), the solver (35,486) and the guard (32,399), so the
image cannot be placed at this commit. This run did not place or route.
