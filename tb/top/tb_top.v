`timescale 1ns/1fs
// Top-level testbench of repeater_top, driven through its pins.
module tb_top;

`include "stamp.vh"

`ifndef TB_TAPS
`define TB_TAPS 24
`endif
`ifndef TB_IMAGE
`define TB_IMAGE 0
`endif

    localparam real PERIOD     = 1000.0 / 122.88;
    localparam real SAMPLE     = 8.0 * PERIOD;
    localparam real REF_PERIOD = 1000.0 / 30.72;

    // PINS
    reg        ref_clk    = 1'b0;
    reg        ref_run    = 1'b1;
    reg        host_rst_n = 1'b0;
    wire [3:0] rx_clk, rx_frame;
    wire [7:0] rx_data;
    wire [3:0] tx_clk, tx_frame;
    wire [7:0] tx_data;
    wire [3:0] mute, alarm;
    wire       spi_sck, spi_cs_n, spi_mosi, spi_miso, host_irq;
    wire       flash_cs_n, flash_mosi, flash_miso;

    always begin
        #(REF_PERIOD / 2.0);
        if (ref_run)
            ref_clk = ~ref_clk;
    end

    // PROBES
    wire [3:0]   probe_rst, probe_rx_rst, probe_tick, probe_rx_ready, probe_slip, probe_clock_lost;
    wire [3:0]   probe_mute, probe_adapt, probe_clear, probe_tx_strobe;
    wire [127:0] probe_rx_sample, probe_tx_sample;
    wire [63:0]  probe_gain, probe_index, probe_entry_index;
    wire [35:0]  probe_bulk_delay;
    wire [15:0]  probe_mu_shift;
    wire [31:0]  probe_entry_tag;
    wire [127:0] probe_delta;
    wire [3:0]   probe_slv_rst, probe_restart;

`ifdef TB_LOOPBACK
`include "dut_loopback.vh"
`elsif TB_PINS
`include "dut_pins.vh"
`else
`include "dut_top.vh"
`endif

    `PROBE_PATH_SIGNALS(0)
    `PROBE_PATH_SIGNALS(1)
    `PROBE_PATH_SIGNALS(2)
    `PROBE_PATH_SIGNALS(3)

    // MODELS
    spi_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
    spi_nor_model flash (.cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso), .sck(`PROBE_FLASH_SCK));

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            lvds_source #(.PORT(p)) source (
                .clk(rx_clk[p]), .frame(rx_frame[p]), .data(rx_data[2*p+1:2*p]));
            lvds_sink sink (
                .clk(tx_clk[p]), .frame(tx_frame[p]), .data(tx_data[2*p+1:2*p]));
            path_monitor monitor (
                .clk(`PROBE_CXL), .rst(probe_rst[p]), .tick(probe_tick[p]),
                .rx_sample(probe_rx_sample[32*p +: 32]), .rx_ready(probe_rx_ready[p]),
                .slip(probe_slip[p]), .restart(probe_restart[p]), .clock_lost(probe_clock_lost[p]),
                .mute(probe_mute[p]), .adapt(probe_adapt[p]), .gain(probe_gain[16*p +: 16]),
                .clear(probe_clear[p]), .bulk_delay(probe_bulk_delay[9*p +: 9]),
                .mu_shift(probe_mu_shift[4*p +: 4]), .tx_strobe(probe_tx_strobe[p]),
                .tx_sample(probe_tx_sample[32*p +: 32]), .index(probe_index[16*p +: 16]),
                .entry_index(probe_entry_index[16*p +: 16]), .entry_tag(probe_entry_tag[8*p +: 8]),
                .mute_pin(mute[p]), .alarm_pin(alarm[p]));
        end
    endgenerate

    // CLOSED LOOP
    // Each tick is traced to the receive sample that it carries and each
    // strobe to the transmit frame that starts after it. The frame goes back
    // to the source as the echo of that receive sample once its last bit has
    // been read at the pins.
    generate
        for (p = 0; p < 4; p = p + 1) begin : feedback
            integer    tick_pin [0:7];
            integer    tick_count = 0;
            integer    strobe_pin [0:7];
            real       strobe_time [0:7];
            integer    strobe_count = 0;
            integer    next_pin = -1;
            integer    pin, hits, j;
            reg [31:0] sample;

            always @(posedge `PROBE_CXL) if (port[p].source.echo_delay >= 0) begin
                if (probe_tick[p] === 1'b1) begin
                    pin    = -1;
                    sample = probe_rx_sample[32*p +: 32];
                    // ticks before the alignment carry no received sample
                    if (probe_rx_ready[p] === 1'b1 && next_pin >= 0 && next_pin < port[p].source.next
                            && port[p].source.sent[next_pin] === sample) begin
                        pin = next_pin;
                    end else if (probe_rx_ready[p] === 1'b1) begin
                        hits = 0;
                        for (j = port[p].source.next - 1; j >= 0 && j >= port[p].source.next - 24; j = j - 1)
                            if (port[p].source.sent[j] === sample) begin
                                if (hits == 0)
                                    pin = j;
                                hits = hits + 1;
                            end
                        if (hits != 1 || next_pin >= 0) begin
                            $fdisplay(path_log(p), "X %0.0f tick_not_traced %08h %0d %0d", stamp(0),
                                      sample, hits, next_pin);
                            pin = -1;
                        end
                    end
                    if (pin >= 0 && port[p].source.first_pin < 0) begin
                        port[p].source.first_pin = pin;
                        $fdisplay(path_log(p), "E %0.0f feedback_lock %0d", stamp(0), pin);
                        if (port[p].source.blind_until >= pin)
                            $fdisplay(path_log(p), "X %0.0f echo_needed_before_sent %0d before the first tick",
                                      stamp(0), port[p].source.blind_until);
                    end
                    if (pin >= 0)
                        next_pin = pin + 1;
                    if (tick_count < 8) begin
                        tick_pin[tick_count] = pin;
                        tick_count = tick_count + 1;
                    end
                end
                if (probe_tx_strobe[p] === 1'b1 && tick_count > 0) begin
                    if (strobe_count < 8) begin
                        strobe_pin[strobe_count]  = tick_pin[0];
                        strobe_time[strobe_count] = $realtime;
                        strobe_count = strobe_count + 1;
                    end
                    for (j = 1; j < tick_count; j = j + 1)
                        tick_pin[j - 1] = tick_pin[j];
                    tick_count = tick_count - 1;
                end
            end

            // A frame that starts within eight cycles of a strobe carries it.
            always @(port[p].sink.samples) if (port[p].source.echo_delay >= 0) begin
                while (strobe_count > 0 && port[p].sink.start_time - strobe_time[0] > 8.0 * PERIOD) begin
                    $fdisplay(path_log(p), "X %0.0f no_frame_for_strobe %0d", stamp(0), strobe_pin[0]);
                    for (j = 1; j < strobe_count; j = j + 1) begin
                        strobe_pin[j - 1]  = strobe_pin[j];
                        strobe_time[j - 1] = strobe_time[j];
                    end
                    strobe_count = strobe_count - 1;
                end
                if (strobe_count > 0 && port[p].sink.start_time > strobe_time[0]) begin
                    if (strobe_pin[0] >= 0) begin
                        port[p].source.frames[strobe_pin[0]]  = port[p].sink.word;
                        port[p].source.left_at[strobe_pin[0]] = $realtime;
                    end
                    for (j = 1; j < strobe_count; j = j + 1) begin
                        strobe_pin[j - 1]  = strobe_pin[j];
                        strobe_time[j - 1] = strobe_time[j];
                    end
                    strobe_count = strobe_count - 1;
                end
            end

            always @(posedge probe_rst[p])
                if (port[p].source.first_pin >= 0)
                    $fdisplay(path_log(p), "X %0.0f path_reset_in_closed_loop", stamp(0));
        end
    endgenerate

    // DELTA STABILITY
    // The solver reads DELTA in clk_slv without a synchronizer, which is safe
    // only if DELTA never changes while the path's clk_slv reset is released.
    generate
        for (p = 0; p < 4; p = p + 1) begin : delta_check
            reg [31:0] last;

            always @(posedge `PROBE_CXL) begin
                if (probe_slv_rst[p] === 1'b0 && probe_delta[32*p +: 32] !== last)
                    fail($sformatf("DELTA of path %0d changed while its solver ran", p));
                last <= probe_delta[32*p +: 32];
            end
        end
    endgenerate

    // SETTINGS
    reg [8*256-1:0] dir;
    reg [8*64-1:0]  scenario;
    reg [31:0]      settings [0:63];
    reg             used [0:63];
    integer         samples, event_at, event_path, resets;
    real            stop_us;
    integer         host_fd;
    integer         errors = 0;
    reg [31:0]      build_word;          // BUILD as the run expects it

    task note(input string text);
        $fdisplay(host_fd, "N %0.0f %0s", stamp(0), text);
    endtask

    task fail(input string text);
        begin
            errors = errors + 1;
            $fdisplay(host_fd, "X %0.0f %0s", stamp(0), text);
            $display("TB_ERROR %0s", text);
        end
    endtask

    task event_all(input string what, input integer value);
        begin
            $fdisplay(port[0].source.log_fd, "E %0.0f %0s %0d", stamp(0), what, value);
            $fdisplay(port[1].source.log_fd, "E %0.0f %0s %0d", stamp(0), what, value);
            $fdisplay(port[2].source.log_fd, "E %0.0f %0s %0d", stamp(0), what, value);
            $fdisplay(port[3].source.log_fd, "E %0.0f %0s %0d", stamp(0), what, value);
        end
    endtask

    function integer path_log(input integer path);
        case (path)
            0: path_log = port[0].source.log_fd;
            1: path_log = port[1].source.log_fd;
            2: path_log = port[2].source.log_fd;
            default: path_log = port[3].source.log_fd;
        endcase
    endfunction

    function integer sent(input integer path);
        case (path)
            0: sent = port[0].source.next;
            1: sent = port[1].source.next;
            2: sent = port[2].source.next;
            default: sent = port[3].source.next;
        endcase
    endfunction

    task set_running(input integer path, input integer value);
        begin
            case (path)
                0: port[0].source.running = value;
                1: port[1].source.running = value;
                2: port[2].source.running = value;
                default: port[3].source.running = value;
            endcase
            $fdisplay(path_log(path), "E %0.0f rx_clock_run %0d", stamp(0), value);
        end
    endtask

    task wait_sent(input integer path, input integer count);
        while (sent(path) < count)
            #(SAMPLE);
    endtask

    // HOST ACCESS
    reg [31:0] value;
    reg [7:0]  status;

    // Status bit 0 is allowed only while the path behind the address is held
    // in reset, before or after the access.
    reg [3:0] in_reset;

    task check_read(input [15:0] address, input [31:0] expected, input [31:0] mask);
        begin
            in_reset = probe_rst;
            host.read_reg(address, value, status);
            in_reset = in_reset | probe_rst;
            if (address[15:8] >= 8'h01 && address[15:8] <= 8'h04 && in_reset[address[10:8] - 1])
                status[0] = 1'b0;
            if (((value ^ expected) & mask) != 0 || status != 8'h00)
                fail($sformatf("readback %04h got %08h status %02h expected %08h", address, value,
                               status, expected));
        end
    endtask

    task configure(input integer path, input integer run);
        integer i;
        reg [15:0] block;
        begin
            block = 16'h0100 * (path + 1);
            for (i = 1; i < 16; i = i + 1)
                if (used[path * 16 + i])
                    host.write_reg(block + i, settings[path * 16 + i]);
            for (i = 1; i < 16; i = i + 1)
                if (used[path * 16 + i])
                    check_read(block + i, settings[path * 16 + i], 32'hffffffff);
            if (run)
                host.write_reg(block, settings[path * 16]);
        end
    endtask

    // GAIN_NOW, ISOLATION and EVENT_INDEX follow when the case judges the guard.
    integer guard_words = 0;

    task report_status(input integer path);
        integer i;
        reg [15:0] block;
        begin
            block = 16'h0100 * (path + 1);
            host.read_reg(block + 16'h10, value, status);
            host.read_reg(block + 16'h11, value, status);
            if (guard_words != 0)
                for (i = 16'h13; i <= 16'h15; i = i + 1)
                    host.read_reg(block + i, value, status);
        end
    endtask

    task wait_id;
        integer tries;
        begin
            tries = 0;
            value = 0;
            while (value !== 32'h4A524301 && tries < 200) begin
                #(1000.0);
                host.read_reg(16'h0000, value, status);
                tries = tries + 1;
            end
            if (value !== 32'h4A524301)
                fail("ID did not answer after the host reset");
        end
    endtask

    task wait_lock;
        integer tries;
        begin
            tries = 0;
            value = 0;
            while (value[0] !== 1'b1 && tries < 200) begin
                #(1000.0);
                host.read_reg(16'h0002, value, status);
                tries = tries + 1;
            end
            if (value[0] !== 1'b1)
                fail("PLL did not lock");
        end
    endtask

`define SUMMARY(p) \
        if (port[p].source.echo_delay >= 0) \
            $fdisplay(path_log(p), "E %0.0f feedback %0d %0d %0d %0.0f", stamp(0), \
                      port[p].source.echo_delay, port[p].source.echo_uses, port[p].source.early, \
                      port[p].source.least_margin * 1000.0); \
        $fdisplay(path_log(p), "C %0.0f %0d %0d %0d %0d %0d %0d %0d", stamp(0), \
                  port[p].monitor.ticks, port[p].monitor.strobes, port[p].monitor.tag_reads, \
                  port[p].monitor.tag_misses, port[p].sink.samples, port[p].sink.errors, \
                  port[p].source.next); \
        $fdisplay(path_log(p), "Z %0.0f end", stamp(0));

    // SCENARIOS
    integer i, k;
    real    phase, ppm, wander, edge_time;

    // The receive clocks take the measured clk_cxl period as their nominal,
    // so a programmed ppm offset is the offset that the elastic buffer sees.
    real cxl_period;

    task start_traffic;
        begin
            @(posedge `PROBE_CXL);
            edge_time = $realtime;
            repeat (1000) @(posedge `PROBE_CXL);
            cxl_period = ($realtime - edge_time) / 1000.0;
            port[0].source.period = cxl_period;
            port[1].source.period = cxl_period;
            port[2].source.period = cxl_period;
            port[3].source.period = cxl_period;
            note($sformatf("clk_cxl period %0.6f ns", cxl_period));
            for (i = 0; i < 4; i = i + 1)
                set_running(i, 1);
        end
    endtask

    task host_reset_in_traffic;
        begin
            wait_sent(0, event_at);
            event_all("host_reset", 1);
            host_rst_n = 1'b0;
            #(1000.0);
            host_rst_n = 1'b1;
            event_all("host_reset", 0);

`ifdef TB_PINS
            // The pins do not show the end of the control reset, so the ID
            // is read until it answers.
            wait_id;
`else
            // access in the first control cycle after the reset ends
            @(negedge `PROBE_CTL_RST);
            check_read(16'h0000, 32'h4A524301, 32'hffffffff);
`endif
            wait_lock;
            for (i = 0; i < 4; i = i + 1)
                configure(i, 1);
        end
    endtask

    // An access whose decoding SCK edge is held until a reset of the path
    // ends, then let go after a few clk_ctl cycles. The write changes
    // MU_SHIFT, so its effect shows in the logged canceller inputs.
    integer hold_cycles = 0;

    task held_access(input integer target, input integer kind);
        reg [15:0] block;
        reg [31:0] changed;
        reg        asserted;
        begin
            block   = 16'h0100 * (target + 1);
            changed = (settings[target * 16 + 2] + 1) & 32'h7;
            settings[target * 16 + 2] = changed;
            host.resume = 1'b0;
            host.hold   = 1;
            fork
                host.write_reg(block + 16'h0002, changed);
                begin
                    wait (host.holding);
                    asserted = kind ? probe_rx_rst[target] : probe_rst[target];
                    wait ((kind ? probe_rx_rst[target] : probe_rst[target]) == 1'b0);
                    repeat (hold_cycles) @(posedge `PROBE_CTL);
                    $fdisplay(path_log(target), "E %0.0f first_access %0d %0d %0d", stamp(0),
                              hold_cycles, changed, asserted);
                    host.resume = 1'b1;
                end
            join
            hold_cycles = (hold_cycles + 1) % 4;
            check_read(block + 16'h0002, changed, 32'hffffffff);
        end
    endtask

    task path_reset_in_traffic(input integer target);
        reg [15:0] block;
        begin
            block = 16'h0100 * (target + 1);
            $fdisplay(path_log(target), "E %0.0f run_write 0", stamp(0));
            host.write_reg(block, 32'h0);
            #(1000.0);
            $fdisplay(path_log(target), "E %0.0f run_write 1", stamp(0));
            host.write_reg(block, settings[target * 16]);
            host.write_reg(block + 16'h0004, settings[target * 16 + 4]);
            check_read(block + 16'h0004, settings[target * 16 + 4], 32'hffffffff);
            check_read(block, settings[target * 16], 32'hffffffff);
        end
    endtask

    task reference_stop;
        begin
            wait_sent(0, event_at);
            event_all("ref_stop", 1);
            ref_run = 1'b0;
            #(stop_us * 1000.0);
            if (mute !== 4'b1111)
                fail($sformatf("mute lines %b with the reference stopped", mute));
            ref_run = 1'b1;
            event_all("ref_stop", 0);
            wait (`PROBE_LOCKED);
            held_access(0, 0);
            wait_lock;
            for (i = 0; i < 4; i = i + 1)
                configure(i, 0);
            for (i = 0; i < 4; i = i + 1)
                check_read(16'h0100 * (i + 1), settings[i * 16], 32'hffffffff);
        end
    endtask

    // CAPTURE AND FLASH
    // Capture on path 0, forced, and the last 24 samples read back and logged.
    // Then one page of the field slot is erased, programmed, verified by CRC
    // and read back, and an erase at the golden address must be refused.
    task poll(input [15:0] address, input [31:0] mask, input [31:0] want);
        integer tries;
        begin
            tries = 0;
            host.read_reg(address, value, status);
            while ((value & mask) != want && tries < 400) begin
                #(2000.0);
                host.read_reg(address, value, status);
                tries = tries + 1;
            end
            if ((value & mask) != want)
                fail($sformatf("%04h stayed %08h", address, value));
        end
    endtask

    function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer b;
        begin
            crc_byte = crc;
            for (b = 7; b >= 0; b = b - 1)
                crc_byte = {crc_byte[30:0], 1'b0} ^ ((crc_byte[31] ^ data[b]) ? 32'h04C11DB7 : 32'h0);
        end
    endfunction

    task host_functions;
        reg [31:0] crc, word;
        integer    w;
        begin
            wait_sent(0, event_at);
            host.write_reg(16'h0121, 32'd16);
            host.write_reg(16'h0120, 32'h1);
            #(200 * SAMPLE);
            host.write_reg(16'h0120, 32'h2);
            poll(16'h0122, 32'h7, 32'h3);
            $fdisplay(path_log(0), "E %0.0f capture_held %0d", stamp(0), value[29:16]);
            host.write_reg(16'h0123, 32'd8192 - 24);
            for (w = 0; w < 72; w = w + 1) begin
                host.read_reg(16'h0124, word, status);
                $fdisplay(path_log(0), "K %0.0f %0d %08h", stamp(0), w, word);
            end

            host.write_reg(16'h0010, 32'd5);
            poll(16'h0011, 32'h3, 32'h2);
            check_read(16'h0019, 32'hEF4018, 32'hffffff);
            host.write_reg(16'h0012, 32'h000000);
            host.write_reg(16'h0010, 32'd3);
            poll(16'h0011, 32'h1f, 32'h2);
            crc = 32'hffffffff;
            host.write_reg(16'h0014, 32'd0);
            for (w = 0; w < 64; w = w + 1) begin
                word = {8'(4 * w) ^ 8'h5a, 8'(4 * w + 1) ^ 8'h5a, 8'(4 * w + 2) ^ 8'h5a, 8'(4 * w + 3) ^ 8'h5a};
                host.write_reg(16'h0015, word);
                crc = crc_byte(crc_byte(crc_byte(crc_byte(crc, word[31:24]), word[23:16]), word[15:8]), word[7:0]);
            end
            host.write_reg(16'h0012, 32'h000200);
            host.write_reg(16'h0010, 32'd2);
            poll(16'h0011, 32'h1f, 32'h2);
            host.write_reg(16'h0013, 32'd256);
            host.write_reg(16'h0017, crc);
            host.write_reg(16'h0010, 32'd4);
            poll(16'h0011, 32'h3f, 32'h22);
            host.write_reg(16'h0012, 32'h000200);
            host.write_reg(16'h0010, 32'd1);
            poll(16'h0011, 32'h1f, 32'h2);
            host.write_reg(16'h0014, 32'd0);
            for (w = 0; w < 64; w = w + 1) begin
                word = {8'(4 * w) ^ 8'h5a, 8'(4 * w + 1) ^ 8'h5a, 8'(4 * w + 2) ^ 8'h5a, 8'(4 * w + 3) ^ 8'h5a};
                check_read(16'h0015, word, 32'hffffffff);
            end
            host.write_reg(16'h0012, 32'h400000);
            host.write_reg(16'h0010, 32'd3);
            poll(16'h0011, 32'h7, 32'h6);
            note("capture and flash sequence done");
        end
    endtask

    // CAPTURE TRIGGERS
    // What the capture of the event path records at each strobe: the receive
    // sample of the latest tick, with the canceller index of the strobe.
    reg [31:0] strobe_value [0:16383];
    reg [15:0] strobe_index [0:16383];
    integer    cap_strobes = 0, strobes_at_loss = -1;
    reg [31:0] tick_value = 32'd0;
    reg        lost_before = 1'b0;

    always @(posedge `PROBE_CXL) begin
        if (probe_tx_strobe[event_path] === 1'b1 && cap_strobes < 16384) begin
            strobe_value[cap_strobes] = tick_value;
            strobe_index[cap_strobes] = probe_index[16*event_path +: 16];
            cap_strobes = cap_strobes + 1;
        end
        if (probe_tick[event_path] === 1'b1)
            tick_value = probe_rx_sample[32*event_path +: 32];
        if (probe_clock_lost[event_path] === 1'b1 && !lost_before)
            strobes_at_loss = cap_strobes;
        lost_before = probe_clock_lost[event_path] === 1'b1;
    end

    task arm_capture(input integer path, input integer post);
        reg [15:0] block;
        begin
            block = 16'h0100 * (path + 1);
            host.write_reg(block + 16'h21, post);
            host.write_reg(block + 16'h20, 32'h9);
            poll(block + 16'h22, 32'h7, 32'h1);
        end
    endtask

    // Waits up to wait_us for the capture to be done, stops it if it is not,
    // and compares its eight newest samples with the strobes. Strobe number
    // trigger must be the trigger sample, with CAP_POST samples after it.
    // Logged words are held to the model by the postcheck. Its replay
    // applies a logged clear and bulk-delay change one sample before the
    // canceller does, which shows only in e(n) of the muted event sample, so
    // a capture around a bulk-delay change is not logged.
    task check_capture_end(input integer path, input integer trigger, input integer post, input real wait_us,
                           input integer log_words, input string what);
        reg [15:0] block;
        reg [31:0] word;
        real       start;
        integer    o, first, bad;
        begin
            block = 16'h0100 * (path + 1);
            start = $realtime;
            host.read_reg(block + 16'h22, value, status);
            while (value[2:0] != 3'd3 && $realtime - start < wait_us * 1000.0)
                host.read_reg(block + 16'h22, value, status);
            if (value[2:0] != 3'd3) begin
                fail($sformatf("%0s: capture not done %0.0f us on, CAP_STATUS %08h", what, wait_us, value));
                host.write_reg(block + 16'h20, 32'h4);
                poll(block + 16'h22, 32'h7, 32'h3);
            end
            $fdisplay(path_log(path), "E %0.0f capture_held %0d", stamp(0), value[29:16]);

            host.write_reg(block + 16'h23, 32'd8192 - 8);
            first = trigger + post - 7;
            bad = 0;
            for (o = 0; o < 24; o = o + 1) begin
                host.read_reg(block + 16'h24, word, status);
                if (log_words)
                    $fdisplay(path_log(path), "K %0.0f %0d %08h", stamp(0), o, word);
                if (o % 3 == 0 && (first + o / 3 < 0 || first + o / 3 >= cap_strobes ||
                                   word !== strobe_value[first + o / 3])) begin
                    if (bad == 0)
                        fail($sformatf("%0s: offset %0d holds %08h, expected %08h of index %0d (trigger sample at offset %0d)",
                                       what, 8184 + o / 3, word, strobe_value[first + o / 3],
                                       strobe_index[first + o / 3], 8191 - post));
                    bad = bad + 1;
                end
            end
            if (bad == 0)
                note($sformatf("%0s: trigger sample of index %0d at offset %0d", what, strobe_index[trigger],
                               8191 - post));
        end
    endtask

    // A capture armed with EXT_EN on the path whose receive clock stops. The
    // loss is the trigger, so the first sample recorded after the clock
    // returns is the trigger sample.
    task capture_loss(input integer target);
        reg [15:0] block;
        real       stopped;
        begin
            block = 16'h0100 * (target + 1);
            wait_sent(target, event_at);
            arm_capture(target, 4);
            #(50 * SAMPLE);

            set_running(target, 0);
            stopped = $realtime;
            host.read_reg(block + 16'h10, value, status);
            while (value[5] !== 1'b1 && $realtime - stopped < 20000.0)
                host.read_reg(block + 16'h10, value, status);
            if (value[5] !== 1'b1)
                fail($sformatf("STATUS %08h, bit 5 not set 20 us after the clock stopped", value));
            else
                note($sformatf("STATUS bit 5 read %0.1f us after the clock stopped", ($realtime - stopped) / 1000.0));
            host.read_reg(block + 16'h22, value, status);
            note($sformatf("CAP_STATUS %08h with the clock lost", value));

            set_running(target, 1);
            if (strobes_at_loss < 0)
                fail("no clock loss seen on the path");
            else
                note($sformatf("%0d strobes between the loss and the return", cap_strobes - strobes_at_loss));
            check_capture_end(target, strobes_at_loss, 4, 120.0, 1, "capture triggered by the clock loss");
        end
    endtask

    task clock_stop(input integer target);
        begin
            wait_sent(target, event_at);
            set_running(target, 0);
            #(stop_us * 1000.0);
            fork
                set_running(target, 1);
                held_access(target, 1);
            join
        end
    endtask

    initial begin
        if (!$value$plusargs("dir=%s", dir))
            dir = ".";
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "traffic";
        if (!$value$plusargs("samples=%d", samples))
            samples = 2000;
        if (!$value$plusargs("event_at=%d", event_at))
            event_at = samples / 2;
        if (!$value$plusargs("event_path=%d", event_path))
            event_path = 1;
        if (!$value$plusargs("resets=%d", resets))
            resets = 3;
        if (!$value$plusargs("stop_us=%f", stop_us))
            stop_us = 5.0;
        if (!$value$plusargs("guard_words=%d", guard_words))
            guard_words = 0;

        host_fd = $fopen($sformatf("%0s/host.log", dir), "w");
        host.log_fd = host_fd;
        port[0].source.log_fd = $fopen($sformatf("%0s/path0.log", dir), "w");
        port[1].source.log_fd = $fopen($sformatf("%0s/path1.log", dir), "w");
        port[2].source.log_fd = $fopen($sformatf("%0s/path2.log", dir), "w");
        port[3].source.log_fd = $fopen($sformatf("%0s/path3.log", dir), "w");
        port[0].sink.log_fd = port[0].source.log_fd;
        port[1].sink.log_fd = port[1].source.log_fd;
        port[2].sink.log_fd = port[2].source.log_fd;
        port[3].sink.log_fd = port[3].source.log_fd;
        port[0].monitor.log_fd = port[0].source.log_fd;
        port[1].monitor.log_fd = port[1].source.log_fd;
        port[2].monitor.log_fd = port[2].source.log_fd;
        port[3].monitor.log_fd = port[3].source.log_fd;

        $readmemh($sformatf("%0s/settings.hex", dir), settings);
        $readmemh($sformatf("%0s/settings_used.hex", dir), used);
        if (!$value$plusargs("stream=%d", k))
            k = samples;
        port[0].source.load($sformatf("%0s/stream0.hex", dir), k);
        port[1].source.load($sformatf("%0s/stream1.hex", dir), k);
        port[2].source.load($sformatf("%0s/stream2.hex", dir), k);
        port[3].source.load($sformatf("%0s/stream3.hex", dir), k);
        if ($value$plusargs("echo_delay=%d", k)) begin
            port[0].source.echo_delay = k;
            port[1].source.echo_delay = k;
            port[2].source.echo_delay = k;
            port[3].source.echo_delay = k;
            $readmemh($sformatf("%0s/feedback0.hex", dir), port[0].source.taps, 0, 23);
            $readmemh($sformatf("%0s/feedback1.hex", dir), port[1].source.taps, 0, 23);
            $readmemh($sformatf("%0s/feedback2.hex", dir), port[2].source.taps, 0, 23);
            $readmemh($sformatf("%0s/feedback3.hex", dir), port[3].source.taps, 0, 23);
            note($sformatf("closed loop, external delay %0d samples", k));
            for (i = 0; i < 4; i = i + 1)
                if ($value$plusargs($sformatf("echo_delay%0d=%%d", i), k)) begin
                    case (i)
                        0: port[0].source.echo_delay = k;
                        1: port[1].source.echo_delay = k;
                        2: port[2].source.echo_delay = k;
                        default: port[3].source.echo_delay = k;
                    endcase
                    note($sformatf("path %0d external delay %0d samples", i, k));
                end
        end
        for (i = 0; i < 4; i = i + 1) begin
            if (!$value$plusargs($sformatf("phase%0d=%%f", i), phase)) phase = 0.0;
            if (!$value$plusargs($sformatf("ppm%0d=%%f", i), ppm)) ppm = 0.0;
            if (!$value$plusargs($sformatf("wander%0d=%%f", i), wander)) wander = 0.0;
            if (!$value$plusargs($sformatf("until%0d=%%d", i), k)) k = -1;
            case (i)
                0: begin port[0].source.phase_ns = phase; port[0].source.ppm = ppm; port[0].source.wander_ns = wander; port[0].source.ppm_until = k; end
                1: begin port[1].source.phase_ns = phase; port[1].source.ppm = ppm; port[1].source.wander_ns = wander; port[1].source.ppm_until = k; end
                2: begin port[2].source.phase_ns = phase; port[2].source.ppm = ppm; port[2].source.wander_ns = wander; port[2].source.ppm_until = k; end
                default: begin port[3].source.phase_ns = phase; port[3].source.ppm = ppm; port[3].source.wander_ns = wander; port[3].source.ppm_until = k; end
            endcase
            $fdisplay(path_log(i), "E 0 drift %0.3f %0.3f %0.3f %0d", phase, ppm, wander, k);
        end

        note($sformatf("scenario %0s samples %0d", scenario, samples));

        // power-on
        #(1000.0);
        host_rst_n = 1'b1;
        wait_lock;
        check_read(16'h0000, 32'h4A524301, 32'hffffffff);
`ifndef TB_LOOPBACK
        // BUILD against the tap count and image that the run is judged at
        if ($value$plusargs("build=%h", build_word))
            check_read(16'h0001, build_word, 32'hffffffff);
        else
            fail("no +build word to check BUILD against");
`endif
        for (i = 0; i < 4; i = i + 1)
            configure(i, 1);
        start_traffic;

        case (scenario)
            "host_reset":  host_reset_in_traffic;
            "ref_stop":    reference_stop;
            "clock_stop":  clock_stop(event_path);
            "capture_loss": capture_loss(event_path);
            "path_reset": begin
                wait_sent(event_path, event_at);
                path_reset_in_traffic(event_path);
            end
            "resets": begin
                for (k = 0; k < resets; k = k + 1) begin
                    wait_sent(event_path, event_at * (k + 1) / (resets + 1));
                    path_reset_in_traffic(event_path);
                end
            end
            "stalls": begin
                for (k = 1; k <= 2; k = k + 1) begin
                    wait_sent(0, event_at * k / 2);
                    port[0].source.stall_request = 3;
                    port[1].source.stall_request = 2;
                    port[2].source.stall_request = 5;
                    port[3].source.stall_request = 1;
                end
            end
            "frame_error": begin
                wait_sent(event_path, event_at);
                case (event_path)
                    0: port[0].source.error_request = 1;
                    1: port[1].source.error_request = 1;
                    2: port[2].source.error_request = 1;
                    default: port[3].source.error_request = 1;
                endcase
            end
            "bulk_delay": begin
                arm_capture(event_path, 4);
                wait_sent(event_path, event_at);
                if (!$value$plusargs("bulk_new=%d", k))
                    k = 64;
                host.write_reg(16'h0100 * (event_path + 1) + 1, k);
                $fdisplay(path_log(event_path), "E %0.0f bulk_write %0d", stamp(0), k);
                #(100 * SAMPLE);
                host.read_reg(16'h0100 * (event_path + 1) + 16'h15, value, status);
                $fdisplay(path_log(event_path), "E %0.0f event_index %0d", stamp(0),
                          value[15:0]);

                // The guard mutes at the event sample, which triggers the capture
                k = cap_strobes - 1;
                while (k > 0 && strobe_index[k] !== value[15:0])
                    k = k - 1;
                check_capture_end(event_path, k, 4, 20.0, 0, "capture triggered by the bulk-delay change");
            end
            "host_functions": host_functions;
            "traffic":
                if ($value$plusargs("delta_write%d", k)) begin
                    wait_sent(k, samples / 2);
                    host.write_reg(16'h0100 * (k + 1) + 3, settings[k * 16 + 3] + 1);
                end
            default: fail($sformatf("unknown scenario %0s", scenario));
        endcase

        // drain and report
        for (i = 0; i < 4; i = i + 1)
            wait_sent(i, samples);
        #(4 * SAMPLE);
        for (i = 0; i < 4; i = i + 1)
            report_status(i);
        `SUMMARY(0)
        `SUMMARY(1)
        `SUMMARY(2)
        `SUMMARY(3)
        $fdisplay(host_fd, "Z %0.0f end %0d", stamp(0), errors);
        $display("TB_DONE %0s errors %0d", scenario, errors);
        $finish;
    end

    // UNKNOWN CONTROL OUTPUTS
    // From the end of the first control reset on, the control outputs must
    // never be unknown in a four-state run. MISO counts only while selected.
    // A two-state simulator reads x and z as zero, so the check is left out there.
`ifndef VERILATOR
    reg     x_armed = 1'b0;
    integer x_reports = 0;

    initial begin
        @(negedge `PROBE_CTL_RST);
        x_armed = 1'b1;
        $fdisplay(host_fd, "N %0.0f unknown-output check armed", stamp(0));
    end

    task x_report(input string what);
        if (x_reports < 20) begin
            x_reports = x_reports + 1;
            fail($sformatf("unknown %0s", what));
        end
    endtask

    always @(posedge `PROBE_CTL) if (x_armed) begin
        if (^mute === 1'bx)     x_report($sformatf("mute %b", mute));
        if (^alarm === 1'bx)    x_report($sformatf("alarm %b", alarm));
        if (^tx_frame === 1'bx) x_report($sformatf("tx_frame %b", tx_frame));
        if (^tx_clk === 1'bx)   x_report($sformatf("tx_clk %b", tx_clk));
        if (host_irq === 1'bx || host_irq === 1'bz) x_report("host_irq");
        if (!spi_cs_n && (spi_miso === 1'bx || spi_miso === 1'bz)) x_report("spi_miso");
    end
`endif

    // WATCHDOG
    real limit_us;
    initial begin
        if (!$value$plusargs("limit_us=%f", limit_us))
            limit_us = 20000.0;
        #(limit_us * 1000.0);
        $display("TB_ERROR time limit");
        $fdisplay(host_fd, "X %0.0f time_limit", stamp(0));
        $finish;
    end

endmodule
