// Signed 13 x 13 product on one MULT18X18D, three cycles after the operands.
module guard_dsp (
    input  wire               clk,
    input  wire signed [12:0] a,
    input  wire signed [12:0] b,
    output reg  signed [25:0] p
);

    reg  signed [12:0] a_1, b_1;
    wire signed [35:0] p_2;

    always @(posedge clk) begin
        a_1 <= a;
        b_1 <= b;
    end

    // The operands stay in the fabric, the product takes the block's own output register.
    dsp_mult18_reg mult (.clk(clk), .a({{5{a_1[12]}}, a_1}), .b({{5{b_1[12]}}, b_1}), .p(p_2));

    always @(posedge clk)
        p <= p_2[25:0];

endmodule
