// Unit testbench of the control block with a 10 MHz host, path stubs and a flash model.
`timescale 1ps/1ps
module tb_control;

    // SETUP
    localparam T_CTL  = 16276;          // 61.44 MHz
    localparam T_CXL  = 8138;           // 122.88 MHz
    localparam T_SCK  = 100000;         // 10 MHz host
    localparam T_SCK_IN   = 2000;       // host pin to synchronizer
    localparam T_MISO_OUT = 7000;       // output register to host pin
    localparam T_SETUP    = 10000;      // host MISO setup
    integer    hold_need  = 2000;       // host MISO hold
    parameter  [23:0] GOLDEN = 24'h020000;
    parameter  FLASH_LOG2    = 18;        // 16 MiB for the upgrade test
    parameter  TAPS          = 24;
    parameter  [7:0] IMAGE   = 8'd0;
    parameter  [27:0] ERASE_LIMIT = 28'd36864;     // 600 us, the flash model erases in 200 us
    localparam MUTE_SAMPLES  = 41;      // shortest unmute delay, D_b + 32 at D_b = 9

    reg [8*32-1:0] test_name;
    reg [8*32-1:0] fault;
    integer errors;
    integer seed = 7;
    integer checks;

    // CLOCKS AND RESETS
    // Both clocks pass a gate that changes while they are low, as the DCCA
    // gates do on a reference loss.
    reg  clk_ctl_raw = 0, clk_cxl_raw = 0;
    reg  clocks_on = 1, ctl_on = 1, cxl_on = 1;
    wire clk_ctl = clk_ctl_raw & ctl_on;
    wire clk_cxl = clk_cxl_raw & cxl_on;
    reg  rst_ctl = 1, rst_cxl_glob = 1;

    always #(T_CTL/2) clk_ctl_raw = ~clk_ctl_raw;
    initial begin
        #(T_CTL/4);
        forever #(T_CXL/2) clk_cxl_raw = ~clk_cxl_raw;
    end

    always @(negedge clk_ctl_raw) ctl_on <= clocks_on;
    always @(negedge clk_cxl_raw) cxl_on <= clocks_on;

    // HOST PINS
    reg  host_sck = 0, host_cs_n = 1, host_mosi = 0;
    wire dut_miso;
    wire host_irq;
    reg  miso_extra_delay = 0;

    wire #(T_SCK_IN) pin_sck  = host_sck;
    wire #(T_SCK_IN) pin_cs_n = host_cs_n;
    wire #(T_SCK_IN) pin_mosi = host_mosi;
    wire #(T_MISO_OUT) miso_normal = dut_miso;
    wire #(T_MISO_OUT + 50000) miso_late = dut_miso;   // launch on the falling edge
    wire host_miso = miso_extra_delay ? miso_late : miso_normal;

    // PATH SIDE
    reg  [31:0]      gstatus = 32'h0000_0003;
    wire [4*512-1:0] path_cfg;
    reg  [4*512-1:0] path_sts;
    reg  [3:0]       path_in_reset = 4'hF;
    reg  [3:0]       cap_strobe = 0;
    reg  [4*32-1:0]  cap_rx = 0;
    reg  [4*36-1:0]  cap_res = 0;
    reg  [3:0]       cap_trigger = 0;
    reg  [3:0]       strobe_on = 4'hF;
    reg  [3:0]       sts_alarm = 0, sts_lost = 0;
    reg  [15:0]      sample_n [0:3];
    reg  [3:0]       skip_fault = 0;

    wire flash_cs_n, flash_mosi, flash_miso;

    control #(.TAPS(TAPS), .IMAGE(IMAGE), .GOLDEN_ADDR(GOLDEN), .ERASE_LIMIT(ERASE_LIMIT)) dut (
        .clk_ctl(clk_ctl), .rst_ctl(rst_ctl), .clk_cxl(clk_cxl), .rst_cxl_glob(rst_cxl_glob),
        .spi_sck(pin_sck), .spi_cs_n(pin_cs_n), .spi_mosi(pin_mosi), .spi_miso(dut_miso),
        .host_irq(host_irq),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .gstatus(gstatus), .path_cfg(path_cfg), .path_sts(path_sts),
        .path_in_reset(path_in_reset),
        .cap_strobe(cap_strobe), .cap_rx(cap_rx), .cap_res(cap_res), .cap_trigger(cap_trigger)
    );

    spi_nor_model #(.SIZE_LOG2(FLASH_LOG2)) flash (
        .sck(dut.flash.sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
    );

    // Status words: running and in-reset patterns, alarm and clock-lost bits
    function [31:0] sts_word(input integer p, input integer i, input in_rst, input alarm, input lost);
        sts_word = in_rst ? {4'hE, p[3:0], i[7:0], 16'h0010}
                          : {4'h5, p[3:0], i[7:0], 16'h4C90 | (alarm << 1) | (lost << 5)};
    endfunction

    integer sp, si;
    always @* begin
        path_sts = 0;
        for (sp = 0; sp < 4; sp = sp + 1)
            for (si = 0; si < 16; si = si + 1)
                path_sts[sp*512 + si*32 +: 32] = sts_word(sp, si, path_in_reset[sp],
                                                          sts_alarm[sp], sts_lost[sp]);
    end

    // Sample stream, one strobe every eight cycles
    function [31:0] rx_of(input integer p, input [15:0] n);
        rx_of = {n, n ^ 16'hA5A5 ^ p[15:0]};
    endfunction
    function [35:0] res_of(input integer p, input [15:0] n);
        res_of = {p[1:0], n, ~{p[1:0], n}};
    endfunction

    reg [2:0] phase8 = 0;
    integer sq;
    initial for (sq = 0; sq < 4; sq = sq + 1) sample_n[sq] = 0;

    always @(posedge clk_cxl) begin
        phase8 <= phase8 + 1;
        for (sq = 0; sq < 4; sq = sq + 1) begin
            cap_strobe[sq] <= (phase8 == sq) && strobe_on[sq];
            if (phase8 == sq && strobe_on[sq]) begin
                cap_rx[sq*32 +: 32]  <= rx_of(sq, sample_n[sq]);
                cap_res[sq*36 +: 36] <= res_of(sq, sample_n[sq]);
                sample_n[sq]         <= sample_n[sq] + (skip_fault[sq] ? 2 : 1);
                skip_fault[sq]       <= 0;
            end
        end
    end

    // CHECKS
    task check(input cond, input [8*64-1:0] what);
        begin
            checks = checks + 1;
            if (!cond) begin
                errors = errors + 1;
                $display("FAIL %0t ps: %0s", $time, what);
            end
        end
    endtask

    // MISO timing at the host
    time miso_changed = 0;
    time miso_margin_min = 1000000;
    time last_rise = 0;
    reg  timing_check = 1;

    always @(host_miso) begin
        miso_changed = $time;
        if (timing_check && !host_cs_n && $time - last_rise < hold_need && last_rise != 0) begin
            errors = errors + 1;
            $display("FAIL %0t ps: MISO hold %0d ps", $time, $time - last_rise);
        end
    end

    // SPI HOST
    time       sck_phase = 1000;
    reg        hold_last = 0;          // wait for release_last before the last SCK rise
    reg        release_last = 0;
    reg        sck_held = 0;
    reg [31:0] burst_word [0:32767];
    reg [7:0]  tx_buf [0:131071];
    reg [7:0] rx_buf [0:131071];
    reg       check_frame;

    // Frame shape, in ps: CS_N lead beyond the first low phase, SCK low and
    // high times, last fall to CS_N rise, CS_N high after the frame
    integer cs_lead = T_SCK, sck_low = T_SCK/2, sck_high = T_SCK/2;
    integer cs_lag = T_SCK/2, cs_idle = T_SCK;

    task spi_frame(input integer nbytes);
        integer b, k;
        begin
            @(posedge clk_ctl);
            #(sck_phase);
            host_cs_n = 0;
            #(cs_lead);
            for (b = 0; b < nbytes; b = b + 1)
                for (k = 7; k >= 0; k = k - 1) begin
                    host_mosi = tx_buf[b][k];
                    #(sck_low);
                    if (hold_last && b == nbytes - 1 && k == 0) begin
                        sck_held = 1;
                        wait (release_last);
                        sck_held = 0;
                    end
                    host_sck = 1;
                    last_rise = $time;
                    rx_buf[b][k] = host_miso;
                    if (timing_check && $time - miso_changed < T_SETUP) begin
                        errors = errors + 1;
                        $display("FAIL %0t ps: MISO setup %0d ps at byte %0d bit %0d",
                                 $time, $time - miso_changed, b, k);
                    end
                    if ($time - miso_changed < miso_margin_min)
                        miso_margin_min = $time - miso_changed;
                    #(sck_high);
                    host_sck = 0;
                end
            #(cs_lag);
            host_cs_n = 1;
            #(cs_idle);
        end
    endtask

    task write_reg(input [15:0] addr, input [31:0] data);
        begin
            tx_buf[0] = 8'h01; tx_buf[1] = addr[15:8]; tx_buf[2] = addr[7:0];
            tx_buf[3] = data[31:24]; tx_buf[4] = data[23:16];
            tx_buf[5] = data[15:8];  tx_buf[6] = data[7:0];
            if (fault == "mosi_bit")
                tx_buf[6] = tx_buf[6] ^ 8'h01;
            spi_frame(7);
        end
    endtask

    reg [7:0]  rd_status;
    reg [31:0] rd_data;

    task read_reg(input [15:0] addr);
        begin
            tx_buf[0] = 8'h02; tx_buf[1] = addr[15:8]; tx_buf[2] = addr[7:0];
            tx_buf[3] = 0; tx_buf[4] = 0; tx_buf[5] = 0; tx_buf[6] = 0; tx_buf[7] = 0;
            spi_frame(8);
            rd_status = rx_buf[3];
            rd_data   = {rx_buf[4], rx_buf[5], rx_buf[6], rx_buf[7]};
        end
    endtask

    task expect_reg(input [15:0] addr, input [31:0] value, input [8*64-1:0] what);
        begin
            read_reg(addr);
            check(rd_data === value && rd_status[1:0] == 2'b00, what);
            if (rd_data !== value)
                $display("     %0s: read %h, expected %h, status %h", what, rd_data, value, rd_status);
        end
    endtask

    // Burst of words, one frame
    task write_burst(input [15:0] addr, input integer words);
        integer w;
        begin
            tx_buf[0] = 8'h01; tx_buf[1] = addr[15:8]; tx_buf[2] = addr[7:0];
            for (w = 0; w < words; w = w + 1) begin
                tx_buf[3 + 4*w] = burst_word[w][31:24];
                tx_buf[4 + 4*w] = burst_word[w][23:16];
                tx_buf[5 + 4*w] = burst_word[w][15:8];
                tx_buf[6 + 4*w] = burst_word[w][7:0];
            end
            spi_frame(3 + 4*words);
        end
    endtask

    task read_burst(input [15:0] addr, input integer words);
        integer w;
        begin
            tx_buf[0] = 8'h02; tx_buf[1] = addr[15:8]; tx_buf[2] = addr[7:0];
            for (w = 3; w < 4 + 4*words; w = w + 1)
                tx_buf[w] = 0;
            spi_frame(4 + 4*words);
            rd_status = rx_buf[3];
            for (w = 0; w < words; w = w + 1)
                burst_word[w] = {rx_buf[4 + 4*w], rx_buf[5 + 4*w], rx_buf[6 + 4*w], rx_buf[7 + 4*w]};
        end
    endtask

    // Register addresses
    function [15:0] path_reg(input integer p, input integer offset);
        path_reg = 16'h0100 * (p + 1) + offset;
    endfunction

    // Setting masks as documented
    // The release control block keeps all 32 bits of ISO_MARGIN, TX_LIMIT
    // and ALIGN_CFG, so its benches expect them back whole.
    function [31:0] setting_mask(input integer i);
        case (i)
            0:       setting_mask = 32'h7;
            1:       setting_mask = 32'h1FF;
            2:       setting_mask = 32'h7FFF;
            4, 5, 6: setting_mask = 32'hFFFF;
`ifndef RELEASE_CONTROL
            7, 8:    setting_mask = 32'hFFFF;
            10:      setting_mask = 32'hF;
`endif
            default: setting_mask = 32'hFFFF_FFFF;
        endcase
    endfunction

    task wait_cfg(input integer p, input integer i, input [31:0] value, input [8*64-1:0] what);
        integer n;
        begin
            n = 0;
            while (path_cfg[p*512 + i*32 +: 32] !== value && n < 400) begin
                @(posedge clk_cxl);
                n = n + 1;
            end
            check(path_cfg[p*512 + i*32 +: 32] === value, what);
        end
    endtask

    // Bus write landings, for placing resets around them
    time land_time = 0;
    always @(posedge clk_ctl)
        if (dut.bus_req && dut.bus_we)
            land_time = $time;

    // Setting copy monitor: a copy only ever moves to a newer written value
    reg [31:0] cfg_seen [0:3];
    reg        cfg_monotone = 0;
    integer    mp;
    always @(posedge clk_cxl)
        for (mp = 0; mp < 4; mp = mp + 1) begin
            if (cfg_monotone && path_cfg[mp*512 + 7*32 +: 32] < cfg_seen[mp]) begin
                errors = errors + 1;
                $display("FAIL %0t ps: path %0d ISO_MARGIN copy went back from %h to %h",
                         $time, mp, cfg_seen[mp], path_cfg[mp*512 + 7*32 +: 32]);
            end
            cfg_seen[mp] = path_cfg[mp*512 + 7*32 +: 32];
        end

    // Setting transfers on each crossing
    integer transfers [0:3];
    initial for (mp = 0; mp < 4; mp = mp + 1) transfers[mp] = 0;
    always @(posedge clk_cxl) begin
        if (dut.paths[0].link.copy_valid) transfers[0] = transfers[0] + 1;
        if (dut.paths[1].link.copy_valid) transfers[1] = transfers[1] + 1;
        if (dut.paths[2].link.copy_valid) transfers[2] = transfers[2] + 1;
        if (dut.paths[3].link.copy_valid) transfers[3] = transfers[3] + 1;
    end

    // Status round: time between two crossings of word 0 of path 0
    time sts_round_last = 0, sts_round = 0;
    always @(posedge clk_ctl)
        if (dut.sts_we && dut.sts_index == 5'd0) begin
            if (sts_round_last != 0)
                sts_round = $time - sts_round_last;
            sts_round_last = $time;
        end

    // Read fetch deadline
    // The word of a read must be acknowledged before the target shifts it
    // out, and the status byte before its bits 1:0 go out (bits 5 and 6 of
    // ST_STATUS), so that the frame at the pins does not depend on the
    // fetch latency.
    integer fetch_cycles = 0, fetch_cycles_max = 0;
    integer status_meets = 0;      // status reads requested with a status word

    always @(posedge clk_ctl) begin
        if (dut.spi.read_pending && !dut.bus_ack)
            fetch_cycles = fetch_cycles + 1;
        else if (dut.spi.read_pending) begin
            if (fetch_cycles + 1 > fetch_cycles_max)
                fetch_cycles_max = fetch_cycles + 1;
            fetch_cycles = 0;
        end
        if (dut.spi.cs_s && !dut.spi.start && dut.spi.rise && dut.spi.read_pending &&
            ((dut.spi.state == 3'd2 && dut.spi.count >= 5'd5) ||
             (dut.spi.state == 3'd4 && dut.spi.count == 5'd31))) begin
            errors = errors + 1;
            $display("FAIL %0t ps: read word not fetched by its first bit", $time);
        end
        if (dut.bus_req && !dut.bus_we && dut.sts_we && dut.bus_addr[15:8] >= 8'd1 &&
            dut.bus_addr[15:8] <= 8'd4 && dut.bus_addr[7:0] >= 8'h10 && dut.bus_addr[7:0] < 8'h16)
            status_meets = status_meets + 1;
    end

    // Planted fault: every acknowledge in the 60 cycles after a read request is lost
    integer late_hold = 0;
    always @(posedge clk_ctl)
        if (fault == "late_fetch") begin
            if (dut.bus_req && !dut.bus_we)
                late_hold = 60;
            else if (late_hold > 0)
                late_hold = late_hold - 1;
            if (late_hold > 0 || (dut.bus_req && !dut.bus_we))
                force dut.bus_ack = 1'b0;
            else
                release dut.bus_ack;
        end

    // RESET TASKS
    task global_reset;
        begin
            rst_ctl = 1; rst_cxl_glob = 1;
            repeat (4) @(posedge clk_ctl);
            #100 rst_ctl = 0;
            repeat (3) @(posedge clk_cxl);
            #100 rst_cxl_glob = 0;
            repeat (8) @(posedge clk_ctl);
        end
    endtask

    `include "tests_regs.vh"
    `include "tests_resets.vh"
    `include "tests_capture.vh"
    `include "tests_flash.vh"
    `include "tests_upgrade.vh"
    `include "tests_access.vh"

    // WATCHDOG
    time limit_ns;
    initial begin
        if (!$value$plusargs("limit_ns=%d", limit_ns))
            limit_ns = 50_000_000;
        #(limit_ns * 1000);
        $display("FAIL %0s: time-out at %0d ns", test_name, limit_ns);
        $finish;
    end

    // MAIN
    initial begin
        errors = 0;
        checks = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "regs";
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";
        if (fault == "miso_late")
            miso_extra_delay = 1;
        if (fault == "long_hold")
            hold_need = 45000;
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_control.vcd");
            $dumpvars(0, tb_control);
        end

        global_reset;
        if (fault == "x_out")
            force dut.flash.flash_mosi = 1'bx;
        check(^{dut_miso, host_irq, flash_cs_n, flash_mosi, path_cfg} !== 1'bx,
              "no unknown control output after reset");

        if (test_name == "regs")
            test_regs;
        else if (test_name == "phase")
            test_phase;
        else if (test_name == "limits")
            test_limits;
        else if (test_name == "resets")
            test_resets;
        else if (test_name == "ref_loss")
            test_ref_loss;
        else if (test_name == "capture")
            test_capture;
        else if (test_name == "capture_edges")
            test_capture_edges;
        else if (test_name == "capture_force")
            test_capture_force;
        else if (test_name == "flash")
            test_flash;
        else if (test_name == "flash_stuck")
            test_flash_stuck;
        else if (test_name == "upgrade")
            test_upgrade;
        else if (test_name == "pointers")
            test_pointers;
        else if (test_name == "read_only")
            test_read_only;
        else if (test_name == "field_masks")
            test_field_masks;
        else begin
            $display("FAIL unknown test %0s", test_name);
            errors = errors + 1;
        end

        if (flash.clock_faults != 0) begin
            $display("FAIL flash SCK half period below %0d ps %0d times", flash.T_HALF_MIN, flash.clock_faults);
            errors = errors + 1;
        end

        $display("MISO margin before the host edge: %0d ps minimum", miso_margin_min);
        $display("Read fetch: %0d clk_ctl cycles at most, %0d status reads met a status word",
                 fetch_cycles_max, status_meets);
        if (errors == 0 && checks > 0)
            $display("PASS %0s: %0d checks", test_name, checks);
        else
            $display("FAIL %0s: %0d errors in %0d checks", test_name, errors, checks);
        $finish;
    end

endmodule
