Field layout of the snap compare
================================

The guard's FREEZE snap takes the compare of the hold count with nine,
registered in cycle 3, instead of a compare with ten behind the 11-bit
incrementer (6866bad, ``runs/guard/ooc-26-timing.rst``). The change is in
every path's guard, so the field image was placed and routed again.

Seeds that leave legalisation
-----------------------------

``make field-synth`` on a clean clone of 6866bad gives 71,510 LUT4, 58,676
flip-flops and 74,546 logic cells (74,561 at 44b922e). nextpnr packs them
into 77,073 cells for the static placer's strict legalisation. We started
seeds 1 to 12 of that netlist side by side
(``make build/flow/field/pnr-<seed>/nextpnr.status``) and read their logs
after about 20 minutes:

=====================  ==============================================
Seeds                  State after about 20 minutes
=====================  ==============================================
3, 4, 5, 8, 9, 12      left strict legalisation, in the placer's
                       refinement (timing cost 2,785 on seed 5, 4,142
                       on 12, 4,388 on 4, 4,720 on 3, 4,844 on 9 and
                       6,659 on 8 at its iteration 20)
1, 2, 6, 7, 10, 11     in "Strict legalising 77073 cells"
=====================  ==============================================

We stopped all twelve there. The committed field seed is now 5 and the
seed list 5, 12, 4, 3, 9 and 8, in the order of that timing cost. The same
netlist and the fixed hash seed of nextpnr's Python give the same
placement in ``make field-full``.
