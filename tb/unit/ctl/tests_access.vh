// READ SIDE EFFECTS
// Only a committed read of CAP_DATA or FLASH_BUF_DATA moves a pointer. The
// release control block moves them on a read of any register of the capture
// or flash block, so these tests are left out of its benches.
function [31:0] buffer_word(input integer page, input integer w);
    buffer_word = {page[7:0], w[7:0], ~page[7:0], 8'h5A ^ w[7:0]};
endfunction

// Planted fault: a read word also counts when it is fetched
reg fetch_read = 0;
always @(posedge clk_ctl)
    if (fault == "fetch_commits") begin
        if (dut.bus_req)
            fetch_read = !dut.bus_we;
        if (dut.bus_ack && fetch_read)
            force dut.bus_commit = 1'b1;
        else
            release dut.bus_commit;
    end

task expect_sample(input integer p, input [31:0] word, input [1:0] lane, input [15:0] n,
                   input [8*64-1:0] what);
    reg [35:0] res;
    reg [31:0] wanted;
    begin
        res = res_of(p, n);
        case (lane)
            2'd0:    wanted = rx_of(p, n);
            2'd1:    wanted = {{14{res[35]}}, res[35:18]};
            default: wanted = {{14{res[17]}}, res[17:0]};
        endcase
        check(word === wanted, what);
        if (word !== wanted)
            $display("     %0s: read %h, expected lane %0d of sample %0d, %h", what, word, lane, n, wanted);
    end
endtask

task poll_flash;
    begin
        flash_wait;
        check(rd_data[4:1] == 4'b0001, "flash command done, not refused");
    end
endtask

task test_pointers;
`ifdef RELEASE_CONTROL
    $display("SKIP pointers: the release control block moves CAP_ADDR and FLASH_BUF_ADDR on reads of other registers");
`else
    integer i, w, p, page, bad;
    reg [15:0] n0;
    reg [31:0] crc, addr_word;
    begin
        @(posedge clk_cxl); #100 path_in_reset = 4'h0;

        // FLASH_BUF_ADDR READ TWICE
        write_reg(F_BUF_ADDR, 5);
        expect_reg(F_BUF_ADDR, 5, "FLASH_BUF_ADDR, first read");
        expect_reg(F_BUF_ADDR, 5, "FLASH_BUF_ADDR, second read");

        // Other registers of the flash block in between
        write_reg(F_BUF_ADDR, 9);
        read_reg(F_STATUS);
        expect_reg(F_BUF_ADDR, 9, "FLASH_BUF_ADDR after a FLASH_STATUS read");
        read_reg(F_CMD);
        read_reg(F_ADDR);
        read_reg(F_LENGTH);
        read_reg(F_CRC);
        read_reg(F_EXPECT);
        read_reg(F_GOLDEN);
        read_reg(F_ID);
        read_reg(16'h001A);
        expect_reg(F_BUF_ADDR, 9, "FLASH_BUF_ADDR after reads of every flash register");

        // Burst from FLASH_STATUS to FLASH_BUF_ADDR, FLASH_BUF_DATA fetched ahead
        read_burst(F_STATUS, 4);
        check(burst_word[3] === 32'd9, "FLASH_BUF_ADDR as the last word of a burst");
        expect_reg(F_BUF_ADDR, 9, "FLASH_BUF_ADDR after a burst that fetched FLASH_BUF_DATA ahead");

        // FLASH_BUF_DATA MOVES ITS POINTER ONCE PER WORD
        for (w = 0; w < 64; w = w + 1)
            burst_word[w] = buffer_word(1, w);
        write_reg(F_BUF_ADDR, 0);
        write_burst(F_BUF_DATA, 64);
        expect_reg(F_BUF_ADDR, 0, "FLASH_BUF_ADDR wrapped after 64 writes");
        write_reg(F_BUF_ADDR, 10);
        expect_reg(F_BUF_DATA, buffer_word(1, 10), "FLASH_BUF_DATA in a one-word frame");
        expect_reg(F_BUF_ADDR, 11, "FLASH_BUF_ADDR after one FLASH_BUF_DATA read");
        read_burst(F_BUF_DATA, 5);
        bad = 0;
        for (w = 0; w < 5; w = w + 1)
            if (burst_word[w] !== buffer_word(1, 11 + w))
                bad = bad + 1;
        check(bad == 0, "FLASH_BUF_DATA burst of five words");
        expect_reg(F_BUF_ADDR, 16, "FLASH_BUF_ADDR after a burst of five, the word fetched ahead left out");
        read_burst(F_BUF_ADDR, 3);
        check(burst_word[0] === 32'd16 && burst_word[1] === buffer_word(1, 16) &&
              burst_word[2] === buffer_word(1, 17), "burst from FLASH_BUF_ADDR into FLASH_BUF_DATA");
        expect_reg(F_BUF_ADDR, 18, "FLASH_BUF_ADDR after two FLASH_BUF_DATA words of a burst");

        // PAGE FILLS OF THE UPGRADE SEQUENCE
        // FLASH_BUF_ADDR is written once, before page A. The pointer wraps to
        // 0 after the 64 words, and the status polls must leave it there.
        flash_command(3'd3, 24'h01_0000);
        write_reg(F_BUF_ADDR, 0);
        for (page = 0; page < 2; page = page + 1) begin
            for (w = 0; w < 64; w = w + 1)
                burst_word[w] = buffer_word(page + 2, w);
            write_burst(F_BUF_DATA, 64);
            write_reg(F_ADDR, 24'h01_0000 + page * 256);
            write_reg(F_CMD, 3'd2);
            poll_flash;
        end
        for (page = 0; page < 2; page = page + 1) begin
            bad = 0;
            for (i = 0; i < 256; i = i + 1)
                if (flash.mem[24'h01_0000 + page * 256 + i] !== ((buffer_word(page + 2, i / 4) >> (24 - 8 * (i % 4))) & 8'hFF))
                    bad = bad + 1;
            check(bad == 0, page ? "page B in the flash, unshifted" : "page A in the flash");
            if (bad != 0)
                $display("     page %0s: %0d of 256 bytes differ, first word in the flash %02h%02h%02h%02h, written %h",
                         page ? "B" : "A", bad, flash.mem[24'h01_0000 + page * 256],
                         flash.mem[24'h01_0000 + page * 256 + 1], flash.mem[24'h01_0000 + page * 256 + 2],
                         flash.mem[24'h01_0000 + page * 256 + 3], buffer_word(page + 2, 0));
        end
        crc = 32'hFFFF_FFFF;
        for (page = 0; page < 2; page = page + 1)
            for (w = 0; w < 64; w = w + 1)
                for (i = 3; i >= 0; i = i - 1)
                    crc = crc_byte(crc, buffer_word(page + 2, w) >> (8 * i));
        write_reg(F_LENGTH, 512);
        write_reg(F_EXPECT, crc);
        flash_command(3'd4, 24'h01_0000);
        check(rd_data[5], "VERIFY of pages A and B matches");
        expect_reg(F_CRC, crc, "FLASH_CRC of pages A and B");
        flash_command(3'd1, 24'h01_0100);
        write_reg(F_BUF_ADDR, 0);
        read_burst(F_BUF_DATA, 64);
        bad = 0;
        for (w = 0; w < 64; w = w + 1)
            if (burst_word[w] !== buffer_word(3, w))
                bad = bad + 1;
        check(bad == 0, "page B read back through the buffer");

        // CAPTURE FOR THE CAP_ADDR CHECKS
        p = 2;
        write_reg(path_reg(p, 16'h21), 20);
        write_reg(path_reg(p, 16'h20), 32'h1);
        repeat (300 * 8) @(posedge clk_cxl);
        write_reg(path_reg(p, 16'h20), 32'h2);
        wait_capture(p, 2'd3, "capture done after FORCE");
        read_reg(path_reg(p, 16'h22));
        check(rd_data[29:16] >= 300, "capture holds the samples since the arm");

        // CAP_ADDR READS
        addr_word = 32'h0001_1FA4;        // lane 1, offset 8100
        write_reg(path_reg(p, 16'h23), addr_word);
        expect_reg(path_reg(p, 16'h23), addr_word, "CAP_ADDR, first read");
        expect_reg(path_reg(p, 16'h23), addr_word, "CAP_ADDR, second read");
        read_reg(path_reg(p, 16'h22));
        expect_reg(path_reg(p, 16'h23), addr_word, "CAP_ADDR after a CAP_STATUS read");
        read_reg(path_reg(p, 16'h20));
        read_reg(path_reg(p, 16'h21));
        read_reg(path_reg(p, 16'h25));
        expect_reg(path_reg(p, 16'h23), addr_word, "CAP_ADDR after reads of CAP_CTRL, CAP_POST and 0x25");

        // Burst from CAP_CTRL to CAP_ADDR, CAP_DATA fetched ahead
        read_burst(path_reg(p, 16'h20), 4);
        check(burst_word[3] === addr_word, "CAP_ADDR as the last word of a burst");
        expect_reg(path_reg(p, 16'h23), addr_word, "CAP_ADDR after a burst that fetched CAP_DATA ahead");

        // CAP_DATA MOVES ITS POINTER ONCE PER WORD
        write_reg(path_reg(p, 16'h23), 8180);
        read_reg(path_reg(p, 16'h24));
        n0 = rd_data[31:16];
        expect_sample(p, rd_data, 2'd0, n0, "CAP_DATA in a one-word frame");
        expect_reg(path_reg(p, 16'h23), 32'h0001_1FF4, "CAP_ADDR after one CAP_DATA read");
        read_burst(path_reg(p, 16'h24), 4);
        expect_sample(p, burst_word[0], 2'd1, n0, "CAP_DATA burst, lane 1");
        expect_sample(p, burst_word[1], 2'd2, n0, "CAP_DATA burst, lane 2");
        expect_sample(p, burst_word[2], 2'd0, n0 + 16'd1, "CAP_DATA burst, next offset lane 0");
        expect_sample(p, burst_word[3], 2'd1, n0 + 16'd1, "CAP_DATA burst, next offset lane 1");
        expect_reg(path_reg(p, 16'h23), 32'h0002_1FF5, "CAP_ADDR after a burst of four, the word fetched ahead left out");

        // CAP_ADDR set, CAP_STATUS polled, then the sample read
        write_reg(path_reg(p, 16'h23), 8185);
        for (i = 0; i < 3; i = i + 1)
            read_reg(path_reg(p, 16'h22));
        read_burst(path_reg(p, 16'h24), 3);
        expect_sample(p, burst_word[0], 2'd0, n0 + 16'd5, "sample at CAP_ADDR after CAP_STATUS polls, lane 0");
        expect_sample(p, burst_word[1], 2'd1, n0 + 16'd5, "sample at CAP_ADDR after CAP_STATUS polls, lane 1");
        expect_sample(p, burst_word[2], 2'd2, n0 + 16'd5, "sample at CAP_ADDR after CAP_STATUS polls, lane 2");
        expect_reg(path_reg(p, 16'h23), 8186, "CAP_ADDR after one sample");
    end
`endif
endtask

// WRITES TO READ-ONLY REGISTERS
// Each write must set ACCESS_STATUS[2] and change nothing else. Writes to the
// writable registers of the same blocks must leave the bit clear.
task expect_access(input [15:0] addr, input [31:0] data, input [2:0] flags, input [8*64-1:0] what);
    begin
        write_reg(16'h0005, 32'h7);
        expect_reg(16'h0005, 32'h0, "ACCESS_STATUS cleared");
        write_reg(addr, data);
        read_reg(16'h0005);
        check(rd_data === {29'd0, flags}, what);
        if (rd_data !== {29'd0, flags})
            $display("     %0s: write to %h, ACCESS_STATUS %h, expected %h", what, addr, rd_data, flags);
    end
endtask

task test_read_only;
`ifdef RELEASE_CONTROL
    $display("SKIP read_only: the release control block leaves ACCESS_STATUS[2] clear on writes to read-only flash and capture registers");
`else
    integer p;
    reg [31:0] previous;
    begin
        @(posedge clk_cxl); #100 path_in_reset = 4'h0;
        flash_command(3'd5, 0);
        expect_reg(F_ID, 32'h00EF_4018, "flash identity");

        // FLASH BLOCK
        read_reg(F_STATUS);
        previous = rd_data;
        expect_access(F_STATUS, 32'hFFFF_FFFF, 3'b100, "ACCESS_STATUS[2] after a FLASH_STATUS write");
        expect_reg(F_STATUS, previous, "FLASH_STATUS unchanged by the write");
        read_reg(F_CRC);
        previous = rd_data;
        expect_access(F_CRC, 32'h1234_5678, 3'b100, "ACCESS_STATUS[2] after a FLASH_CRC write");
        expect_reg(F_CRC, previous, "FLASH_CRC unchanged by the write");
        expect_access(F_GOLDEN, 32'h0000_0000, 3'b100, "ACCESS_STATUS[2] after a FLASH_GOLDEN write");
        expect_reg(F_GOLDEN, GOLDEN, "FLASH_GOLDEN unchanged by the write");
        expect_access(F_ID, 32'h0000_0000, 3'b100, "ACCESS_STATUS[2] after a FLASH_ID write");
        expect_reg(F_ID, 32'h00EF_4018, "FLASH_ID unchanged by the write");

        expect_access(F_ADDR, 24'h00_1000, 3'b000, "ACCESS_STATUS clear after a FLASH_ADDR write");
        expect_access(F_LENGTH, 256, 3'b000, "ACCESS_STATUS clear after a FLASH_LENGTH write");
        expect_access(F_BUF_ADDR, 3, 3'b000, "ACCESS_STATUS clear after a FLASH_BUF_ADDR write");
        expect_access(F_BUF_DATA, 32'hC0DE_0003, 3'b000, "ACCESS_STATUS clear after a FLASH_BUF_DATA write");
        expect_access(F_EXPECT, 32'h5555_AAAA, 3'b000, "ACCESS_STATUS clear after a FLASH_CRC_EXPECT write");
        expect_access(F_CMD, 3'd5, 3'b000, "ACCESS_STATUS clear after a FLASH_CMD write");
        flash_wait;

        // CAPTURE BLOCK OF EVERY PATH
        for (p = 0; p < 4; p = p + 1) begin
            read_reg(path_reg(p, 16'h22));
            previous = rd_data;
            expect_access(path_reg(p, 16'h22), 32'hFFFF_FFFF, 3'b100, "ACCESS_STATUS[2] after a CAP_STATUS write");
            expect_reg(path_reg(p, 16'h22), previous, "CAP_STATUS unchanged by the write");
            write_reg(path_reg(p, 16'h23), 32'h0001_0040);
            expect_access(path_reg(p, 16'h24), 32'hFFFF_FFFF, 3'b100, "ACCESS_STATUS[2] after a CAP_DATA write");
            expect_reg(path_reg(p, 16'h23), 32'h0001_0040, "CAP_ADDR unchanged by a CAP_DATA write");

            expect_access(path_reg(p, 16'h20), 32'h0000_0008, 3'b000, "ACCESS_STATUS clear after a CAP_CTRL write");
            expect_access(path_reg(p, 16'h21), 7, 3'b000, "ACCESS_STATUS clear after a CAP_POST write");
            expect_access(path_reg(p, 16'h23), 32'h0002_0100, 3'b000, "ACCESS_STATUS clear after a CAP_ADDR write");
        end
    end
`endif
endtask

// FIELD MASKS OF ISO_MARGIN, TX_LIMIT AND ALIGN_CFG
task test_field_masks;
`ifdef RELEASE_CONTROL
    $display("SKIP field_masks: the release control block keeps all 32 bits of ISO_MARGIN, TX_LIMIT and ALIGN_CFG");
`else
    integer p, i;
    reg [31:0] value;
    begin
        @(posedge clk_cxl); #100 path_in_reset = 4'h0;
        for (p = 0; p < 4; p = p + 1)
            for (i = 0; i < 11; i = i + 1)
                write_reg(path_reg(p, i), 32'h3C5A_96E1 ^ (p << 8) ^ (i * 32'h0110_0110));

        for (p = 0; p < 4; p = p + 1) begin
            write_reg(path_reg(p, 7), 32'hFFFF_0005);
            write_reg(path_reg(p, 8), 32'hFFFF_0005);
            write_reg(path_reg(p, 10), 32'hFFFF_0005);
            expect_reg(path_reg(p, 7), 32'h5, "ISO_MARGIN keeps bits 15:0 only");
            expect_reg(path_reg(p, 8), 32'h5, "TX_LIMIT keeps bits 15:0 only");
            expect_reg(path_reg(p, 10), 32'h5, "ALIGN_CFG keeps bits 3:0 only");
            wait_cfg(p, 7, 32'h5, "ISO_MARGIN copy without the dropped bits");
            wait_cfg(p, 8, 32'h5, "TX_LIMIT copy without the dropped bits");
            wait_cfg(p, 10, 32'h5, "ALIGN_CFG copy without the dropped bits");
        end

        for (p = 0; p < 4; p = p + 1)
            for (i = 0; i < 11; i = i + 1)
                if (i != 7 && i != 8 && i != 10) begin
                    value = (32'h3C5A_96E1 ^ (p << 8) ^ (i * 32'h0110_0110)) & setting_mask(i);
                    expect_reg(path_reg(p, i), value, "other settings unchanged");
                    wait_cfg(p, i, value, "other setting copies unchanged");
                end
    end
`endif
endtask
