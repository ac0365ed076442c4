// FIELD UPGRADE OF A FLASH IMAGE
// With +pages=part the pages that skip the engine are copied into the model
// directly, but VERIFY still reads every page through the engine.
reg [7:0] upgrade [0:(1 << 22) - 1];

function engine_page(input integer page, input integer last, input all);
    engine_page = all || page <= 3 || page % 256 == 0 || page % 256 == 255 || page == last;
endfunction

task load_bytes(input [8*256-1:0] name, input integer limit, input which, output integer count);
    integer file, value;
    begin
        count = 0;
        file = $fopen(name, "rb");
        if (file == 0) begin
            $display("FAIL cannot open %0s", name);
            errors = errors + 1;
        end else begin
            value = $fgetc(file);
            while (value >= 0 && count < limit) begin
                if (which)
                    upgrade[count] = value[7:0];
                else
                    flash.mem[count] = value[7:0];
                count = count + 1;
                value = $fgetc(file);
            end
            $fclose(file);
        end
    end
endtask

// A VERIFY of the whole slot reads for over a second, beyond the poll limit
// of flash_command.
task long_command(input [2:0] command, input [23:0] addr);
    integer n;
    begin
        write_reg(F_ADDR, addr);
        write_reg(F_CMD, command);
        n = 0;
        read_reg(F_STATUS);
        while (rd_data[0] && n < 10000) begin
            #(1_000_000_000);
            read_reg(F_STATUS);
            n = n + 1;
        end
        check(!rd_data[0] && rd_data[1], "flash command completes");
    end
endtask

task upgrade_page(input integer page);
    integer w;
    begin
        for (w = 0; w < 64; w = w + 1)
            burst_word[w] = {upgrade[page*256 + 4*w], upgrade[page*256 + 4*w + 1],
                             upgrade[page*256 + 4*w + 2], upgrade[page*256 + 4*w + 3]};
        write_reg(F_BUF_ADDR, 0);
        write_burst(F_BUF_DATA, 64);
        flash_command(3'd2, page * 256);
        check(rd_data[4:2] == 3'b000, "page program accepted");
    end
endtask

task test_upgrade;
    reg [8*256-1:0] flash_in, image_in, flash_out, pages_mode;
    integer count, used, pages, blocks, p, b, i, bad, engine, direct;
    reg [31:0] crc;
    reg all;
    begin
        if (!$value$plusargs("flash_in=%s", flash_in)) flash_in = "flash_in.bin";
        if (!$value$plusargs("image_in=%s", image_in)) image_in = "image_in.bin";
        if (!$value$plusargs("flash_out=%s", flash_out)) flash_out = "flash_out.hex";
        if (!$value$plusargs("pages=%s", pages_mode)) pages_mode = "part";
        all = pages_mode == "all";

        // Starting flash and the new field slot
        load_bytes(flash_in, 1 << FLASH_LOG2, 0, count);
        $display("flash model loaded with %0d bytes", count);
        load_bytes(image_in, GOLDEN, 1, count);
        used = 0;
        for (i = 0; i < count; i = i + 1)
            if (upgrade[i] !== 8'hFF)
                used = i + 1;
        for (i = count; i < GOLDEN; i = i + 1)
            upgrade[i] = 8'hFF;
        pages = (used + 255) / 256;
        blocks = (used + 65535) / 65536;
        $display("field slot used to 0x%06h: pages 0 to %0d, blocks 0 to %0d", used, pages - 1, blocks - 1);
        check(pages > 2 && used <= GOLDEN, "field image found in the image file");

        // Configuration of the image that runs the upgrade
        expect_reg(16'h0001, build_expect, "BUILD of the running image");
        flash_command(3'd5, 0);
        expect_reg(F_GOLDEN, GOLDEN, "golden address");

        // The engine runs on clk_ctl alone, so clk_cxl is held low from here
        // to shorten the simulation.
        force cxl_on = 1'b0;

        // ERASE
        for (b = 0; b < blocks; b = b + 1) begin
            flash_command(3'd3, b * 65536);
            check(rd_data[4:2] == 3'b000, "block erase accepted");
        end
        flash_command(3'd3, GOLDEN);
        check(rd_data[2], "erase of the golden slot refused");

        // PAGES FROM 2
        engine = 0;
        direct = 0;
        for (p = 2; p < pages; p = p + 1)
            if (engine_page(p, pages - 1, all)) begin
                upgrade_page(p);
                engine = engine + 1;
            end else begin
                for (i = 0; i < 256; i = i + 1)
                    flash.mem[p*256 + i] = upgrade[p*256 + i];
                direct = direct + 1;
            end
        $display("pages 2 to %0d: %0d through the engine, %0d copied into the model", pages - 1,
                 engine, direct);

        // VERIFY
        crc = 32'hFFFF_FFFF;
        for (i = 512; i < pages * 256; i = i + 1)
            crc = crc_byte(crc, upgrade[i]);
        flash_command(3'd2, 24'h00_0100);
        check(rd_data[3], "preamble page locked before the verify");
        write_reg(F_LENGTH, pages * 256 - 512);
        write_reg(F_EXPECT, crc);
        long_command(3'd4, 24'h00_0200);
        expect_reg(F_CRC, crc, "readback CRC of the field slot");
        read_reg(F_STATUS);
        check(rd_data[5] && rd_data[6], "verify passed, head pages unlocked");

        // HEAD LAST
        upgrade_page(1);
        upgrade_page(0);
        engine = engine + 2;
        bad = 0;
        for (i = 0; i < pages * 256; i = i + 1)
            if (flash.mem[i] !== upgrade[i])
                bad = bad + 1;
        check(bad == 0, "field slot equals the image");
        $display("upgrade done: %0d pages through the engine, %0d erases, %0d programs", engine,
                 flash.erases, flash.programs);

        $writememh(flash_out, flash.mem);
    end
endtask
