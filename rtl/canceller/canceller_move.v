// Two-stage sat(lsh(v, d), 18) on a complex word, with the shift given as 31 - d.
/* verilator lint_off WIDTHEXPAND */
module canceller_move (
    input  wire               clk,
    input  wire signed [17:0] v_re,
    input  wire signed [17:0] v_im,
    input  wire [5:0]         right,      // 31 - d, 0..62
    output reg  signed [17:0] q_re,
    output reg  signed [17:0] q_im
);

    // v 2^31 shifted right by 31 - d is lsh(v, d) for either sign of d.
    wire signed [48:0] wide_re = {v_re, 31'd0};
    wire signed [48:0] wide_im = {v_im, 31'd0};
    wire signed [48:0] coarse_re = wide_re >>> {right[5:3], 3'd0};
    wire signed [48:0] coarse_im = wide_im >>> {right[5:3], 3'd0};

    // COARSE
    reg signed [24:0] c_re, c_im;
    reg               c_over_re, c_over_im;
    reg               sign_re, sign_im;
    reg [2:0]         fine;

    always @(posedge clk) begin
        c_re      <= coarse_re[24:0];
        c_im      <= coarse_im[24:0];
        c_over_re <= !(&coarse_re[48:24] || !(|coarse_re[48:24]));
        c_over_im <= !(&coarse_im[48:24] || !(|coarse_im[48:24]));
        sign_re   <= v_re[17];
        sign_im   <= v_im[17];
        fine      <= right[2:0];
    end

    // FINE AND SATURATION
    wire signed [24:0] f_re = c_re >>> fine;
    wire signed [24:0] f_im = c_im >>> fine;
    wire over_re = c_over_re || !(&f_re[24:17] || !(|f_re[24:17]));
    wire over_im = c_over_im || !(&f_im[24:17] || !(|f_im[24:17]));

    always @(posedge clk) begin
        q_re <= over_re ? (sign_re ? -18'sd131072 : 18'sd131071) : f_re[17:0];
        q_im <= over_im ? (sign_im ? -18'sd131072 : 18'sd131071) : f_im[17:0];
    end

endmodule
