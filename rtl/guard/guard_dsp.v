// Signed 13 x 13 product on one MULT18X18D, three cycles after the operands.
module guard_dsp (
    input  wire               clk,
    input  wire signed [12:0] a,
    input  wire signed [12:0] b,
    output reg  signed [25:0] p
);

    reg signed [12:0] a_1, b_1;
    reg signed [25:0] p_2;

    always @(posedge clk) begin
        a_1 <= a;
        b_1 <= b;
        p_2 <= a_1 * b_1;
        p   <= p_2;
    end

endmodule
