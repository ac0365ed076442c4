Release and field synthesis from a clean checkout
=================================================

We ran ``make synth`` and the field synthesis
(``build/flow/field/synth/repeater_top.json``, ``TAPS 26 IMAGE 1``) side by
side in a fresh clone of commit fca09da, with an empty ``HOME`` as in CI. They
took 692 s and 725 s of yosys time on a loaded machine.

===========  ========  ========  ========  ========  ====  ====  ===  ====
Unit         LUT rel.  LUT fld.  FF rel.   FF fld.   MULT  MULT  req  plan
                                                     rel.  fld.
===========  ========  ========  ========  ========  ====  ====  ===  ====
receive      1,725     1,727     1,188     1,188     0     0     0    0
transmit     161       161       417       417       0     0     0    0
canceller    34,364    40,832    28,612    32,396    92    100   72   88
solver       33,183    33,175    20,272    20,272    52    52    48   52
guard        33,683    33,631    12,270    12,268    0     0     4    0
capture      1,622     1,628     1,378     1,377     0     0     0    0
control      2,500     2,500     2,311     2,313     0     0     0    0
clock        94        94        106       107       0     0     0    0
total        107,332   113,748   66,554    70,338    144   152   124  140
===========  ========  ========  ========  ========  ====  ====  ===  ====

Both images use 145 EBRs (149 estimated). The release image needs 107,332
LUT4 equivalents against the 83,640 of the device (128%) and the field image
113,748 (136%), so neither fits and neither was placed. The field image takes
152 of the 156 multipliers, four more than the 148 of the architecture, because each
canceller uses 25 instead of 24. The guard, the solver and the canceller
remain well above their estimates, as in ``full-synthesis-1.rst``.

Not run: place and route, timing, the pin check of the field image and
packing, all of which wait for a netlist that fits.
