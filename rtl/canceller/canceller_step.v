// Tap step rsh(v, s) from the three products of conj(x) eta_3, in four cycles, saturation left to the tap.
/* verilator lint_off WIDTHEXPAND */
module canceller_step (
    input  wire               clk,
    input  wire signed [35:0] m1,         // x_re (eta_re + eta_im) / 2
    input  wire signed [35:0] m2,         // eta_re (x_re + x_im)
    input  wire signed [35:0] m3,         // eta_im (x_re - x_im)
    input  wire signed [35:0] fix,        // odd bit of the eta sum, plus 2^(s-1)
    input  wire [2:0]         coarse,     // (s + 23) / 8
    input  wire [2:0]         fine,       // (s + 23) mod 8
    input  wire [7:0]         fine_mask,  // bits 24 + fine and up of the coarse word, to bit 31
    output reg  signed [24:0] dw_re,      // low bits of the step, exact when fit
    output reg  signed [24:0] dw_im,
    output reg                fit_re,     // step fits 25 bits
    output reg                fit_im,
    output reg                sign_re,
    output reg                sign_im
);

    // v = re and im of conj(x) eta_3 plus the rounding half, so the shifts
    // below only floor. s is clamped to 35, where the step is zero anyway,
    // so v fits 36 bits and every sum is taken modulo 2^36.
    reg signed [35:0] t, n2, n3;

    always @(posedge clk) begin
        t  <= 2 * m1 + fix;
        n2 <= m2;
        n3 <= m3;
    end

    reg signed [35:0] v_re, v_im;

    always @(posedge clk) begin
        v_re <= t - n3;
        v_im <= t - n2;
    end

    // COARSE
    // v 2^23 shifted right by s + 23 is v 2^-s for either sign of s.
    wire signed [58:0] w_re = {v_re, 23'd0};
    wire signed [58:0] w_im = {v_im, 23'd0};
    wire signed [58:0] c_re = w_re >>> {coarse, 3'd0};
    wire signed [58:0] c_im = w_im >>> {coarse, 3'd0};

    // v 2^-s fits 25 bits exactly when v fits s + 25 bits, that is when
    // bits s + 24 and up of v equal the sign. The coarse stage checks the
    // bits from 9 + 8 coarse in groups of eight, and the fine stage the
    // eight below in the coarse word.
    function fits_coarse(input [35:0] v, input [2:0] step);
        reg [43:0] wide;
        reg [3:0]  group;
        integer j;
        begin
            wide = {{8{v[35]}}, v};
            for (j = 0; j < 4; j = j + 1)
                group[j] = !(|(wide[9 + 8*j +: 8] ^ {8{v[35]}}));
            fits_coarse = (step > 3'd0 || group[0]) && (step > 3'd1 || group[1])
                       && (step > 3'd2 || group[2]) && (step > 3'd3 || group[3]);
        end
    endfunction

    reg signed [31:0] cw_re, cw_im;
    reg               coarse_fit_re, coarse_fit_im, coarse_sign_re, coarse_sign_im;

    always @(posedge clk) begin
        cw_re          <= c_re[31:0];
        cw_im          <= c_im[31:0];
        coarse_fit_re  <= fits_coarse(v_re, coarse);
        coarse_fit_im  <= fits_coarse(v_im, coarse);
        coarse_sign_re <= v_re[35];
        coarse_sign_im <= v_im[35];
    end

    // FINE
    wire signed [31:0] f_re = cw_re >>> fine;
    wire signed [31:0] f_im = cw_im >>> fine;

    always @(posedge clk) begin
        dw_re   <= f_re[24:0];
        dw_im   <= f_im[24:0];
        fit_re  <= coarse_fit_re && !(|((cw_re[31:24] ^ {8{coarse_sign_re}}) & fine_mask));
        fit_im  <= coarse_fit_im && !(|((cw_im[31:24] ^ {8{coarse_sign_im}}) & fine_mask));
        sign_re <= coarse_sign_re;
        sign_im <= coarse_sign_im;
    end

endmodule
