// Base-2 logarithm in 1/256 steps with a 16-entry correction, three cycles after the input.
module guard_log (
    input  wire        clk,
    input  wire        rst,
    input  wire [39:0] value,
    input  wire        load,        // the result register takes a new result
    output reg  [5:0]  msb,         // leading one, two cycles after the input
    output reg         zero,
    output reg  [15:0] result
);

    // INPUT
    // the nibbles that hold a one are flagged with the input
    reg [39:0] value_1;
    reg [9:0]  nibble_nz;
    integer i, n;

    always @(posedge clk) begin
        value_1 <= value;
        for (n = 0; n < 10; n = n + 1)
            nibble_nz[n] <= |value[4*n +: 4];
    end

    // LEADING NIBBLE
    // the nibble with the leading one and the eight bits below it, so the
    // last stage only shifts by the bit position inside the nibble. The
    // nibbles are chosen by a tree of four 2:1 levels. A priority chain
    // over the ten nibbles was ten LUTs deep (8.95 ns on the device, place
    // and route 6, seed 1).
    wire [47:0] padded = {value_1, 8'd0};
    reg  [11:0] pick;
    reg  [5:0]  found;
    reg  [11:0] window;

    function [1:0] top2(input [3:0] v);
        top2 = v[3] ? 2'd3 : v[2] ? 2'd2 : v[1] ? 2'd1 : 2'd0;
    endfunction

    // one leaf per nibble: {nonzero, window, position}
    reg [18:0] leaf [0:9];
    reg [18:0] pair [0:4];
    reg [18:0] quad [0:2];
    reg [18:0] half [0:1];
    reg [18:0] best;

    function [18:0] higher(input [18:0] hi, input [18:0] lo);
        higher = hi[18] ? hi : lo;
    endfunction

    always @(*) begin
        for (i = 0; i < 10; i = i + 1)
            leaf[i] = {nibble_nz[i], padded[4*i +: 12], i[3:0], top2(value_1[4*i +: 4])};
        for (i = 0; i < 5; i = i + 1)
            pair[i] = higher(leaf[2*i + 1], leaf[2*i]);
        quad[2] = higher(pair[4], pair[3]);
        quad[1] = higher(pair[2], pair[1]);
        quad[0] = pair[0];
        half[1] = higher(quad[2], quad[1]);
        half[0] = quad[0];
        best  = higher(half[1], half[0]);
        pick  = best[17:6];
        found = best[5:0];
    end

    always @(posedge clk) begin
        window <= pick;
        msb    <= found;
        zero   <= nibble_nz == 10'd0;
    end

    // MANTISSA AND CORRECTION
    wire [7:0] frac = window[{2'd0, msb[1:0]} +: 8];
    reg  [4:0] correction;

    always @(*)
        case (frac[7:4])
            4'd0:  correction = 5'd3;
            4'd1:  correction = 5'd9;
            4'd2:  correction = 5'd14;
            4'd3:  correction = 5'd17;
            4'd4:  correction = 5'd20;
            4'd5:  correction = 5'd21;
            4'd6:  correction = 5'd22;
            4'd7:  correction = 5'd22;
            4'd8:  correction = 5'd21;
            4'd9:  correction = 5'd20;
            4'd10: correction = 5'd18;
            4'd11: correction = 5'd16;
            4'd12: correction = 5'd13;
            4'd13: correction = 5'd10;
            4'd14: correction = 5'd6;
            default: correction = 5'd2;
        endcase

    always @(posedge clk or posedge rst)
        if (rst)
            result <= 16'd0;
        else if (load)
            result <= zero ? 16'd0 : {2'd0, msb, frac} + {11'd0, correction};

endmodule
