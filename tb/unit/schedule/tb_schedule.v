// Sample-by-sample compare of the step-size schedule against the model vectors.
`timescale 1ns / 1ps
module tb_schedule;

    reg clk = 1'b0;
    always #4.069 clk = ~clk;

    reg         rst = 1'b1;
    reg         tick = 1'b0;
    reg         tx_strobe = 1'b0;
    reg  [35:0] residual = 36'd0;
    reg         adapt = 1'b0;
    reg  [15:0] gain = 16'd0;
    reg  [15:0] target = 16'd0;
    reg  [14:0] settings = 15'd0;

    wire [3:0]  mu_shift;

    step_schedule dut (
        .clk(clk), .rst(rst), .tick(tick), .tx_strobe(tx_strobe), .residual(residual),
        .adapt(adapt), .gain(gain), .target(target), .settings(settings), .mu_shift(mu_shift)
    );

    // VECTORS
    integer fd, got, n, errors, cycle, climbs, restarts, rises, moves, waits, floors;
    reg [3:0]  v_reset, v_adapt, x_k;
    reg [15:0] v_gain, v_target, v_settings;
    reg [35:0] v_e;

    // branch counts, so that a case that never reaches a branch is seen
    wire restart = !dut.adapt_a || dut.moved || dut.risen;

    always @(posedge clk)
        if (!rst && dut.stage_d) begin
            if (!restart && !dut.rising && dut.step_now < {1'b0, dut.k_slow} && dut.dwell_end)
                climbs = climbs + 1;
            if (!restart && dut.rising && dut.level != 4'd0)
                waits = waits + 1;
            if (restart && dut.level != 4'd0)
                restarts = restarts + 1;
            if (dut.adapt_a && dut.risen)
                rises = rises + 1;
            if (dut.adapt_a && dut.moved)
                moves = moves + 1;
        end

    initial begin
        errors = 0;
        climbs = 0;
        restarts = 0;
        rises = 0;
        moves = 0;
        waits = 0;
        floors = 0;
        n = 0;
        fd = $fopen("vectors.hex", "r");
        if (fd == 0) begin
            $display("FAIL no vectors.hex");
            $finish;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        while (!$feof(fd)) begin
            got = $fscanf(fd, "%h %h %h %h %h %h %h\n",
                          v_reset, v_adapt, v_gain, v_target, v_settings, v_e, x_k);
            if (got != 7) begin
                $display("FAIL unparsed line at sample %0d (%0d fields)", n, got);
                $finish;
            end
            // The unit registers its settings, and between stages its step
            // size follows them through two more registers, so they lead the
            // first tick by four edges, and the first tick follows the end
            // of a reset by three.
            if (n == 0 || v_reset[0]) begin
                settings = v_settings[14:0];
                target   = v_target;
                repeat (4) @(negedge clk);
            end
            if (v_reset[0]) begin
                rst = 1'b1;
                repeat (3) @(negedge clk);
                rst = 1'b0;
                repeat (3) @(negedge clk);
            end

            // one sample of eight cycles, settings taken after the tick
            for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
                tick      = cycle == 0;
                tx_strobe = cycle == 4;
                if (cycle == 0) begin
                    adapt = v_adapt[0];
                    gain  = v_gain;
                    if (mu_shift !== x_k) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("ERROR n=%0d mu_shift %h expected %h", n, mu_shift, x_k);
                    end
                    if (settings[4] && mu_shift == 4'd0)
                        floors = floors + 1;
                end
                if (cycle == 1) begin
                    settings = v_settings[14:0];
                    target   = v_target;
                end
                if (cycle == 4)
                    residual = v_e;
                @(negedge clk);
            end
            n = n + 1;
        end
        $fclose(fd);
        $display("climbs %0d, restarts %0d, rises %0d, moves %0d, waits %0d, samples at k_mu 0 %0d",
                 climbs, restarts, rises, moves, waits, floors);
        if (n == 0)
            $display("FAIL no samples");
        else if (errors)
            $display("FAIL %0d of %0d samples differ", errors, n);
        else
            $display("PASS %0d samples", n);
        $finish;
    end

endmodule
