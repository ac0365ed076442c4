// Simulation stand-in for the USRMCLK primitive, which has no model in cells_sim.v.
module USRMCLK (
    input wire USRMCLKI,
    input wire USRMCLKTS
);
endmodule
