// Tap step sat(rsh(v, s), 26) from the three products of conj(x) eta_3, in four cycles.
/* verilator lint_off WIDTHEXPAND */
module canceller_step (
    input  wire               clk,
    input  wire signed [35:0] m1,         // x_re (eta_re + eta_im) / 2
    input  wire signed [35:0] m2,         // eta_re (x_re + x_im)
    input  wire signed [35:0] m3,         // eta_im (x_re - x_im)
    input  wire signed [40:0] fix,        // odd bit of the eta sum, plus 2^(s-1)
    input  wire [2:0]         coarse,     // (s + 23) / 8
    input  wire [2:0]         fine,       // (s + 23) mod 8
    input  wire [8:0]         fine_mask,  // bits 25 + fine and up of the coarse word, to bit 33
    output reg  signed [25:0] dw_re,
    output reg  signed [25:0] dw_im
);

    // v = re and im of conj(x) eta_3 plus the rounding half, so the shifts
    // below only floor.
    reg signed [41:0] a_re, a_im, b;

    always @(posedge clk) begin
        a_re <= 2 * m1 - m3;
        a_im <= 2 * m1 - m2;
        b    <= fix;
    end

    reg signed [41:0] v_re, v_im;

    always @(posedge clk) begin
        v_re <= a_re + b;
        v_im <= a_im + b;
    end

    // COARSE
    // v 2^23 shifted right by s + 23 is v 2^-s for either sign of s.
    wire signed [64:0] w_re = {v_re, 23'd0};
    wire signed [64:0] w_im = {v_im, 23'd0};
    wire signed [64:0] c_re = w_re >>> {coarse, 3'd0};
    wire signed [64:0] c_im = w_im >>> {coarse, 3'd0};

    // v 2^-s fits 26 bits exactly when v fits s + 26 bits. The coarse
    // stage checks the bits of v down to 10 + 8 coarse in groups of eight,
    // and the fine stage checks the eight below in the coarse word.
    function fits_coarse(input [41:0] v, input [2:0] step);
        reg [3:0] group;
        integer j;
        begin
            for (j = 0; j < 4; j = j + 1)
                group[j] = !(|(v[10 + 8*j +: 8] ^ {8{v[41]}}));
            fits_coarse = (step > 3'd0 || group[0]) && (step > 3'd1 || group[1])
                       && (step > 3'd2 || group[2]) && (step > 3'd3 || group[3]);
        end
    endfunction

    reg signed [34:0] cw_re, cw_im;
    reg               fit_re, fit_im, sign_re, sign_im;

    always @(posedge clk) begin
        cw_re   <= c_re[34:0];
        cw_im   <= c_im[34:0];
        fit_re  <= fits_coarse(v_re, coarse);
        fit_im  <= fits_coarse(v_im, coarse);
        sign_re <= v_re[41];
        sign_im <= v_im[41];
    end

    // FINE AND SATURATION
    wire signed [34:0] f_re = cw_re >>> fine;
    wire signed [34:0] f_im = cw_im >>> fine;
    wire ok_re = fit_re && !(|((cw_re[33:25] ^ {9{sign_re}}) & fine_mask));
    wire ok_im = fit_im && !(|((cw_im[33:25] ^ {9{sign_im}}) & fine_mask));

    always @(posedge clk) begin
        dw_re <= ok_re ? f_re[25:0] : sign_re ? -26'sd33554432 : 26'sd33554431;
        dw_im <= ok_im ? f_im[25:0] : sign_im ? -26'sd33554432 : 26'sd33554431;
    end

endmodule
