// Signed 18x18 multiplier with its operands held in the MULT18X18D input registers.

module solver_mult (
    input  wire               clk,
    input  wire               ce,
    input  wire signed [17:0] a,
    input  wire signed [17:0] b,
    output wire signed [35:0] p
);

    dsp_mult18 mult (.clk(clk), .ce_a(ce), .a(a), .ce_b(ce), .b(b), .p(p));

endmodule
