// Signed 18-bit by unsigned 17-bit product in LUTs, rounded by 17 bits.
module solver_lmul (
    input  wire               clk,
    input  wire signed [17:0] a,
    input  wire        [16:0] b,
    output wire signed [17:0] y     // three cycles after a and b
);

    // OPERANDS
    reg signed [17:0] a_in;
    reg        [16:0] b_in;

    always @(posedge clk) begin
        a_in <= a;
        b_in <= b;
    end

    // TRIPLE AND DIGITS
    reg signed [19:0] a1, a3;
    reg        [17:0] digits;

    wire signed [19:0] a_wide = {{2{a_in[17]}}, a_in};

    always @(posedge clk) begin
        a1     <= a_wide;
        a3     <= a_wide + (a_wide <<< 1);
        digits <= {1'b0, b_in};
    end

    // RADIX-4 PARTIAL PRODUCTS
    function signed [19:0] pick;
        input        [1:0]  digit;
        input signed [19:0] one;
        input signed [19:0] three;
        case (digit)
            2'd0: pick = 20'sd0;
            2'd1: pick = one;
            2'd2: pick = one <<< 1;
            default: pick = three;
        endcase
    endfunction

    wire signed [19:0] pp0 = pick(digits[1:0],   a1, a3);
    wire signed [19:0] pp1 = pick(digits[3:2],   a1, a3);
    wire signed [19:0] pp2 = pick(digits[5:4],   a1, a3);
    wire signed [19:0] pp3 = pick(digits[7:6],   a1, a3);
    wire signed [19:0] pp4 = pick(digits[9:8],   a1, a3);
    wire signed [19:0] pp5 = pick(digits[11:10], a1, a3);
    wire signed [19:0] pp6 = pick(digits[13:12], a1, a3);
    wire signed [19:0] pp7 = pick(digits[15:14], a1, a3);
    wire signed [19:0] pp8 = pick(digits[17:16], a1, a3);

    // groups of three digits, weights 1, 2^6 and 2^12
    reg signed [24:0] group0, group1, group2;

    function signed [24:0] group;
        input signed [19:0] low, middle, high;
        group = {{5{low[19]}}, low} + {{3{middle[19]}}, middle, 2'b00} + {{1{high[19]}}, high, 4'b0000};
    endfunction

    always @(posedge clk) begin
        group0 <= group(pp0, pp1, pp2);
        group1 <= group(pp3, pp4, pp5);
        group2 <= group(pp6, pp7, pp8);
    end

    // ROUND
    // |a| <= 2^17 and b < 2^17, so the rounded product always fits 18 bits
    // and the saturation of the arithmetic never acts.
    wire signed [36:0] total = {{12{group0[24]}}, group0} + {{6{group1[24]}}, group1, 6'd0}
                             + {group2, 12'd0} + 37'sd65536;

    assign y = total[34:17];

endmodule
