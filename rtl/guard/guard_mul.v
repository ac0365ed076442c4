// Pipelined 13 x 13 signed multiplier in LUTs, product three cycles after the operands.
module guard_mul (
    input  wire               clk,
    input  wire signed [12:0] a,
    input  wire signed [12:0] b,
    output reg  signed [25:0] p
);

    // OPERANDS
    reg        [12:0] mag_a, mag_b;
    reg               negative;

    always @(posedge clk) begin
        mag_a    <= a[12] ? -a : a;
        mag_b    <= b[12] ? -b : b;
        negative <= a[12] ^ b[12];
    end

    // PARTIAL SUMS
    reg [19:0] low;
    reg [18:0] high;
    reg        negative_1;
    reg [19:0] low_sum;
    reg [18:0] high_sum;
    integer i;

    always @(*) begin
        low_sum  = 20'd0;
        high_sum = 19'd0;
        for (i = 0; i < 7; i = i + 1)
            if (mag_b[i])
                low_sum = low_sum + ({7'd0, mag_a} << i);
        for (i = 7; i < 13; i = i + 1)
            if (mag_b[i])
                high_sum = high_sum + ({6'd0, mag_a} << (i - 7));
    end

    always @(posedge clk) begin
        low        <= low_sum;
        high       <= high_sum;
        negative_1 <= negative;
    end

    // PRODUCT
    wire [25:0] magnitude = {6'd0, low} + {high, 7'd0};

    always @(posedge clk)
        p <= negative_1 ? -$signed(magnitude) : $signed(magnitude);

endmodule
