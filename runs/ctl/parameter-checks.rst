Parameter range checks
======================

``control`` took the tap count for BUILD as ``TAPS[7:0]``, so a TAPS of 256
or more would have elaborated and reported a wrong count, and ``flash_upgrade``
accepted any golden address. An erase clears the whole 64 KiB block of its
address, so a golden address off a block boundary would let an erase just
below it clear the start of the golden image.

We first tried ``$error`` in a generate branch. On a small module with TAPS at
256:

=============================================  ==========================================
Tool and options                               Outcome
=============================================  ==========================================
yosys ``read_verilog -defer``, ``hierarchy``   stops, message printed without its
                                               format arguments
Icarus ``-g2005``                              stops, but only because elaboration tasks
                                               need SystemVerilog
Verilator ``--lint-only -Wall``                stops (USERERROR)
Verilator ``-Wno-fatal``, as the simulation    ``$error`` and ``$fatal`` reported, exit 0,
builds use it                                  the model is built
=============================================  ==========================================

So the check instead instantiates a module that does not exist
(``control_taps_outside_1_to_255``, ``flash_golden_address_off_a_block_above_the_head``)
in a branch that is elaborated only for a bad value. Every tool stops on the
missing module whatever its warning options, and the module name says which
check fired.

Run
---

``make ctl-params`` on commit 7f055f3 elaborates ``control`` with each value in
yosys (``read_verilog -defer``, ``chparam``, ``hierarchy -check``), Icarus
(``-P``) and Verilator (``--lint-only -G``)::

    pass TAPS=24 in yosys
    ...
    stopped TAPS=256 in verilator
    stopped GOLDEN_ADDR=4227072 in yosys
    stopped GOLDEN_ADDR=0 in verilator

====================  ======================================  ========================
Value                 Before                                  After
====================  ======================================  ========================
TAPS 24, 26, 1, 255   elaborates                              elaborates in all three
TAPS 0, 256           elaborates in all three, BUILD[7:0]     stopped in all three
                      reads the low byte
GOLDEN_ADDR 0x408000  not run, an erase at 0x407FFF would     stopped in all three
                      clear the start of the golden image
GOLDEN_ADDR 0         not run, every write would be refused   stopped in all three
====================  ======================================  ========================

The target was seen to fail once: with the instance removed from a copy of
``control.v``, TAPS 0 and 256 elaborated and the target printed
``FAIL TAPS=256 not stopped by control_taps_outside_1_to_255 in yosys`` (and
the same for the other tools and TAPS 0) and exited 1.

Not checked here: the solver's own limit of TAPS at most 31, which belongs to
``solver_core``, and the 26-tap field image, which stays inside both ranges.
