// Lag normalization sat(rsh(v, e - 14), 18), one cycle after v and e.
module solver_rshift (
    input  wire               clk,
    input  wire signed [39:0] v,
    input  wire        [5:0]  e,
    output wire signed [17:0] y
);

    // WINDOW
    // Bits 18..0 of (v * 2^15) >> e. The extra low bit makes the rounding add
    // below give rnd(v, e - 14) for e > 14 and the exact left shift for e <= 14.
    wire signed [54:0] wide    = {v, 15'd0};
    wire signed [54:0] shifted = wide >>> e;

    // SPILL
    // The window holds the value unless a bit of v from e + 3 up differs from the sign.
    wire [35:0] from_e = {36{1'b1}} << e;
    wire [38:0] above  = {from_e, 3'b000};
    wire spill = |((v[38:0] ^ {39{v[39]}}) & above);

    reg signed [18:0] window;
    reg               spill_q, sign_q;

    always @(posedge clk) begin
        window  <= shifted[18:0];
        spill_q <= spill;
        sign_q  <= v[39];
    end

    // ROUND AND SATURATE
    wire signed [19:0] halved = (window + 20'sd1) >>> 1;

    assign y = spill_q ? (sign_q ? 18'sh20000 : 18'sh1ffff) :
               (halved > 20'sd131071) ? 18'sh1ffff : halved[17:0];

endmodule
