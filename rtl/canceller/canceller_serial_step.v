// Tap step rsh(v, s) of one real word in two cycles, rounded by the carry of the tap adder.
/* verilator lint_off WIDTHEXPAND */
module canceller_serial_step (
    input  wire               clk,
    input  wire signed [34:0] v,          // re or im of conj(x) eta_3, not rounded
    input  wire [2:0]         coarse,     // (s + 23) / 8
    input  wire [2:0]         fine,       // (s + 23) mod 8
    input  wire [7:0]         fine_mask,  // bits 25 + fine and up of the coarse word, to bit 32
    output reg  signed [24:0] dw,         // low bits of floor(v 2^-s), exact when fit
    output reg                round,      // bit s - 1 of v, the carry of the rounding
    output reg                fit,        // floor(v 2^-s) fits 25 bits
    output reg                sign
);

    // rsh(v, s) = floor(v 2^-s) + v[s - 1], so the rounding half is never
    // added to v. The shifter keeps one bit below the step for the carry.
    // When the sum overflows 25 bits the step is 2^24, which saturates the
    // tap exactly as a step that does not fit.

    // COARSE
    wire signed [58:0] wide    = {v, 24'd0};
    wire signed [58:0] shifted = wide >>> {coarse, 3'd0};

    // floor(v 2^-s) fits 25 bits exactly when v fits s + 25 bits, that is
    // when bits s + 24 and up of v equal the sign. The coarse stage checks
    // the bits from 9 + 8 coarse in groups of eight, and the fine stage the
    // eight below in the coarse word.
    wire [43:0] extended = {{9{v[34]}}, v};
    wire [3:0]  group;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : groups
            assign group[j] = !(|(extended[9 + 8*j +: 8] ^ {8{v[34]}}));
        end
    endgenerate

    reg signed [32:0] cw;
    reg               coarse_fit, coarse_sign;

    always @(posedge clk) begin
        cw          <= shifted[32:0];
        coarse_fit  <= (coarse > 3'd0 || group[0]) && (coarse > 3'd1 || group[1])
                    && (coarse > 3'd2 || group[2]) && (coarse > 3'd3 || group[3]);
        coarse_sign <= v[34];
    end

    // FINE
    wire signed [32:0] narrow = cw >>> fine;

    always @(posedge clk) begin
        dw    <= narrow[25:1];
        round <= narrow[0];
        fit   <= coarse_fit && !(|((cw[32:25] ^ {8{coarse_sign}}) & fine_mask));
        sign  <= coarse_sign;
    end

endmodule
