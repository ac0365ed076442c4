// Cell models of the installed yosys, for the placed-cell check.
`include "common_sim.vh"
`include "ccu2c_sim.vh"
