// Lag normalization sat(rsh(v, e - 14), 18), one cycle after v and e.
module solver_rshift (
    input  wire               clk,
    input  wire signed [39:0] v,
    input  wire        [5:0]  e,        // at most 39
    input  wire        [35:0] above,    // bit j set when j >= e
    output wire signed [17:0] y,
    output wire        [18:0] window_next,  // bits e..e+18 of v * 2^15
    output reg         [18:0] window
);

    // WINDOW
    // Bits e..e+18 of v * 2^15. The extra low bit makes the rounding add
    // below give rnd(v, e - 14) for e > 14 and the exact left shift for
    // e <= 14. The large steps go first, so every stage is only as wide as
    // the steps after it still need.
    wire        sign = v[39];
    wire [86:0] wide = {{32{sign}}, v, 15'd0};

    wire [49:0] step32;
    wire [33:0] step16;
    wire [25:0] step8;
    wire [21:0] step4;
    wire [19:0] step2;
    wire [18:0] step1;

    genvar k;
    generate
        // Bits 34..49 are only read with e[4] set, and E <= 39 clears e[5]
        // whenever e[4] is set, so they need no choice.
        for (k = 0; k < 50; k = k + 1) begin : by32
            if (k < 34) begin : choose
                assign step32[k] = e[5] ? wide[k + 32] : wide[k];
            end else begin : keep
                assign step32[k] = wide[k];
            end
        end
        for (k = 0; k < 34; k = k + 1) begin : by16
            assign step16[k] = e[4] ? step32[k + 16] : step32[k];
        end
        for (k = 0; k < 26; k = k + 1) begin : by8
            assign step8[k] = e[3] ? step16[k + 8] : step16[k];
        end
        for (k = 0; k < 22; k = k + 1) begin : by4
            assign step4[k] = e[2] ? step8[k + 4] : step8[k];
        end
        for (k = 0; k < 20; k = k + 1) begin : by2
            assign step2[k] = e[1] ? step4[k + 2] : step4[k];
        end
        for (k = 0; k < 19; k = k + 1) begin : by1
            assign step1[k] = e[0] ? step2[k + 1] : step2[k];
        end
    endgenerate

    // SPILL
    // The window holds the value unless a bit of v from e + 3 up differs
    // from the sign. The mask of those bits is decoded once for both parts.
    wire spill = |((v[38:3] ^ {36{sign}}) & above);

    reg               spill_q, sign_q;

    assign window_next = step1;

    always @(posedge clk) begin
        window  <= step1;
        spill_q <= spill;
        sign_q  <= sign;
    end

    // ROUND AND SATURATE
    // Only a window of 2^18 - 1 rounds past the top.
    wire signed [19:0] halved = ($signed(window) + 20'sd1) >>> 1;
    wire               over   = halved[17] & !halved[19];

    assign y = spill_q ? (sign_q ? 18'sh20000 : 18'sh1ffff) :
               over ? 18'sh1ffff : halved[17:0];

endmodule
