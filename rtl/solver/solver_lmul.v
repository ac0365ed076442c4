// Signed 18-bit by unsigned 17-bit product in LUTs or on a MULT18X18D, rounded by 17 bits.
module solver_lmul #(
    parameter DSP = 0               // product on a MULT18X18D
) (
    input  wire               clk,
    input  wire signed [17:0] a,
    input  wire        [16:0] b,
    output wire signed [17:0] y     // three cycles after a and b
);

    genvar k;

    function signed [21:0] pair;
        input signed [19:0] low, high;
        pair = $signed({{2{low[19]}}, low}) + (high <<< 2);
    endfunction

    generate
        if (DSP) begin : dsp

            // MULTIPLIER
            // Input and output registers of the MULT18X18D, then the rounding
            // in a fabric register, so y comes three cycles after a and b as in
            // the LUT form.
            wire signed [35:0] p;

            dsp_mult18 #(.OUTREG(1)) mult (
                .clk(clk), .ce_a(1'b1), .a(a), .ce_b(1'b1), .b({1'b0, b}), .p(p));

            // ROUND
            // |a| <= 2^17 and b < 2^17, so bits 34..16 hold the product before
            // rounding and the rounded value always fits 18 bits.
            reg [18:0] rounded;

            always @(posedge clk)
                rounded <= p[34:16] + 19'd1;

            assign y = rounded[18:1];

        end else begin : lut

            // OPERANDS
            reg signed [17:0] a_in;
            reg        [16:0] b_in;

            always @(posedge clk) begin
                a_in <= a;
                b_in <= b;
            end

            // ROWS
            // Row k is a * b[2k] + 2a * b[2k+1], one gated carry chain each.
            wire [19:0] one = {{2{a_in[17]}}, a_in};
            wire [19:0] two = {a_in[17], a_in, 1'b0};
            wire [19:0] row [0:7];

            for (k = 0; k < 8; k = k + 1) begin : rows
                solver_and_add #(.WIDTH(20)) add (
                    .a(one), .m(b_in[2*k]), .c(two), .n(b_in[2*k+1]), .carry_in(1'b0), .s(row[k]));
            end

            // PAIRS OF ROWS
            reg signed [21:0] pair0, pair1, pair2, pair3;
            reg signed [17:0] a_1;
            reg               top_1;

            always @(posedge clk) begin
                pair0 <= pair($signed(row[0]), $signed(row[1]));
                pair1 <= pair($signed(row[2]), $signed(row[3]));
                pair2 <= pair($signed(row[4]), $signed(row[5]));
                pair3 <= pair($signed(row[6]), $signed(row[7]));
                a_1   <= a_in;
                top_1 <= b_in[16];
            end

            // PRODUCT OF THE LOW 16 BITS
            // |a| <= 2^17 and b[15:0] < 2^16, so 34 bits hold it.
            reg signed [33:0] low;
            reg signed [17:0] a_2;
            reg               top_2;

            wire signed [25:0] quad0 = $signed({{4{pair0[21]}}, pair0}) + (pair1 <<< 4);
            wire signed [25:0] quad1 = $signed({{4{pair2[21]}}, pair2}) + (pair3 <<< 4);

            always @(posedge clk) begin
                low   <= $signed({{8{quad0[25]}}, quad0}) + (quad1 <<< 8);
                a_2   <= a_1;
                top_2 <= top_1;
            end

            // TOP ROW AND ROUND
            // The top row a * b[16] enters at bit 16 with the rounding constant as
            // its carry in. |a| <= 2^17 and b < 2^17, so the rounded product always
            // fits 18 bits and the saturation of the arithmetic never acts.
            wire [19:0] upper;

            solver_and_add #(.WIDTH(20)) top (
                .a({{2{a_2[17]}}, a_2}), .m(top_2), .c({{2{low[33]}}, low[33:16]}), .n(1'b1),
                .carry_in(1'b1), .s(upper));

            assign y = upper[18:1];

        end
    endgenerate

endmodule
