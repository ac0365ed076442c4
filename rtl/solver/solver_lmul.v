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

    // ROWS
    // Row k is a * b[2k] + 2a * b[2k+1], one gated carry chain each.
    wire [19:0] one = {{2{a_in[17]}}, a_in};
    wire [19:0] two = {a_in[17], a_in, 1'b0};
    wire [19:0] row [0:7];

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : rows
            solver_and_add #(.WIDTH(20)) add (
                .a(one), .m(b_in[2*k]), .c(two), .n(b_in[2*k+1]), .carry_in(1'b0), .s(row[k]));
        end
    endgenerate

    // PAIRS OF ROWS
    reg signed [21:0] pair0, pair1, pair2, pair3;
    reg signed [17:0] a_1;
    reg               top_1;

    function signed [21:0] pair;
        input signed [19:0] low, high;
        pair = $signed({{2{low[19]}}, low}) + (high <<< 2);
    endfunction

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

endmodule
