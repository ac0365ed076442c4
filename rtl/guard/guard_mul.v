// Pipelined 12 x 12 signed multiplier in LUTs, product three cycles after the operands.
module guard_mul (
    input  wire               clk,
    input  wire signed [11:0] a,
    input  wire signed [11:0] b,
    output wire signed [25:0] p
);

    // OPERANDS
    // -a is formed with the operands, so the last row below selects a
    // registered multiple and its sum has one carry chain, not two.
    reg signed [11:0] a_1, b_1;
    reg signed [12:0] a_neg_1;

    always @(posedge clk) begin
        a_1     <= a;
        b_1     <= b;
        a_neg_1 <= -$signed({a[11], a});
    end

    // RADIX-4 BOOTH ROWS
    // each pair of bits of b selects 0, a or 2a, negated when the top bit is set
    wire [12:0] b_ext = {b_1, 1'b0};
    wire signed [13:0] a_one = {{2{a_1[11]}}, a_1};
    wire signed [13:0] a_two = {a_1[11], a_1, 1'b0};
    wire signed [13:0] neg_one = {a_neg_1[12], a_neg_1};
    wire signed [13:0] neg_two = {a_neg_1, 1'b0};
    wire signed [23:0] row [0:5];
    wire [5:0] negate;

    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : rows
            wire [2:0] digit = b_ext[2*i +: 3];
            wire signed [13:0] size = (digit == 3'b011 || digit == 3'b100) ? a_two
                                    : (digit == 3'b000 || digit == 3'b111) ? 14'sd0 : a_one;
            wire signed [13:0] value;
            assign negate[i] = digit[2];
            if (i < 5) begin : inverted
                assign value  = size ^ {14{digit[2]}};
                assign row[i] = {{10{value[13]}}, value} <<< (2*i);
            end else begin : negated
                // The last row is negated in full, from the registered -a.
                // The +1 of every other row goes into the ten zero bits below
                // it, so those rows need no carry chain.
                assign value  = (digit == 3'b000 || digit == 3'b111) ? 14'sd0
                              : (digit == 3'b011) ? a_two : (digit == 3'b100) ? neg_two
                              : digit[2] ? neg_one : a_one;
                assign row[i] = {value, 1'b0, negate[4], 1'b0, negate[3], 1'b0, negate[2],
                                 1'b0, negate[1], 1'b0, negate[0]};
            end
        end
    endgenerate

    // ADDER TREE
    reg signed [23:0] half_0, half_1, half_2;
    reg signed [23:0] sum;

    always @(posedge clk) begin
        half_0 <= row[0] + row[1];
        half_1 <= row[2] + row[3];
        half_2 <= row[4] + row[5];
        sum    <= half_0 + half_1 + half_2;
    end

    assign p = {{2{sum[23]}}, sum};

endmodule
