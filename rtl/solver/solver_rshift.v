// Lag normalization sat(rsh(v, e - 14), 18) in two cycles.
module solver_rshift (
    input  wire               clk,
    input  wire signed [39:0] v,
    input  wire        [5:0]  e,
    output wire signed [17:0] y     // one cycle after v and e
);

    // SHIFT ONE BIT SHORT
    // (v * 2^15) >> e keeps one extra bit, so the rounding add below gives
    // rnd(v, e - 14) for e > 14 and the exact left shift for e <= 14.
    wire signed [54:0] wide = {v, 15'd0};
    reg  signed [54:0] shifted;

    always @(posedge clk)
        shifted <= wide >>> e;

    // ROUND AND SATURATE
    wire signed [54:0] halved = (shifted + 55'sd1) >>> 1;

    assign y = (halved > 55'sd131071)  ? 18'sh1ffff :
               (halved < -55'sd131072) ? 18'sh20000 : halved[17:0];

endmodule
