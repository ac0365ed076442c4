// Check of the hand-placed carry-chain, LUT4 and PFUMX cells against their arithmetic.
`timescale 1ns/1ps

module tb_cells;

    parameter VECTORS = 10000;   // random vectors, besides the sweeps of the ports and chains
    parameter BREAK   = 0;       // 1 spoils one expected value, which must fail
    parameter SWEEPS  = 3'b111;  // ports, or chain, row sum
    parameter FIRST   = 0;       // 1 ends each sweep at its first error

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
    wire [39:0] acc_start, acc_zero, acc_plain;

    solver_acc_add #(.WIDTH(40), .START_BIT(13)) step_start (
        .acc(acc), .keep(keep), .value(value), .minus(minus), .s(acc_start));
    solver_acc_add #(.WIDTH(40)) step_zero (
        .acc(acc), .keep(keep), .value(value), .minus(minus), .s(acc_zero));
    solver_acc_add #(.WIDTH(40), .SUBTRACT(0)) step_plain (
        .acc(acc), .keep(keep), .value(value), .minus(minus), .s(acc_plain));

    localparam SUM_W = 38;   // the width of the sweep in solver_core

    // NORMALIZATION PRODUCT
    reg  signed [17:0] mul_a;
    reg         [16:0] mul_b;
    wire signed [17:0] mul_y;
    reg  signed [17:0] past_a [0:3];
    reg         [16:0] past_b [0:3];

    solver_lmul product (.clk(clk), .a(mul_a), .b(mul_b), .y(mul_y));

    // KARATSUBA PRODUCT
    reg  signed [18:0] kar_a;
    reg  signed [17:0] kar_b;
    wire signed [36:0] kar_p;
    reg  signed [18:0] past_kar_a [0:3];
    reg  signed [17:0] past_kar_b [0:3];

    solver_kmul karatsuba (.clk(clk), .a(kar_a), .b(kar_b), .p(kar_p));

    // LOOP STEP
    reg  signed [SUM_W-1:0] step_part;
    reg  signed [35:0] step_first, step_second;
    reg                step_flip;
    wire        [SUM_W-1:0] step_total;
    wire        [16:0] step_middle;
    wire               step_sign, step_down, step_up;

    solver_step #(.WIDTH(SUM_W)) step (
        .part(step_part), .first(step_first), .second(step_second), .flip(step_flip),
        .sum(step_total), .middle(step_middle), .sign(step_sign), .down_sign(step_down), .up_sign(step_up));

    // OPERAND PORT
    reg         take, last_on, sign, down_sign, up_sign;
    reg  [17:0] other, last;
    reg  [16:0] middle;
    wire [17:0] port;

    solver_port operand (
        .take(take), .other(other), .last(last), .last_on(last_on), .sign(sign),
        .down_sign(down_sign), .up_sign(up_sign), .middle(middle), .port(port));

    // RESCALE PORT
    reg         take_left, take_right, over_high, over_low;
    reg  [17:0] held_a, held_b, shifted;
    wire [17:0] shift_port;

    solver_shift_port rescale (
        .take_left(take_left), .take_right(take_right), .held_a(held_a), .held_b(held_b),
        .shifted(shifted), .over_high(over_high), .over_low(over_low), .port(shift_port));

    // OR CHAIN
    reg  [SUM_W-1:0] or_a, or_b, or_value;
    reg              or_minus;
    wire [SUM_W-1:0] or_s;

    solver_or_add #(.WIDTH(SUM_W)) or_chain (
        .a(or_a), .b(or_b), .value(or_value), .minus(or_minus), .s(or_s));

    // PARTIAL ROW SUM
    reg  [SUM_W-1:0] base_re_a, base_re_b, base_im_a, base_im_b;
    reg  [35:0]      rr, ii, ri, ir;
    reg              conj;
    wire [2*SUM_W-1:0] row_sum;

    solver_row_sum #(.WIDTH(SUM_W)) partial (
        .base_re_a(base_re_a), .base_re_b(base_re_b), .base_im_a(base_im_a), .base_im_b(base_im_b),
        .rr(rr), .ii(ii), .ri(ri), .ir(ir), .conj(conj), .sum(row_sum));

    // COMPARE
    integer i, errors = 0;
    reg [37:0] row_expected;
    reg [39:0] start_expected, zero_expected, plain_expected;
    reg signed [40:0] wide;
    reg signed [17:0] mul_expected;
    reg signed [36:0] kar_expected;
    reg        [SUM_W-1:0] step_sum, step_below, step_above;

    // first error and error count of each check
    reg [8*8-1:0] check_name [0:15];
    integer       check_errors [0:15];
    integer       checks = 0;

    task miss(input [8*8-1:0] name);
        integer k;
        begin
            errors = errors + 1;
            for (k = 0; k < checks && check_name[k] != name; k = k + 1)
                ;
            if (k == checks) begin
                check_name[k] = name;
                check_errors[k] = 0;
                checks = checks + 1;
                $display("ERROR %0s at vector %0d", name, i);
            end
            check_errors[k] = check_errors[k] + 1;
        end
    endtask

    // PORT SWEEP
    // Bit k of a port depends only on its own three inputs and the shared
    // controls, so each control value is applied with the bit inputs at
    // mask ^ j for j = 0..7, which gives every bit all its input values.
    // Random masks vary the bits against each other. over_high and over_low
    // are never set together, because they compare one source with a limit
    // t >= 0 and with ~t (both zero for a zero shift), so that pair is not
    // applied (the sign bit would differ from the arithmetic there).
    task sweep_ports;
        integer round, control, j;
        reg [17:0] mask_a, mask_b, mask_c;
        reg [17:0] port_expected, shift_expected;
        begin
            for (round = 0; round < 8; round = round + 1) begin
                {mask_a, mask_b, mask_c} = {$random, $random};
                for (control = 0; control < 32; control = control + 1)
                    for (j = 0; j < 8; j = j + 1) begin
                        i = i + 1;
                        {take, last_on, sign, down_sign, up_sign} = control;
                        {take_left, take_right, over_high, over_low} = control;
                        other   = mask_a ^ {18{j[0]}};
                        last    = mask_b ^ {18{j[1]}};
                        middle  = mask_c ^ {17{j[2]}};
                        held_a  = mask_a ^ {18{j[0]}};
                        held_b  = mask_b ^ {18{j[1]}};
                        shifted = mask_c ^ {18{j[2]}};
                        #1;

                        port_expected  = !take ? other | (last & {18{last_on}})
                                       : {sign, !down_sign ? 17'h1ffff : up_sign ? 17'h00000 : middle};
                        shift_expected = take_left ? (over_high ? 18'h1ffff : over_low ? 18'h20000 : shifted)
                                       : held_a | held_b | (shifted & {18{take_right}});
                        if (port !== port_expected)
                            miss("port");
                        if (!(over_high && over_low) && shift_port !== shift_expected)
                            miss("shift");
                        if (FIRST && errors)
                            disable sweep_ports;
                    end
            end
        end
    endtask

    // CHAIN OPERANDS
    // Pair p of a chain is one CCU2C, whose outputs depend only on its six
    // operand bits, minus and the carry into it. Below the pair a = carry,
    // b = 0 and bit 0 of value ^ minus = carry, so every lower bit generates
    // or passes a carry, or none does, whatever the other bits of value.
    // The bits above are random. A product value is a 36-bit word extended
    // by its sign, so the top pair of such a chain sees two equal bits.
    task pair_operands(input integer pair, input [6:0] inputs, input minus, input product,
                       output [SUM_W-1:0] a, b, value);
        reg [SUM_W-1:0] low;
        begin
            low = {SUM_W{1'b1}} >> (SUM_W - 2 * pair);
            a = ({$random, $random} & ~low) | ({SUM_W{inputs[6]}} & low);
            b = {$random, $random} & ~low;
            value = {$random, $random};
            value[0] = inputs[6] ^ minus;
            {a[2*pair+1], b[2*pair+1], value[2*pair+1], a[2*pair], b[2*pair], value[2*pair]} = inputs[5:0];
            if (product) begin
                if (pair == SUM_W / 2 - 1)
                    value[35] = value[36];
                value = {{(SUM_W-36){value[35]}}, value[35:0]};
            end

            if ((({1'b0, (a | b) & low} + {1'b0, (value ^ {SUM_W{minus}}) & low}) >> (2 * pair)) !== inputs[6])
                miss("carry");
        end
    endtask

    // OR CHAIN SWEEP
    // Every pair with every value of its inputs, except a carry into pair 0
    task sweep_or_chain;
        integer pair, inputs, minus;
        reg [SUM_W-1:0] expected;
        begin
            for (minus = 0; minus < 2; minus = minus + 1)
                for (pair = 0; pair < SUM_W / 2; pair = pair + 1)
                    for (inputs = 0; inputs < (pair ? 128 : 64); inputs = inputs + 1) begin
                        i = i + 1;
                        or_minus = minus;
                        pair_operands(pair, inputs, or_minus, 1'b0, or_a, or_b, or_value);
                        #1;

                        expected = (or_a | or_b) + (or_value ^ {SUM_W{or_minus}});
                        if (or_s !== expected)
                            miss("or_add");
                        if (FIRST && errors)
                            disable sweep_or_chain;
                    end
        end
    endtask

    // ROW SUM SWEEP
    // The first chain of each part has minus = 1, the second b = 0 and
    // minus = conj or !conj, the top pair of all four sees the sign of a
    // product twice, and pair 0 has no carry in. Every other input value of
    // every pair of the four chains is applied. The second chains take a from the first with
    // rr = ri = 0, which leaves base - 1.
    task check_row_sum;
        reg [SUM_W-1:0] re_expected, im_expected;
        begin
            #1;
            re_expected = (base_re_a | base_re_b) + ~{{(SUM_W-36){rr[35]}}, rr}
                        + ({{(SUM_W-36){ii[35]}}, ii} ^ {SUM_W{conj}});
            im_expected = (base_im_a | base_im_b) + ~{{(SUM_W-36){ri[35]}}, ri}
                        + ({{(SUM_W-36){ir[35]}}, ir} ^ {SUM_W{!conj}});
            if (row_sum !== {re_expected, im_expected})
                miss("row_sum");
        end
    endtask

    task sweep_row_sum;
        integer pair, inputs, chain, start;
        reg [SUM_W-1:0] a, b, value;
        begin
            start = errors;
            for (chain = 0; chain < 3; chain = chain + 1)
                for (pair = 0; pair < SUM_W / 2; pair = pair + 1)
                    for (inputs = 0; inputs < 128; inputs = inputs + 1)
                        if ((pair || !inputs[6]) && (pair < SUM_W / 2 - 1 || inputs[3] == inputs[0])) begin
                            i = i + 1;
                            conj = chain == 2;
                            {ii, ir} = {$random, $random, $random};
                            if (chain == 0) begin
                                pair_operands(pair, inputs, 1'b1, 1'b1, base_re_a, base_re_b, value);
                                rr = value[35:0];
                                pair_operands(pair, inputs, 1'b1, 1'b1, base_im_a, base_im_b, value);
                                ri = value[35:0];
                            end else begin
                                {rr, ri, base_re_b, base_im_b} = 0;
                                pair_operands(pair, inputs, conj, 1'b1, a, b, value);
                                base_re_a = (a | b) + 1'b1;
                                ii = value[35:0];
                                pair_operands(pair, inputs, !conj, 1'b1, a, b, value);
                                base_im_a = (a | b) + 1'b1;
                                ir = value[35:0];
                            end
                            check_row_sum;
                            if (FIRST && errors > start)
                                disable sweep_row_sum;
                        end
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
            step_part   = (i % 23 == 0) ? {1'b0, {(SUM_W-1){1'b1}}} : {$random, $random};
            step_first  = (i % 3 == 0) ? {$random, $random} : $random;
            step_second = (i % 5 == 0) ? {$random, $random} : $random;
            step_flip   = $random;
            if (i % 4 == 0)
                step_part = $signed(step_part) >>> 8;
            mul_a = (i % 7 == 0) ? -18'sd131072 : (i % 7 == 1) ? 18'sd131071 : $random;
            mul_b = (i % 5 == 0) ? 17'h1ffff : (i % 5 == 1) ? 17'd0 : $random;
            past_a[i % 4] = mul_a;
            past_b[i % 4] = mul_b;
            kar_a = (i % 7 == 2) ? -19'sd262144 : (i % 7 == 3) ? 19'sd262143 : $random;
            kar_b = (i % 5 == 2) ? -18'sd131072 : (i % 5 == 3) ? 18'sd131071 : $random;
            past_kar_a[i % 4] = kar_a;
            past_kar_b[i % 4] = kar_b;

            @(posedge clk);
            #1;

            row_expected   = (row_a & {38{row_m}}) + (row_c & {38{row_n}});
            start_expected = (keep ? acc : 40'd8192) + (value ^ {40{minus}}) + minus;
            zero_expected  = (keep ? acc : 40'd0) + (value ^ {40{minus}}) + minus;
            plain_expected = (keep ? acc : 40'd0) + (value ^ {40{minus}});
            if (BREAK && i == VECTORS / 2)
                row_expected = ~row_expected;

            step_sum   = step_part + ~{{(SUM_W-36){step_first[35]}}, step_first}
                       + ({{(SUM_W-36){step_second[35]}}, step_second} ^ {SUM_W{step_flip}});
            step_below = step_sum - {{(SUM_W-32){1'b0}}, 32'h80000000};
            step_above = step_sum + {{(SUM_W-32){1'b0}}, 32'h80000000};

            if ({step_total, step_middle, step_sign, step_down, step_up} !==
                {step_sum, step_sum[30:14], step_sum[SUM_W-1], step_below[SUM_W-1], step_above[SUM_W-1]})
                miss("step");
            if (row_s !== row_expected)     miss("row");
            if (acc_start !== start_expected) miss("start");
            if (acc_zero !== zero_expected)   miss("zero");
            if (acc_plain !== plain_expected) miss("plain");

            // the product of the inputs two edges back
            if (i >= 2) begin
                wide = past_a[(i - 2) % 4] * $signed({1'b0, past_b[(i - 2) % 4]});
                mul_expected = (wide + 41'sd65536) >>> 17;
                if (mul_y !== mul_expected) miss("lmul");
                kar_expected = past_kar_a[(i - 2) % 4] * past_kar_b[(i - 2) % 4];
                if (kar_p !== kar_expected) miss("kmul");
            end
        end

        if (SWEEPS[2]) sweep_ports;
        if (SWEEPS[1]) sweep_or_chain;
        if (SWEEPS[0]) sweep_row_sum;

        if (errors)
            for (i = 0; i < checks; i = i + 1)
                $display("FAIL %0s %0d errors", check_name[i], check_errors[i]);
        else
            $display("PASS %0d random vectors, %0d sweep vectors", VECTORS, i - VECTORS);
        $finish;
    end

endmodule
