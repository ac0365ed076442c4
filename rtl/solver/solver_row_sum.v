// Partial row sum of the sweep, base + ~rr + (ii ^ conj) and base + ~ri + (ir ^ ~conj).
module solver_row_sum (
    input  wire signed [39:0] base_re,
    input  wire signed [39:0] base_im,
    input  wire signed [35:0] rr,
    input  wire signed [35:0] ii,
    input  wire signed [35:0] ri,
    input  wire signed [35:0] ir,
    input  wire               conj,
    output wire        [79:0] sum      // {re, im}
);

    // Two chains per part, each with its inversion inside the CCU2C LUTs,
    // are smaller than a carry-save level in LUTs and one chain.
    wire [39:0] first_re, first_im, sum_re, sum_im;

    solver_acc_add #(.WIDTH(40), .SUBTRACT(0)) take_rr (
        .acc(base_re), .keep(1'b1), .value({{4{rr[35]}}, rr}), .minus(1'b1), .s(first_re));
    solver_acc_add #(.WIDTH(40), .SUBTRACT(0)) take_ii (
        .acc(first_re), .keep(1'b1), .value({{4{ii[35]}}, ii}), .minus(conj), .s(sum_re));
    solver_acc_add #(.WIDTH(40), .SUBTRACT(0)) take_ri (
        .acc(base_im), .keep(1'b1), .value({{4{ri[35]}}, ri}), .minus(1'b1), .s(first_im));
    solver_acc_add #(.WIDTH(40), .SUBTRACT(0)) take_ir (
        .acc(first_im), .keep(1'b1), .value({{4{ir[35]}}, ir}), .minus(!conj), .s(sum_im));

    assign sum = {sum_re, sum_im};

endmodule
