// FLASH UPGRADE
localparam PAGES = 12;

localparam F_CMD = 16'h0010, F_STATUS = 16'h0011, F_ADDR = 16'h0012, F_LENGTH = 16'h0013;
localparam F_BUF_ADDR = 16'h0014, F_BUF_DATA = 16'h0015, F_CRC = 16'h0016, F_EXPECT = 16'h0017;
localparam F_GOLDEN = 16'h0018, F_ID = 16'h0019;

reg [7:0] image [0:PAGES*256-1];

// CRC-32/MPEG-2, the same bit order as the engine
function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
    integer b;
    begin
        crc_byte = crc;
        for (b = 7; b >= 0; b = b - 1)
            crc_byte = {crc_byte[30:0], 1'b0} ^ ((crc_byte[31] ^ data[b]) ? 32'h04C11DB7 : 32'd0);
    end
endfunction

task flash_wait;
    integer n;
    begin
        n = 0;
        read_reg(F_STATUS);
        while (rd_data[0] && n < 1000) begin
            #(20_000_000);
            read_reg(F_STATUS);
            n = n + 1;
        end
        check(!rd_data[0] && rd_data[1], "flash command completes");
    end
endtask

task flash_command(input [2:0] command, input [23:0] addr);
    begin
        write_reg(F_ADDR, addr);
        write_reg(F_CMD, command);
        flash_wait;
    end
endtask

task program_page(input integer page);
    integer w;
    begin
        for (w = 0; w < 64; w = w + 1)
            burst_word[w] = {image[page*256 + 4*w], image[page*256 + 4*w + 1],
                             image[page*256 + 4*w + 2], image[page*256 + 4*w + 3]};
        write_reg(F_BUF_ADDR, 0);
        write_burst(F_BUF_DATA, 64);
        flash_command(3'd2, page * 256);
    end
endtask

task check_page(input integer page, input erased, input [8*64-1:0] what);
    integer i, bad;
    begin
        bad = 0;
        for (i = 0; i < 256; i = i + 1)
            if (flash.mem[page*256 + i] !== (erased ? 8'hFF : image[page*256 + i]))
                bad = bad + 1;
        check(bad == 0, what);
    end
endtask

task check_golden(input [8*64-1:0] what);
    integer i, bad;
    reg [7:0] wanted;
    begin
        bad = 0;
        for (i = GOLDEN; i < (1 << 18); i = i + 1) begin
            wanted = i[7:0] ^ i[15:8] ^ 8'h5A;
            if (fault == "golden_pattern" && i == GOLDEN + 5)
                wanted = ~wanted;
            if (flash.mem[i] !== wanted)
                bad = bad + 1;
        end
        check(bad == 0, what);
    end
endtask

task test_flash;
    integer i, p, erases, programs;
    reg [31:0] crc;
    begin
        // Golden image pattern and the field image with its preamble
        for (i = GOLDEN; i < (1 << 18); i = i + 1)
            flash.mem[i] = i[7:0] ^ i[15:8] ^ 8'h5A;
        for (i = 0; i < PAGES * 256; i = i + 1)
            image[i] = $random(seed);
        // Erased pad page as ecpmulti writes it, then the bitstream preamble
        for (i = 0; i < 256; i = i + 1)
            image[i] = 8'hFF;
        image[256] = 8'hFF; image[257] = 8'hFF; image[258] = 8'hBD; image[259] = 8'hB3;
        crc = 32'hFFFF_FFFF;
        for (i = 512; i < PAGES * 256; i = i + 1)
            crc = crc_byte(crc, image[i]);
        write_reg(16'h0004, 32'h10);

        // Identity and the golden address
        flash_command(3'd5, 0);
        expect_reg(F_ID, 32'h00EF_4018, "flash identity");
        expect_reg(F_GOLDEN, GOLDEN, "golden address");
        expect_reg(16'h0003, 32'h10, "flash done interrupt");
        write_reg(16'h0003, 32'h10);

        // GOLDEN REGION REFUSED
        erases = flash.erases;
        programs = flash.programs;
        flash_command(3'd3, GOLDEN);
        check(rd_data[2] && flash.erases == erases, "erase at the golden address refused");
        flash_command(3'd3, 24'h03_0000);
        check(rd_data[2] && flash.erases == erases, "erase above the golden address refused");
        flash_command(3'd2, 24'h03_FF00);
        check(rd_data[2] && flash.programs == programs, "program in the golden region refused");
        flash_command(3'd2, 24'h00_0180);
        check(rd_data[4] && flash.programs == programs, "unaligned program refused");
        flash_command(3'd7, 0);
        check(rd_data[4], "unknown flash command refused");
        check_golden("golden region untouched by refused commands");

        // INTERRUPTED AFTER THE ERASE
        // A second command and a buffer read during the erase are refused.
        write_reg(F_ADDR, 0);
        write_reg(F_CMD, 3'd3);
        write_reg(F_CMD, 3'd5);
        read_reg(F_BUF_DATA);
        check(rd_data === 32'd0, "buffer read while busy returns zero");
        read_reg(F_STATUS);
        check(rd_data[0] && rd_data[4], "command while busy refused, erase goes on");
        flash_wait;
        check(!rd_data[2] && flash.erases == erases + 1, "field erase accepted");
        check_page(1, 1, "preamble page erased after an interrupted erase");
        flash_command(3'd2, 0);
        check(rd_data[3] && flash.programs == programs, "first page locked before verify");
        flash_command(3'd2, 24'h00_0100);
        check(rd_data[3] && flash.programs == programs, "preamble page locked before verify");

        // INTERRUPTED AFTER SOME PAGES, WRONG EXPECTED CRC
        for (p = 2; p <= 5; p = p + 1)
            program_page(p);
        for (p = 2; p <= 5; p = p + 1)
            check_page(p, 0, "page programmed");
        write_reg(F_LENGTH, (PAGES - 2) * 256);
        write_reg(F_EXPECT, crc);
        flash_command(3'd4, 24'h00_0200);
        check(!rd_data[5] && !rd_data[6], "verify of a partial image fails");
        flash_command(3'd2, 24'h00_0100);
        check(rd_data[3], "preamble page locked after a failed verify");
        check_page(1, 1, "preamble page erased after an interrupted upgrade");

        // GLOBAL RESET DURING A PAGE PROGRAM
        for (i = 0; i < 64; i = i + 1)
            burst_word[i] = 32'h0;
        write_reg(F_BUF_ADDR, 0);
        write_burst(F_BUF_DATA, 64);
        write_reg(F_ADDR, 24'h00_0600);
        write_reg(F_CMD, 3'd2);
        #(40_000_000);
        rst_ctl = 1; rst_cxl_glob = 1;
        #(1_000_000);
        global_reset;
        check(flash.aborted == 1 && flash_cs_n === 1'b1, "program cut by reset aborted");
        check_page(6, 1, "page untouched by the aborted program");
        check_page(1, 1, "preamble page erased after a reset");
        @(posedge clk_cxl); #100 path_in_reset = 4'h0;

        // FULL UPGRADE
        flash_command(3'd3, 0);
        for (p = 2; p < PAGES; p = p + 1) begin
            if (p == 3 && fault == "flash_corrupt")
                flash.corrupt_next = 1;
            program_page(p);
        end
        write_reg(F_LENGTH, (PAGES - 2) * 256);
        write_reg(F_EXPECT, crc);
        flash_command(3'd4, 24'h00_0200);
        expect_reg(F_CRC, crc, "readback CRC");
        read_reg(F_STATUS);
        check(rd_data[5] && rd_data[6], "verify passed, head pages unlocked");
        program_page(1);
        check(!rd_data[3], "preamble page programmed after the verify");
        program_page(0);
        check(!rd_data[3], "first page programmed last");
        for (p = 0; p < PAGES; p = p + 1)
            check_page(p, 0, "field image in place");
        program_page(7);
        check(!rd_data[3], "page outside the head accepted");
        read_reg(F_STATUS);
        check(!rd_data[6], "head locked again by a program outside it");

        // Readback through the page buffer
        flash_command(3'd1, 24'h00_0200);
        write_reg(F_BUF_ADDR, 0);
        read_burst(F_BUF_DATA, 64);
        for (i = 0; i < 64; i = i + 1)
            check(burst_word[i] === {image[512 + 4*i], image[512 + 4*i + 1],
                                     image[512 + 4*i + 2], image[512 + 4*i + 3]},
                  "page read through the buffer");
        expect_reg(F_BUF_ADDR, 0, "buffer pointer after 64 reads");
        check_golden("golden region untouched after the upgrade");
    end
endtask

// FLASH STUCK BUSY
// Busy poll length from the end of a program or erase to its done pulse
integer poll_cycles = 0;
integer poll_length = -1;
always @(posedge clk_ctl)
    if (dut.flash.state == 4'd7) begin
        poll_cycles = 0;
        poll_length = -1;
    end else begin
        poll_cycles = poll_cycles + 1;
        if (dut.flash.done_event)
            poll_length = poll_cycles;
    end

// Waits up to twice the limit, then checks the time-out and its length
task stuck_command(input [2:0] command, input [23:0] addr, input integer limit,
                   input [8*64-1:0] what);
    integer n, aborted;
    begin
        aborted = flash.aborted;
        write_reg(F_ADDR, addr);
        write_reg(16'h0003, 32'h10);
        write_reg(F_CMD, command);
        n = 0;
        read_reg(F_STATUS);
        while (rd_data[0] && n < 2 * limit / 6000 + 2) begin
            #(100_000_000);
            read_reg(F_STATUS);
            n = n + 1;
        end
        check(!rd_data[0] && rd_data[1] && rd_data[7], what);
        $display("%0s: busy poll of %0d clk_ctl cycles against a limit of %0d", what,
                 poll_length, limit);
        check(poll_length > limit && poll_length < limit + 100, "time-out after its limit");
        check(flash.aborted == aborted && flash_cs_n === 1'b1, "no flash frame cut by the time-out");
        expect_reg(16'h0003, 32'h10, "flash done interrupt on a time-out");
    end
endtask

task test_flash_stuck;
    integer i;
    reg [31:0] crc;
    begin
        if (fault == "timeout_off")
            force dut.flash.wait_count = 28'd0;
        for (i = GOLDEN; i < (1 << 18); i = i + 1)
            flash.mem[i] = i[7:0] ^ i[15:8] ^ 8'h5A;
        write_reg(16'h0004, 32'h10);

        // ERASE AND PROGRAM NEVER FINISH
        flash.stuck_busy = 1;
        stuck_command(3'd3, 24'h00_0000, ERASE_LIMIT, "erase ended by the time-out");
        for (i = 0; i < 64; i = i + 1)
            burst_word[i] = 32'h0;
        write_reg(F_BUF_ADDR, 0);
        write_burst(F_BUF_DATA, 64);
        stuck_command(3'd2, 24'h00_0400, dut.PROGRAM_LIMIT, "program ended by the time-out");

        // HEAD LOCKED BY A TIME-OUT
        // A VERIFY of one erased page unlocks the head, then a head program
        // times out.
        flash.stuck_busy = 0;
        flash.wip = 0;
        crc = 32'hFFFF_FFFF;
        for (i = 0; i < 256; i = i + 1)
            crc = crc_byte(crc, flash.mem[24'h00_0200 + i]);
        write_reg(F_LENGTH, 256);
        write_reg(F_EXPECT, crc);
        flash_command(3'd4, 24'h00_0200);
        check(rd_data[5] && rd_data[6] && !rd_data[7], "verify unlocks the head, no time-out");
        flash.stuck_busy = 1;
        stuck_command(3'd2, 24'h00_0100, dut.PROGRAM_LIMIT, "head program ended by the time-out");
        read_reg(F_STATUS);
        check(!rd_data[6], "head locked after a time-out");

        // FLASH BACK
        flash.stuck_busy = 0;
        flash.wip = 0;
        flash_command(3'd3, 24'h00_0000);
        check(!rd_data[7] && !rd_data[4], "erase completes once the flash clears busy");
        check_page(1, 1, "field erased after the time-outs");
        check_golden("golden region untouched by the time-outs");
    end
endtask
