// Compares the guard's LUT multiplier with the signed product of random and limit operands.
`timescale 1ns / 1ps
module tb_guard_mul;

    reg                clk = 1'b0;
    reg  signed [11:0] a, b;
    wire signed [25:0] p;
    reg  signed [25:0] expected [0:3];
    integer            n, errors, flip, seed;

    guard_mul dut (.clk(clk), .a(a), .b(b), .p(p));

    initial begin
        errors = 0;
        seed   = 1;
        if (!$value$plusargs("flip=%d", flip))
            flip = -1;

        for (n = 0; n < 300000; n = n + 1) begin
            // the limits are forced in some pairs, so every Booth digit meets them
            a = (n % 7 == 0) ? -12'sd2048 : (n % 11 == 0) ? 12'sd2047 : $random(seed);
            b = (n % 5 == 0) ? -12'sd2048 : (n % 13 == 0) ? 12'sd2047 : $random(seed);
            expected[0] = a * b;
            if (n == flip)
                expected[0] = expected[0] ^ 26'd1;

            #5 clk = 1'b1;
            #5 clk = 1'b0;
            expected[3] = expected[2];
            expected[2] = expected[1];
            expected[1] = expected[0];

            if (n > 4 && p !== expected[3]) begin
                if (errors < 5)
                    $display("ERROR n=%0d p=%0d expected %0d", n - 2, p, expected[3]);
                errors = errors + 1;
            end
        end

        if (errors == 0)
            $display("PASS %0d products", n);
        else
            $display("FAIL %0d of %0d products differ", errors, n);
        $finish;
    end

endmodule
