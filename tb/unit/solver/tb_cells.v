// Random check of the hand-placed carry-chain, LUT4 and PFUMX cells against their arithmetic.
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
    localparam SUM_W = 38;   // the width of the sweep in solver_core

    reg  signed [SUM_W-1:0] base_re, base_im, base_re_b, base_im_b;
    reg  signed [35:0] rr, ii, ri, ir;
    reg                conj;
    wire        [2*SUM_W-1:0] row_sum;

    solver_row_sum #(.WIDTH(SUM_W)) partial (
        .base_re_a(base_re), .base_re_b(base_re_b), .base_im_a(base_im), .base_im_b(base_im_b),
        .rr(rr), .ii(ii), .ri(ri), .ir(ir), .conj(conj), .sum(row_sum));

    // NORMALIZATION PRODUCT
    reg  signed [17:0] mul_a;
    reg         [16:0] mul_b;
    wire signed [17:0] mul_y;
    reg  signed [17:0] past_a [0:3];
    reg         [16:0] past_b [0:3];

    solver_lmul product (.clk(clk), .a(mul_a), .b(mul_b), .y(mul_y));

    // LOOP STEP AND PORTS
    reg  signed [SUM_W-1:0] step_part;
    reg  signed [35:0] step_first, step_second;
    reg                step_flip;
    wire        [16:0] step_middle;
    wire               step_sign, step_down, step_up;
    reg                take, last_on, take_left, take_right, over_high, over_low;
    reg         [17:0] other, last, held, held_b, shifted;
    reg         [16:0] middle;
    reg                sign, down_sign, up_sign;
    wire        [17:0] port, shift_port;

    solver_step #(.WIDTH(SUM_W)) step (
        .part(step_part), .first(step_first), .second(step_second), .flip(step_flip),
        .middle(step_middle), .sign(step_sign), .down_sign(step_down), .up_sign(step_up));

    solver_port operand (
        .take(take), .other(other), .last(last), .last_on(last_on), .sign(sign),
        .down_sign(down_sign), .up_sign(up_sign), .middle(middle), .port(port));

    solver_shift_port rescale_port (
        .take_left(take_left), .take_right(take_right), .held_a(held), .held_b(held_b), .shifted(shifted),
        .over_high(over_high), .over_low(over_low), .port(shift_port));

    // COMPARE
    integer i, errors = 0;
    reg [37:0] row_expected;
    reg [39:0] start_expected, zero_expected;
    reg signed [40:0] wide;
    reg signed [17:0] mul_expected;
    reg        [SUM_W-1:0] re_expected, im_expected;
    reg        [SUM_W-1:0] step_sum, step_below, step_above;
    reg        [17:0] port_expected, shift_expected;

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
            base_re_b = (i % 3 == 0) ? 0 : {$random, $random};
            base_im_b = (i % 5 == 0) ? 0 : {$random, $random};
            rr = (i % 17 == 0) ? -36'sd1 : {$random, $random};
            ii = {$random, $random};
            ri = {$random, $random};
            ir = (i % 19 == 0) ? 36'sd0 : {$random, $random};
            conj = $random;
            step_part   = (i % 23 == 0) ? {1'b0, {(SUM_W-1){1'b1}}} : {$random, $random};
            step_first  = (i % 3 == 0) ? {$random, $random} : $random;
            step_second = (i % 5 == 0) ? {$random, $random} : $random;
            step_flip   = $random;
            if (i % 4 == 0)
                step_part = $signed(step_part) >>> 8;
            {take, last_on, take_left, take_right, over_high, over_low, sign, down_sign, up_sign} = $random;
            over_low = over_low & !over_high;   // exclusive, as the two limits are
            {other, last} = {$random, $random};
            {held, shifted} = {$random, $random};
            held_b = (i % 3 == 0) ? 18'd0 : $random;
            middle = $random;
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

            re_expected = (base_re | base_re_b) + ~{{(SUM_W-36){rr[35]}}, rr}
                        + ({{(SUM_W-36){ii[35]}}, ii} ^ {SUM_W{conj}});
            im_expected = (base_im | base_im_b) + ~{{(SUM_W-36){ri[35]}}, ri}
                        + ({{(SUM_W-36){ir[35]}}, ir} ^ {SUM_W{!conj}});

            step_sum   = step_part + ~{{(SUM_W-36){step_first[35]}}, step_first}
                       + ({{(SUM_W-36){step_second[35]}}, step_second} ^ {SUM_W{step_flip}});
            step_below = step_sum - {{(SUM_W-32){1'b0}}, 32'h80000000};
            step_above = step_sum + {{(SUM_W-32){1'b0}}, 32'h80000000};
            port_expected  = !take ? other | (last & {18{last_on}})
                           : {sign, !down_sign ? 17'h1ffff : up_sign ? 17'h00000 : middle};
            shift_expected = take_left ? (over_high ? 18'h1ffff : over_low ? 18'h20000 : shifted)
                           : held | held_b | (shifted & {18{take_right}});

            if ({step_middle, step_sign, step_down, step_up} !==
                {step_sum[30:14], step_sum[SUM_W-1], step_below[SUM_W-1], step_above[SUM_W-1]})
                miss("step");
            if (port !== port_expected)       miss("port");
            if (shift_port !== shift_expected) miss("shift");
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
