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

`ifdef SYNTHESIS
            MULT18X18D #(
                .REG_INPUTA_CLK("CLK0"),
                .REG_INPUTA_CE("CE0"),
                .REG_INPUTA_RST("RST0"),
                .REG_INPUTB_CLK("CLK0"),
                .REG_INPUTB_CE("CE0"),
                .REG_INPUTB_RST("RST0"),
                .REG_OUTPUT_CLK("CLK0"),
                .REG_OUTPUT_CE("CE0"),
                .REG_OUTPUT_RST("RST0"),
                .GSR("DISABLED"),
                .RESETMODE("SYNC")
            ) mult (
                .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]),
                .A11(a[11]), .A10(a[10]), .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]),
                .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
                .B17(1'b0), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]),
                .B11(b[11]), .B10(b[10]), .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]),
                .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
                .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
                .C11(1'b0), .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0),
                .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
                .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
                .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
                .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
                .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
                .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]),
                .P29(p[29]), .P28(p[28]), .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]),
                .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]), .P19(p[19]), .P18(p[18]),
                .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
                .P11(p[11]), .P10(p[10]), .P9(p[9]), .P8(p[8]), .P7(p[7]), .P6(p[6]),
                .P5(p[5]), .P4(p[4]), .P3(p[3]), .P2(p[2]), .P1(p[1]), .P0(p[0])
            );
`else
            reg signed [17:0] a_reg = 18'sd0;
            reg signed [17:0] b_reg = 18'sd0;
            reg signed [35:0] p_reg = 36'sd0;

            always @(posedge clk) begin
                a_reg <= a;
                b_reg <= {1'b0, b};
                p_reg <= a_reg * b_reg;
            end

            assign p = p_reg;
`endif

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
