// Accumulator step on one carry chain, (keep ? acc : start) + (value ^ minus) + minus.
module solver_acc_add #(
    parameter WIDTH     = 40,
    parameter START_BIT = -1,     // the one set bit of start, or none
    parameter SUBTRACT  = 1       // 0 leaves out the + minus
) (
    input  wire [WIDTH-1:0] acc,
    input  wire             keep,
    input  wire [WIDTH-1:0] value,
    input  wire             minus,
    output wire [WIDTH-1:0] s
);

`ifdef SYNTHESIS
    // Every CCU2C LUT forms start-or-acc on A and B and value ^ minus on C
    // and D. The carry rule of the cell needs the generate to equal the
    // first addend whenever the two addends agree, and its generate is the
    // LUT at C = D = 0, which is exactly the first addend. A lowest extra
    // position adds 1 + minus, whose carry is the + minus of a subtraction.
    localparam HALVES = WIDTH + 1;
    localparam CELLS  = (HALVES + 1) / 2;

    wire [2*CELLS-1:0] a_in, b_in, c_in, d_in, sum;
    wire [CELLS:0]     carry;

    assign carry[0] = 1'b0;

    assign a_in = {{(2*CELLS-HALVES){1'b0}}, acc,   1'b0};
    assign b_in = {{(2*CELLS-HALVES){1'b0}}, {WIDTH{keep}}, 1'b0};
    assign c_in = {{(2*CELLS-HALVES){1'b0}}, value, 1'b0};
    assign d_in = {{(2*CELLS-HALVES){1'b0}}, {WIDTH{minus}}, minus};

    function [15:0] table_of;
        input integer position;
        if (position == 0)
            table_of = SUBTRACT ? 16'h00ff : 16'h0000;  // 1 + minus, or no carry
        else if (position - 1 == START_BIT)
            table_of = 16'hb44b;                // (acc or not keep) + (value ^ minus)
        else if (position <= WIDTH)
            table_of = 16'h8778;                // (acc and keep) + (value ^ minus)
        else
            table_of = 16'h0000;
    endfunction

    genvar i;
    generate
        for (i = 0; i < CELLS; i = i + 1) begin : pair
            CCU2C #(
                .INIT0(table_of(2*i)), .INIT1(table_of(2*i+1)),
                .INJECT1_0("NO"), .INJECT1_1("NO")
            ) slice (
                .CIN(carry[i]),
                .A0(a_in[2*i]),   .B0(b_in[2*i]),   .C0(c_in[2*i]),   .D0(d_in[2*i]),
                .A1(a_in[2*i+1]), .B1(b_in[2*i+1]), .C1(c_in[2*i+1]), .D1(d_in[2*i+1]),
                .S0(sum[2*i]), .S1(sum[2*i+1]), .COUT(carry[i+1])
            );
        end
    endgenerate

    assign s = sum[WIDTH:1];
`else
    wire [WIDTH-1:0] start = (START_BIT >= 0) ? ({{(WIDTH-1){1'b0}}, 1'b1} << START_BIT) : {WIDTH{1'b0}};

    assign s = (keep ? acc : start) + (value ^ {WIDTH{minus}}) + {{(WIDTH-1){1'b0}}, SUBTRACT ? minus : 1'b0};
`endif

endmodule
