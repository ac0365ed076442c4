// Pipelined 13 x 13 signed multiplier in LUTs, product three cycles after the operands.
module guard_mul (
    input  wire               clk,
    input  wire signed [12:0] a,
    input  wire signed [12:0] b,
    output reg  signed [25:0] p
);

    // OPERANDS
    reg signed [12:0] a_1, b_1;

    always @(posedge clk) begin
        a_1 <= a;
        b_1 <= b;
    end

    // PARTIAL PRODUCTS
    // the sign bit of b weighs -2**12, so its row is subtracted
    wire signed [25:0] a_wide = {{13{a_1[12]}}, a_1};
    wire signed [25:0] row [0:12];

    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : rows
            assign row[i] = b_1[i] ? (a_wide <<< i) : 26'sd0;
        end
    endgenerate
    assign row[12] = b_1[12] ? -(a_wide <<< 12) : 26'sd0;

    // ADDER TREE, TWO LEVELS PER STAGE
    wire signed [25:0] pair_0 = row[0] + row[1];
    wire signed [25:0] pair_1 = row[2] + row[3];
    wire signed [25:0] pair_2 = row[4] + row[5];
    wire signed [25:0] pair_3 = row[6] + row[7];
    wire signed [25:0] pair_4 = row[8] + row[9];
    wire signed [25:0] pair_5 = row[10] + row[11];

    reg signed [25:0] quad_0, quad_1, quad_2, last;

    always @(posedge clk) begin
        quad_0 <= pair_0 + pair_1;
        quad_1 <= pair_2 + pair_3;
        quad_2 <= pair_4 + pair_5;
        last   <= row[12];
    end

    always @(posedge clk)
        p <= (quad_0 + quad_1) + (quad_2 + last);

endmodule
