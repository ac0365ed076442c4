// Pipelined 12 x 12 signed multiplier in LUTs, product three cycles after the operands.
module guard_mul (
    input  wire               clk,
    input  wire signed [11:0] a,
    input  wire signed [11:0] b,
    output wire signed [25:0] p
);

    // OPERANDS
    reg signed [11:0] a_1, b_1;

    always @(posedge clk) begin
        a_1 <= a;
        b_1 <= b;
    end

    // PARTIAL PRODUCTS
    // the sign bit of b weighs -2**11, so its row is subtracted
    wire signed [23:0] a_wide = {{12{a_1[11]}}, a_1};
    wire signed [23:0] row [0:11];

    genvar i;
    generate
        for (i = 0; i < 11; i = i + 1) begin : rows
            assign row[i] = b_1[i] ? (a_wide <<< i) : 24'sd0;
        end
    endgenerate
    assign row[11] = b_1[11] ? -(a_wide <<< 11) : 24'sd0;

    // ADDER TREE, TWO LEVELS PER STAGE
    wire signed [23:0] pair_0 = row[0] + row[1];
    wire signed [23:0] pair_1 = row[2] + row[3];
    wire signed [23:0] pair_2 = row[4] + row[5];
    wire signed [23:0] pair_3 = row[6] + row[7];
    wire signed [23:0] pair_4 = row[8] + row[9];

    reg signed [23:0] quad_0, quad_1, quad_2;

    always @(posedge clk) begin
        quad_0 <= pair_0 + pair_1;
        quad_1 <= pair_2 + pair_3;
        quad_2 <= pair_4 + row[10];
    end

    reg signed [23:0] last;
    reg signed [23:0] sum;

    always @(posedge clk) begin
        last <= row[11];
        sum  <= (quad_0 + quad_1) + (quad_2 + last);
    end

    assign p = {{2{sum[23]}}, sum};

endmodule
