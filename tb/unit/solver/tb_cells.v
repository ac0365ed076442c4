// Random check of the hand-placed carry-chain cells against their arithmetic.
`timescale 1ns/1ps

module tb_cells;

    parameter VECTORS = 10000;
    parameter BREAK   = 0;       // 1 spoils one expected value, which must fail

    reg clk = 1'b0;

    always #5 clk = ~clk;

    // GATED ROW SUM
    reg  [37:0] row_a, row_c;
    reg         row_m, row_n;
    wire [37:0] row_s;

    solver_and_add #(.WIDTH(38)) row (
        .a(row_a), .m(row_m), .c(row_c), .n(row_n), .carry_in(1'b0), .s(row_s));

    // ACCUMULATOR STEPS
    reg  [39:0] acc, value;
    reg         keep, minus;
    wire [39:0] acc_start, acc_zero;

    solver_acc_add #(.WIDTH(40), .START_BIT(13)) step_start (
        .acc(acc), .keep(keep), .value(value), .minus(minus), .s(acc_start));
    solver_acc_add #(.WIDTH(40)) step_zero (
        .acc(acc), .keep(keep), .value(value), .minus(minus), .s(acc_zero));

    // PARTIAL ROW SUM
    reg  signed [39:0] base_re, base_im, base_re_b, base_im_b;
    reg  signed [35:0] rr, ii, ri, ir;
    reg                conj;
    wire        [79:0] row_sum;

    solver_row_sum partial (
        .base_re_a(base_re), .base_re_b(base_re_b), .base_im_a(base_im), .base_im_b(base_im_b),
        .rr(rr), .ii(ii), .ri(ri), .ir(ir), .conj(conj), .sum(row_sum));

    // NORMALIZATION PRODUCT
    reg  signed [17:0] mul_a;
    reg         [16:0] mul_b;
    wire signed [17:0] mul_y;
    reg  signed [17:0] past_a [0:3];
    reg         [16:0] past_b [0:3];

    solver_lmul product (.clk(clk), .a(mul_a), .b(mul_b), .y(mul_y));

    // COMPARE
    integer i, errors = 0;
    reg [37:0] row_expected;
    reg [39:0] start_expected, zero_expected;
    reg signed [40:0] wide;
    reg signed [17:0] mul_expected;
    reg        [39:0] re_expected, im_expected;

    task miss(input [8*8-1:0] name);
        begin
            errors = errors + 1;
            if (errors < 5)
                $display("ERROR %0s at vector %0d", name, i);
        end
    endtask

    initial begin
        for (i = 0; i < VECTORS; i = i + 1) begin
            row_a = {$random, $random};
            row_c = {$random, $random};
            {row_m, row_n} = $random;
            acc   = (i % 13 == 0) ? ~40'd0 : {$random, $random};
            value = (i % 9 == 0) ? 40'd0 : (i % 11 == 0) ? ~40'd0 : {$random, $random};
            {keep, minus} = $random;
            base_re = {$random, $random};
            base_im = {$random, $random};
            base_re_b = (i % 3 == 0) ? 40'sd0 : {$random, $random};
            base_im_b = (i % 5 == 0) ? 40'sd0 : {$random, $random};
            rr = (i % 17 == 0) ? -36'sd1 : {$random, $random};
            ii = {$random, $random};
            ri = {$random, $random};
            ir = (i % 19 == 0) ? 36'sd0 : {$random, $random};
            conj = $random;
            mul_a = (i % 7 == 0) ? -18'sd131072 : (i % 7 == 1) ? 18'sd131071 : $random;
            mul_b = (i % 5 == 0) ? 17'h1ffff : (i % 5 == 1) ? 17'd0 : $random;
            past_a[i % 4] = mul_a;
            past_b[i % 4] = mul_b;

            @(posedge clk);
            #1;

            row_expected   = (row_a & {38{row_m}}) + (row_c & {38{row_n}});
            start_expected = (keep ? acc : 40'd8192) + (value ^ {40{minus}}) + minus;
            zero_expected  = (keep ? acc : 40'd0) + (value ^ {40{minus}}) + minus;
            if (BREAK && i == VECTORS / 2)
                row_expected = ~row_expected;

            re_expected = (base_re | base_re_b) + ~{{4{rr[35]}}, rr} + ({{4{ii[35]}}, ii} ^ {40{conj}});
            im_expected = (base_im | base_im_b) + ~{{4{ri[35]}}, ri} + ({{4{ir[35]}}, ir} ^ {40{!conj}});

            if (row_s !== row_expected)     miss("row");
            if (row_sum !== {re_expected, im_expected}) miss("rowsum");
            if (acc_start !== start_expected) miss("start");
            if (acc_zero !== zero_expected)   miss("zero");

            // the product of the inputs two edges back
            if (i >= 2) begin
                wide = past_a[(i - 2) % 4] * $signed({1'b0, past_b[(i - 2) % 4]});
                mul_expected = (wide + 41'sd65536) >>> 17;
                if (mul_y !== mul_expected) miss("lmul");
            end
        end

        if (errors)
            $display("FAIL %0d errors in %0d vectors", errors, VECTORS);
        else
            $display("PASS %0d vectors", VECTORS);
        $finish;
    end

endmodule
