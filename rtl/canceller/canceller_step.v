// Tap steps rsh(v, s) of one lane from the three products of conj(x) eta_3, in four cycles.
/* verilator lint_off WIDTHEXPAND */
module canceller_step (
    input  wire               clk,
    input  wire signed [35:0] m1,         // x_re (eta_re + eta_im) / 2, a cycle after m2 and m3
    input  wire signed [35:0] m2,         // eta_re (x_re + x_im)
    input  wire signed [35:0] m3,         // eta_im (x_re - x_im)
    input  wire signed [15:0] fix,        // x_re when the eta sum is odd, with m2 and m3
    input  wire [2:0]         coarse,     // (s + 23) / 8
    input  wire [2:0]         fine,       // (s + 23) mod 8
    input  wire [7:0]         fine_mask,  // bits 25 + fine and up of the coarse word, to bit 32
    output wire signed [24:0] dw_re,      // low bits of floor(v 2^-s), exact when fit
    output wire signed [24:0] dw_im,
    output wire               round_re,   // bit s - 1 of v, the carry of the rounding
    output wire               round_im,
    output wire               fit_re,     // floor(v 2^-s) fits 25 bits
    output wire               fit_im,
    output wire               sign_re,
    output wire               sign_im
);

    // v = re and im of conj(x) eta_3, exact. Each part is below 2^33 in
    // magnitude, so the sums are taken modulo 2^36 and v is passed on at
    // 35 bits. The rounding half is left to the tap adder as a carry.
    reg signed [35:0] a_re, a_im;

    always @(posedge clk) begin
        a_re <= fix - m3;
        a_im <= fix - m2;
    end

    reg signed [35:0] v_re, v_im;

    always @(posedge clk) begin
        v_re <= 2 * m1 + a_re;
        v_im <= 2 * m1 + a_im;
    end

    // SHIFTERS
    canceller_serial_step step_re (
        .clk(clk), .v(v_re[34:0]), .coarse(coarse), .fine(fine), .fine_mask(fine_mask),
        .dw(dw_re), .round(round_re), .fit(fit_re), .sign(sign_re)
    );

    canceller_serial_step step_im (
        .clk(clk), .v(v_im[34:0]), .coarse(coarse), .fine(fine), .fine_mask(fine_mask),
        .dw(dw_im), .round(round_im), .fit(fit_im), .sign(sign_im)
    );

endmodule
