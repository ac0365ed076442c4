// REGISTER ACCESS
// BUILD is given on the command line (+build=), not derived from the
// parameters, so that a run at another tap count checks its own value.
reg [31:0] build_expect;
initial if (!$value$plusargs("build=%h", build_expect)) build_expect = 32'h0000_0018;

task test_regs;
    integer p, i;
    integer meets_before;
    reg [31:0] value;
    begin
        @(posedge clk_cxl); #100 path_in_reset = 4'h0;
        repeat (20) @(posedge clk_ctl);
`ifdef RELEASE_CONTROL
        $display("regs: ISO_MARGIN, TX_LIMIT and ALIGN_CFG expected back whole, their field masks are not checked on the release control block");
`endif

        // Global registers
        expect_reg(16'h0000, 32'h4A52_4301, "ID");
        expect_reg(16'h0001, build_expect, "BUILD");
        expect_reg(16'h0002, 32'h0000_0003, "GSTATUS");

        // Every setting of every path, readback and copy
        for (p = 0; p < 4; p = p + 1)
            for (i = 0; i < 11; i = i + 1) begin
                value = 32'hA5C3_5A3C ^ (p << 12) ^ (i * 32'h0101_0101);
                write_reg(path_reg(p, i), value);
                expect_reg(path_reg(p, i), value & setting_mask(i), "setting readback");
                wait_cfg(p, i, value & setting_mask(i), "setting copy");
            end

        // Burst write and burst read
        for (i = 0; i < 11; i = i + 1)
            burst_word[i] = 32'h1000_0000 + i * 32'h0011_1111;
        write_burst(path_reg(2, 0), 11);
        read_burst(path_reg(2, 0), 11);
        for (i = 0; i < 11; i = i + 1)
            check(burst_word[i] === ((32'h1000_0000 + i * 32'h0011_1111) & setting_mask(i)),
                  "burst readback");
        wait_cfg(2, 10, (32'h1000_0000 + 10 * 32'h0011_1111) & setting_mask(10), "burst copy");

        // Status words
        repeat (100) @(posedge clk_ctl);
        for (i = 0; i < 6; i = i + 1)
            expect_reg(path_reg(1, 16 + i), sts_word(1, i, 0, 0, 0), "status word");

        // Status reads at shifted phases, so that some meet a status write
        meets_before = status_meets;
        for (i = 0; i < 40; i = i + 1) begin
            sck_phase = 100 + i * 410;
            expect_reg(path_reg(i % 4, 16 + i % 6), sts_word(i % 4, i % 6, 0, 0, 0),
                       "status word at phase");
        end
        sck_phase = 1000;
        $display("Status reads that met a status word: %0d of 40", status_meets - meets_before);
        check(status_meets > meets_before, "status read met a status word");

        $display("Status round: %0d ns", sts_round / 1000);
        check(sts_round > 0 && sts_round < 2500000, "status round within 2.5 us");

        // Unknown addresses and the access status
        expect_reg(16'h0005, 32'h0, "ACCESS_STATUS clear");
        read_reg(16'h0006);
        check(rd_status == 8'h02 && rd_data == 0, "unknown global address");
        read_reg(path_reg(0, 16'h16));
        check(rd_status == 8'h02, "unknown status offset");
        read_reg(path_reg(0, 16'h0B));
        check(rd_status == 8'h02, "unknown setting offset");
        read_reg(16'h0500);
        check(rd_status == 8'h02, "unknown block");
        expect_reg(16'h0005, 32'h2, "ACCESS_STATUS unknown");
        write_reg(16'h0000, 32'h1234_5678);
        expect_reg(16'h0000, 32'h4A52_4301, "ID after write");
        expect_reg(16'h0005, 32'h6, "ACCESS_STATUS read-only write");
        write_reg(16'h0005, 32'h6);
        expect_reg(16'h0005, 32'h0, "ACCESS_STATUS cleared");

        // A frame with an unknown command does nothing
        tx_buf[0] = 8'h55; tx_buf[1] = 8'h01; tx_buf[2] = 8'h04;
        tx_buf[3] = 8'hFF; tx_buf[4] = 8'hFF; tx_buf[5] = 8'hFF; tx_buf[6] = 8'hFF;
        spi_frame(7);
        check({rx_buf[3], rx_buf[4], rx_buf[5], rx_buf[6]} === 0, "unknown command MISO");
        expect_reg(path_reg(0, 4), (32'hA5C3_5A3C ^ (4 * 32'h0101_0101)) & 32'hFFFF,
                   "unknown command no write");

        // Access to a path in reset: served, flagged, settings kept and forwarded
        @(posedge clk_cxl); #100 path_in_reset[3] = 1;
        repeat (10) @(posedge clk_ctl);
        read_reg(path_reg(3, 0));
        check(rd_status == 8'h01, "read of a path in reset flagged");
        check(rd_data === ((32'hA5C3_5A3C ^ (3 << 12)) & 32'h7), "setting kept in reset");
        read_reg(path_reg(3, 16));
        check(rd_status == 8'h01 && rd_data === sts_word(3, 0, 1, 0, 0), "status of a path in reset");
        write_reg(path_reg(3, 4), 32'h0000_7777);
        expect_reg(16'h0005, 32'h1, "ACCESS_STATUS path in reset");
        wait_cfg(3, 4, 32'h7777, "setting forwarded in reset");
        read_reg(path_reg(3, 4));
        check(rd_status == 8'h01 && rd_data === 32'h7777, "setting written in reset");
        @(posedge clk_cxl); #100 path_in_reset[3] = 0;
        repeat (200) @(posedge clk_ctl);
        write_reg(16'h0005, 32'h7);

        // Interrupts
        write_reg(16'h0004, 32'h1F);
        expect_reg(16'h0003, 32'h0, "IRQ_STATUS idle");
        check(host_irq === 1'b0, "host_irq idle");
        sts_alarm[1] = 1;
        repeat (100) @(posedge clk_ctl);
        expect_reg(16'h0003, 32'h2, "IRQ on alarm");
        check(host_irq === 1'b1, "host_irq on alarm");
        write_reg(16'h0003, 32'h2);
        expect_reg(16'h0003, 32'h0, "IRQ cleared");
        check(host_irq === 1'b0, "host_irq cleared");
        sts_lost[2] = 1;
        repeat (100) @(posedge clk_ctl);
        expect_reg(16'h0003, 32'h4, "IRQ on clock loss");
        write_reg(16'h0004, 32'h0);
        check(host_irq === 1'b0, "host_irq masked");
        write_reg(16'h0003, 32'h1F);
        sts_alarm = 0; sts_lost = 0;
    end
endtask

// SYNCHRONIZER PHASE SWEEP
task test_phase;
    integer k;
    begin
        @(posedge clk_cxl); #100 path_in_reset = 4'h0;
        write_reg(path_reg(1, 7), 32'hC0DE_F00D);
        for (k = 0; k < 48; k = k + 1) begin
            sck_phase = 100 + k * 340;
            expect_reg(16'h0000, 32'h4A52_4301, "ID at phase");
            expect_reg(path_reg(1, 7), 32'hC0DE_F00D & setting_mask(7), "setting at phase");
            burst_word[0] = 32'h0F0F_0000 + k;
            burst_word[1] = 32'hF0F0_0000 + k;
            write_burst(path_reg(1, 8), 2);
            read_burst(path_reg(1, 8), 2);
            check(burst_word[0] === ((32'h0F0F_0000 + k) & setting_mask(8)) &&
                  burst_word[1] === ((32'hF0F0_0000 + k) & setting_mask(9)), "burst at phase");
        end
    end
endtask

// FRAME TIMING AT THE DOCUMENTED LIMITS
// 10 MHz with 40 ns high or low, CS_N 40 ns ahead of the first edge and
// after the last, and 50 ns between frames.
task test_limits;
    integer k, shape;
    begin
        @(posedge clk_cxl); #100 path_in_reset = 4'h0;
        cs_lead = 0; cs_lag = 40000; cs_idle = 50000;
        for (shape = 0; shape < 2; shape = shape + 1) begin
            sck_low  = shape ? 60000 : 40000;
            sck_high = T_SCK - sck_low;
            for (k = 0; k < 24; k = k + 1) begin
                sck_phase = 100 + k * 680;
                burst_word[0] = 32'h5A00_0000 + (shape << 16) + k;
                burst_word[1] = 32'hA500_0000 + (shape << 16) + k;
                write_burst(path_reg(3, 9), 2);
                read_burst(path_reg(3, 9), 2);
                check(burst_word[0] === ((32'h5A00_0000 + (shape << 16) + k) & setting_mask(9)) &&
                      burst_word[1] === ((32'hA500_0000 + (shape << 16) + k) & setting_mask(10)),
                      "burst at the limits");
                expect_reg(16'h0000, 32'h4A52_4301, "ID at the limits");
            end
        end
        expect_reg(16'h0005, 32'h0, "no access flagged at the limits");
    end
endtask
