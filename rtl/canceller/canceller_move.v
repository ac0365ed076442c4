// Two-stage sat(lsh(v, d), 18) on a complex word, with the shift given as 31 - d.
/* verilator lint_off WIDTHEXPAND */
module canceller_move (
    input  wire               clk,
    input  wire signed [17:0] v_re,
    input  wire signed [17:0] v_im,
    input  wire [5:0]         right,      // 31 - d, 0..62
    output reg  signed [17:0] q_re,
    output reg  signed [17:0] q_im,
    output reg                q_odd       // q_re[0] ^ q_im[0]
);

    // v 2^31 shifted right by 31 - d is lsh(v, d) for either sign of d.
    wire signed [48:0] wide_re = {v_re, 31'd0};
    wire signed [48:0] wide_im = {v_im, 31'd0};
    wire signed [48:0] coarse_re = wide_re >>> {right[5:3], 3'd0};
    wire signed [48:0] coarse_im = wide_im >>> {right[5:3], 3'd0};

    // The result saturates when d >= 18 and v is not zero, or when d is
    // 0..17 and v needs more than 18 - d bits, which is when a bit of v at
    // or above 17 - d differs from the sign. The test is split over both
    // stages in groups of four bits.
    function [5:0] over_parts(input [17:0] v, input [5:0] right);
        reg [17:0] differ;
        integer i;
        begin
            for (i = 0; i < 18; i = i + 1)
                differ[i] = (v[i] ^ v[17]) && at_most(right, i + 14) && !right[5];
            over_parts = {at_most(right, 13) && (|v), |differ[17:16], |differ[15:12],
                          |differ[11:8], |differ[7:4], |differ[3:0]};
        end
    endfunction

    // right <= limit, written as gates so that it maps to LUTs rather than
    // a short compare chain for every limit
    function at_most(input [5:0] right, input integer limit);
        reg [5:0] k;
        reg       less, equal;
        integer   b;
        begin
            k     = limit[5:0];
            less  = 1'b0;
            equal = 1'b1;
            for (b = 5; b >= 0; b = b - 1) begin
                less  = less | (equal & !right[b] & k[b]);
                equal = equal & (right[b] ~^ k[b]);
            end
            at_most = less | equal;
        end
    endfunction

    // COARSE
    reg signed [24:0] c_re, c_im;
    reg [5:0]         parts_re, parts_im;
    reg               sign_re, sign_im;
    reg [2:0]         fine;

    always @(posedge clk) begin
        c_re     <= coarse_re[24:0];
        c_im     <= coarse_im[24:0];
        parts_re <= over_parts(v_re, right);
        parts_im <= over_parts(v_im, right);
        sign_re  <= v_re[17];
        sign_im  <= v_im[17];
        fine     <= right[2:0];
    end

    // FINE AND SATURATION
    wire signed [24:0] f_re = c_re >>> fine;
    wire signed [24:0] f_im = c_im >>> fine;
    wire over_re = |parts_re;
    wire over_im = |parts_im;

    wire signed [17:0] next_re = over_re ? (sign_re ? -18'sd131072 : 18'sd131071) : f_re[17:0];
    wire signed [17:0] next_im = over_im ? (sign_im ? -18'sd131072 : 18'sd131071) : f_im[17:0];

    always @(posedge clk) begin
        q_re  <= next_re;
        q_im  <= next_im;
        q_odd <= next_re[0] ^ next_im[0];
    end

endmodule
