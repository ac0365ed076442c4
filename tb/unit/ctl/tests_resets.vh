// RESETS AROUND ACCESSES
integer start_count [0:3];
time frame_start;
always @(negedge host_cs_n) frame_start = $time;

// Time from the CS_N fall of a write frame to its bus write
task calibrate_write(output integer latency);
    begin
        write_reg(16'h0004, 32'h0);
        latency = land_time - frame_start;
    end
endtask

// Writes that land in the first clk_ctl cycle after a path reset ends. The
// narrow_sweep fault starts the sweeps late, so that none lands there.
time    release_time;
integer first_cycle_writes;
integer ctl_edges = 0;

always @(posedge clk_ctl) ctl_edges = ctl_edges + 1;

function integer sweep_start(input integer normal);
    sweep_start = (fault == "narrow_sweep") ? 4 : normal;
endfunction

task count_first_cycle;
    begin
        if (land_time > release_time && land_time <= release_time + T_CTL)
            first_cycle_writes = first_cycle_writes + 1;
    end
endtask

task expect_resend(input [3:0] paths, input [8*64-1:0] what);
    integer n, q;
    reg [3:0] seen;
    begin
        seen = 0;
        n = 0;
        while (seen != paths && n < 40) begin
            @(posedge clk_ctl);
            for (q = 0; q < 4; q = q + 1)
                if (dut.regs.reset_ended[q] && paths[q]) begin
                    seen[q] = 1;
                    start_count[q] = transfers[q];
                end
            n = n + 1;
        end
        @(posedge clk_cxl);
        n = 0;
        while ((dut.regs.resend_busy & paths) != 0 && n < MUTE_SAMPLES * 8 * 2) begin
            @(posedge clk_cxl);
            n = n + 1;
        end
        for (q = 0; q < 4; q = q + 1)
            if (paths[q]) begin
                check(seen[q] && !dut.regs.resend_busy[q] && transfers[q] - start_count[q] >= 11,
                      what);
                if (!seen[q] || transfers[q] - start_count[q] < 11)
                    $display("     %0s: path %0d, end seen %b, %0d transfers", what, q, seen[q],
                             transfers[q] - start_count[q]);
            end
    end
endtask

// Planted fault: one copy drops to zero for a moment during the sweep
initial begin
    #1;
    if (fault == "cfg_glitch") begin
        wait (cfg_monotone);
        #(20_000_000);
        force dut.paths[0].link.copies[7].kept.copy = 32'd0;
        #(20_000);
        release dut.paths[0].link.copies[7].kept.copy;
    end
end

task test_resets;
    integer d, n, latency;
    time resend_ps, resend_max;
    reg [31:0] value;
    begin
        if (fault == "no_resend")
            force dut.regs.reset_ended = 4'd0;

        @(posedge clk_cxl); #100 path_in_reset = 4'h0;
        repeat (20) @(posedge clk_ctl);

        // GLOBAL RESET IN MID-FRAME
        $display("%0t ps: GLOBAL RESET IN MID-FRAME", $time);
        write_reg(path_reg(0, 7), 32'h100);
        wait_cfg(0, 7, 32'h100, "copy before global reset");
        fork
            write_reg(path_reg(0, 4), 32'h1234);
            begin
                #(T_SCK * 20);
                rst_ctl = 1; rst_cxl_glob = 1;
                #(T_SCK * 3);
                @(posedge clk_ctl); #100 rst_ctl = 0;
                repeat (4) @(posedge clk_cxl);
                #100 rst_cxl_glob = 0;
            end
        join
        repeat (100) @(posedge clk_ctl);
        expect_reg(path_reg(0, 4), 32'h0, "frame cut by global reset has no effect");
        expect_reg(path_reg(0, 7), 32'h0, "setting back to reset value");
        check(path_cfg[7*32 +: 32] === 32'h0 && path_cfg[4*32 +: 32] === 32'h0,
              "copies back to reset value");

        // FIRST CYCLE AFTER THE CONTROL RESET
        $display("%0t ps: FIRST CYCLE AFTER THE CONTROL RESET", $time);
        // The host drops CS_N in the first clk_ctl cycle after the release.
        rst_ctl = 1; rst_cxl_glob = 1;
        #(T_SCK * 3);
        @(posedge clk_ctl);
        sck_phase = 100;
        if (fault == "cs_early") begin
            host_cs_n = 0;
            repeat (5) @(posedge clk_ctl);
            #(T_CTL - 200);
        end
        fork
            begin
                tx_buf[0] = 8'h02; tx_buf[1] = 8'h00; tx_buf[2] = 8'h00;
                tx_buf[3] = 0; tx_buf[4] = 0; tx_buf[5] = 0; tx_buf[6] = 0; tx_buf[7] = 0;
                spi_frame(8);
            end
            begin
                @(posedge clk_ctl); #100 rst_ctl = 0;
            end
        join
        check({rx_buf[4], rx_buf[5], rx_buf[6], rx_buf[7]} === 32'h4A52_4301,
              "read in the first cycle after the control reset");
        check(host_cs_n == 1 && rst_cxl_glob == 1, "clk_cxl half still in reset");

        // A frame begun in reset is ignored to its end
        rst_ctl = 1;
        @(posedge clk_ctl);
        fork
            write_reg(path_reg(1, 5), 32'hBEEF);
            begin
                #(T_SCK * 2);
                @(posedge clk_ctl); #100 rst_ctl = 0;
            end
        join
        read_reg(path_reg(1, 5));
        check(rd_data === 32'h0 && rd_status == 8'h01, "frame begun in reset ignored");

        // CLK_CXL HALF RELEASED LATER
        $display("%0t ps: CLK_CXL HALF RELEASED LATER", $time);
        write_reg(path_reg(1, 5), 32'hBEEF);
        read_reg(path_reg(1, 5));
        check(rd_data === 32'hBEEF && rd_status == 8'h01, "written while clk_cxl half in reset");
        expect_reg(16'h0005, 32'h1, "flagged while clk_cxl half in reset");
        check(path_cfg[512 + 5*32 +: 32] === 32'h0, "copy held while in reset");
        @(posedge clk_cxl); #100 rst_cxl_glob = 0;
        wait_cfg(1, 5, 32'hBEEF, "copy sent after the clk_cxl release");
        write_reg(16'h0005, 32'h7);

        // Release of the clk_cxl half around a write landing
        sck_phase = 1000;
        calibrate_write(latency);
        for (d = -8; d <= 8; d = d + 1) begin
            rst_cxl_glob = 1;
            repeat (4) @(posedge clk_ctl);
            value = 32'h2000 + d + 8;
            fork
                write_reg(path_reg(1, 7), value);
                begin
                    @(negedge host_cs_n);
                    #(latency + d * T_CXL + 100);
                    rst_cxl_glob = 0;
                end
            join
            expect_reg(path_reg(1, 7), value, "readback around the clk_cxl release");
            wait_cfg(1, 7, value, "copy around the clk_cxl release");
        end

        // PATH RESET AROUND A WRITE
        $display("%0t ps: PATH RESET AROUND A WRITE", $time);
        // ISO_MARGIN copies only ever move to newer values from here on.
        for (n = 0; n < 4; n = n + 1)
            cfg_seen[n] = path_cfg[n*512 + 7*32 +: 32];
        cfg_monotone = 1;
        resend_max = 0;

        for (d = -12; d <= 12; d = d + 1) begin
            value = 32'h3000 + d + 12;
            fork
                write_reg(path_reg(0, 7), value);
                begin
                    @(negedge host_cs_n);
                    #(latency + d * T_CXL - 1000);
                    @(posedge clk_cxl); #100 path_in_reset[0] = 1;
                    repeat (40) @(posedge clk_cxl);
                    #100 path_in_reset[0] = 0;
                    resend_ps = $time;
                    expect_resend(4'b0001, "resend after a path reset");
                    resend_ps = $time - resend_ps;
                    if (resend_ps > resend_max)
                        resend_max = resend_ps;
                end
            join
            expect_reg(path_reg(0, 7), value, "readback around a path reset");
            wait_cfg(0, 7, value, "copy around a path reset");
        end

        // Write in the cycles around the end of a path reset
        first_cycle_writes = 0;
        for (d = sweep_start(-12); d <= 12; d = d + 1) begin
            value = 32'h4000 + d + 12;
            @(posedge clk_cxl); #100 path_in_reset[0] = 1;
            fork
                write_reg(path_reg(0, 7), value);
                begin
                    @(negedge host_cs_n);
                    #(latency + d * T_CXL - 1000);
                    @(posedge clk_cxl); #100 path_in_reset[0] = 0;
                    release_time = $time;
                    resend_ps = $time;
                    expect_resend(4'b0001, "resend after a path reset");
                    resend_ps = $time - resend_ps;
                    if (resend_ps > resend_max)
                        resend_max = resend_ps;
                end
            join
            count_first_cycle;
            expect_reg(path_reg(0, 7), value, "readback around a path reset end");
            wait_cfg(0, 7, value, "copy around a path reset end");
        end
        $display("%0d writes landed in the first clk_ctl cycle after the path reset", first_cycle_writes);
        check(first_cycle_writes > 0, "a write in the first cycle after a path reset");

        // Status read around a path reset: a whole word from either state
        for (d = -12; d <= 12; d = d + 1) begin
            fork
                read_reg(path_reg(2, 16));
                begin
                    @(negedge host_cs_n);
                    #(latency + d * T_CXL - 1000);
                    @(posedge clk_cxl); #100 path_in_reset[2] = 1;
                end
            join
            check(rd_data === sts_word(2, 0, 0, 0, 0) || rd_data === sts_word(2, 0, 1, 0, 0),
                  "status word whole around a path reset");
            check(d < 0 || rd_status[0] == 1'b0, "no in-reset flag before the reset");
            repeat (400) @(posedge clk_ctl);
            read_reg(path_reg(2, 16));
            check(rd_status[0] == 1'b1 && rd_data === sts_word(2, 0, 1, 0, 0),
                  "status of a path held in reset");
            @(posedge clk_cxl); #100 path_in_reset[2] = 0;
            repeat (400) @(posedge clk_ctl);
        end

        // Datapath reset: all four paths at once
        @(posedge clk_cxl); #100 path_in_reset = 4'hF;
        repeat (40) @(posedge clk_cxl);
        #100 path_in_reset = 4'h0;
        resend_ps = $time;
        expect_resend(4'b1111, "resend after the datapath reset");
        resend_ps = $time - resend_ps;
        if (resend_ps > resend_max)
            resend_max = resend_ps;
        $display("Longest resend after a path reset: %0d ns, limit %0d ns",
                 resend_max / 1000, MUTE_SAMPLES * 8 * T_CXL / 1000);
        check(resend_max < MUTE_SAMPLES * 8 * T_CXL, "resend ends before the path unmutes");
        cfg_monotone = 0;
    end
endtask

// REFERENCE LOSS
// On a reference loss every path reset is asserted at once and clk_ctl and
// clk_cxl stop two cycles later, with the control block out of reset. A write
// frame is held at its last SCK edge through the stop, and lands around the
// end of the path resets once the clocks run again.
task test_ref_loss;
    integer d, latency, q, rise_wait;
    time    stop_start;
    reg [31:0] value;
    begin
        if (fault == "no_resend")
            force dut.regs.reset_ended = 4'd0;
        @(posedge clk_cxl); #100 path_in_reset = 4'h0;
        repeat (20) @(posedge clk_ctl);
        write_reg(path_reg(3, 9), 32'h0BAD_CAFE);
        wait_cfg(3, 9, 32'h0BAD_CAFE, "setting before the loss");

        // Last SCK rise to bus write
        fork
            begin
                hold_last = 1;
                write_reg(16'h0004, 32'h0);
                hold_last = 0;
            end
            begin
                wait (sck_held);
                #(T_SCK);
                stop_start = $time;
                release_last = 1;
            end
        join
        release_last = 0;
        latency = land_time - stop_start;
        $display("Last SCK rise to bus write: %0d ps", latency);

        first_cycle_writes = 0;
        for (d = sweep_start(-8); d <= 8; d = d + 1) begin
            value = 32'h6000 + d + 8;
            fork
                begin
                    hold_last = 1;
                    write_reg(path_reg(2, 7), value);
                    hold_last = 0;
                end
                begin
                    wait (sck_held);
                    @(posedge clk_cxl); #100 path_in_reset = 4'hF;
                    repeat (2) @(posedge clk_cxl);
                    clocks_on = 0;
                    #(100_000);
                    q = ctl_edges;
                    #(3_000_000);
                    check(ctl_edges == q && clk_ctl === 1'b0 && clk_cxl === 1'b0, "clocks stopped");
                    clocks_on = 1;
                    repeat (6) @(posedge clk_cxl);
                    rise_wait = 20 * T_CXL - latency + 100 - d * T_CXL;
                    fork
                        begin
                            #(rise_wait);
                            release_last = 1;
                        end
                        begin
                            #(20 * T_CXL - 100);
                            @(posedge clk_cxl); #100 path_in_reset = 4'h0;
                            release_time = $time;
                            expect_resend(4'b1111, "resend after the reference loss");
                        end
                    join
                end
            join
            release_last = 0;
            count_first_cycle;
            expect_reg(path_reg(2, 7), value, "readback around the end of a reference loss");
            wait_cfg(2, 7, value, "copy around the end of a reference loss");
        end
        $display("%0d writes landed in the first clk_ctl cycle after the datapath reset",
                 first_cycle_writes);
        check(first_cycle_writes > 0, "a write in the first cycle after the datapath reset");
        expect_reg(path_reg(3, 9), 32'h0BAD_CAFE, "setting kept through the stopped clocks");
        check(path_cfg[3*512 + 9*32 +: 32] === 32'h0BAD_CAFE, "copy kept through the stopped clocks");
        expect_reg(16'h0000, 32'h4A52_4301, "ID after the reference loss");
    end
endtask
