Wide LUTs in synthesis
======================

We synthesized one canceller alone (``TAPS`` 24) with and without
``-nowidelut`` to choose the synthesis option before the top level existed::

    yosys -p "read_verilog -lib +/lattice/cells_bb_ecp5.v; \
        read_verilog -Irtl/common rtl/canceller/canceller.v rtl/canceller/canceller_taps.v \
        rtl/common/async_fifo.v rtl/common/sync_bit.v; \
        synth_ecp5 -top canceller -nowidelut; stat"

=============  =======  =======  =======  ======  ==========  ======  ========
Option         LUT4     CCU2C    PFUMX    L6MUX   TRELLIS_FF  MULT18  run time
=============  =======  =======  =======  ======  ==========  ======  ========
-nowidelut     7,419    1,958    0        0       6,462       23      57 s
-widelut       8,673    1,953    1,391    473     6,462       23      64 s
=============  =======  =======  =======  ======  ==========  ======  ========

Without wide LUTs the canceller needs 1,254 fewer LUT4s and no PFU
multiplexers, which also leaves the placer free to split slices. We keep
``-nowidelut``. This yosys always maps with abc9, so no ABC option was
compared.

Note that one canceller already comes to about 11,300 LUT4 equivalents
(7,419 LUT4 and two per CCU2C) and 23 multipliers, against 5,000 LUTs and 18
multipliers per canceller in the requirement's estimate and 22 in the architecture.
Four of them would fill more than half of the 83,640 LUTs of the device. This
is reported for the known-issues list, not corrected in the flow. The run was
on the canceller RTL present in the work tree at the time, before its first
commit, so the figures will move.
