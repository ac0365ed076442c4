// Signed 18x18 product with its operands held in the MULT18X18D input registers.

module canceller_mult #(
    parameter OUTREG = 0            // product registered in the DSP
) (
    input  wire               clk,
    input  wire               ce_a,
    input  wire signed [17:0] a,
    input  wire               ce_b,
    input  wire signed [17:0] b,
    output wire signed [35:0] p
);

    dsp_mult18 #(.OUTREG(OUTREG)) mult (.clk(clk), .ce_a(ce_a), .a(a), .ce_b(ce_b), .b(b), .p(p));

endmodule
