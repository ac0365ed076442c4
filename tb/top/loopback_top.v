`timescale 1ns/1fs
// Pass-through stand-in for repeater_top, used to test the testbench itself.
module loopback_top (
    input  wire       ref_clk,
    input  wire       host_rst_n,
    input  wire [3:0] rx_clk,
    input  wire [3:0] rx_frame,
    input  wire [7:0] rx_data,
    output wire [3:0] tx_clk,
    output wire [3:0] tx_frame,
    output wire [7:0] tx_data,
    output wire [3:0] mute,
    output wire [3:0] alarm,
    input  wire       spi_sck,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       host_irq,
    output wire       flash_cs_n,
    output wire       flash_mosi,
    input  wire       flash_miso
);

    localparam real PERIOD = 1000.0 / 122.88;

    // CLOCKS
    // Four cxl periods per reference period, started on the first reference
    // edge so that the two grids stay locked.
    reg clk_cxl = 1'b0, clk_txfwd = 1'b0, clk_ctl = 1'b0;
    reg locked  = 1'b0;

    initial begin
        @(posedge ref_clk);
        locked = 1'b1;
        forever begin
            clk_cxl = 1'b1;
            #(PERIOD / 4.0) clk_txfwd = 1'b1;
            #(PERIOD / 4.0) clk_cxl   = 1'b0;
            #(PERIOD / 4.0) clk_txfwd = 1'b0;
            #(PERIOD / 4.0);
        end
    end

    always #(PERIOD) clk_ctl = ~clk_ctl;

    wire rst_cxl;
    reset_sync cxl_reset (.clk(clk_cxl), .rst_in(!host_rst_n || !locked), .rst_out(rst_cxl));

    // REGISTERS
    // SLIP COUNTERS
    reg [31:0] slip_count [0:3];
    integer    q;
    initial for (q = 0; q < 4; q = q + 1) slip_count[q] = 0;
    always @(posedge clk_cxl) begin
        if (path[0].slip) slip_count[0] <= slip_count[0] + 1;
        if (path[1].slip) slip_count[1] <= slip_count[1] + 1;
        if (path[2].slip) slip_count[2] <= slip_count[2] + 1;
        if (path[3].slip) slip_count[3] <= slip_count[3] + 1;
    end

    reg [31:0] regs [0:511];
    reg [63:0] shift_in;
    reg [63:0] shift_out;
    reg [6:0]  bit_count;
    reg        sck_q, miso_q;

    integer r;
    initial for (r = 0; r < 512; r = r + 1) regs[r] = 32'h0;

    always @(negedge spi_cs_n) begin
        bit_count = 0;
        shift_out = 64'h0;
        miso_q    = 1'b0;
    end

    always @(posedge spi_sck) if (!spi_cs_n) begin
        shift_in  = {shift_in[62:0], spi_mosi};
        bit_count = bit_count + 1;
        if (bit_count == 24 && shift_in[23:16] == 8'h02)
            shift_out = {8'h00, (shift_in[15:0] == 16'h0000) ? 32'h4A524301
                                : (shift_in[15:0] == 16'h0002) ? {31'h0, locked}
                                : (shift_in[7:0] == 8'h11) ? slip_count[shift_in[10:8] - 1]
                                : regs[{shift_in[10:8], shift_in[5:0]}], 24'h0};
        if (bit_count == 56 && shift_in[55:48] == 8'h01)
            regs[{shift_in[42:40], shift_in[37:32]}] = shift_in[31:0];
    end

    always @(negedge spi_sck) if (!spi_cs_n) begin
        miso_q    = shift_out[63];
        shift_out = {shift_out[62:0], 1'b0};
    end

    assign spi_miso   = spi_cs_n ? 1'b0 : miso_q;
    assign host_irq   = 1'b0;
    assign flash_cs_n = 1'b1;
    assign flash_mosi = 1'b0;

    // PATHS
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : path
            wire        run  = regs[(p + 1) * 64][0];
            wire        rst  = rst_cxl || !run;
            wire        tick;
            wire [31:0] rx_sample;
            wire        rx_ready, slip, clock_lost;

            loopback_path #(.PATH(p)) lane (
                .rx_clk(rx_clk[p]), .rx_frame(rx_frame[p]), .rx_data(rx_data[2*p+1:2*p]),
                .clk_cxl(clk_cxl), .clk_txfwd(clk_txfwd), .rst(rst),
                .tick(tick), .rx_sample(rx_sample), .rx_ready(rx_ready), .slip(slip),
                .clock_lost(clock_lost), .tx_clk(tx_clk[p]), .tx_frame(tx_frame[p]),
                .tx_data(tx_data[2*p+1:2*p]), .mute_pin(mute[p]));
            assign alarm[p] = 1'b0;
        end
    endgenerate

endmodule

// One path of the stand-in: deserializer, elastic buffer, release and serializer.
module loopback_path #(
    parameter integer PATH = 0
) (
    input  wire        rx_clk,
    input  wire        rx_frame,
    input  wire [1:0]  rx_data,
    input  wire        clk_cxl,
    input  wire        clk_txfwd,
    input  wire        rst,
    output reg         tick,
    output reg  [31:0] rx_sample,
    output reg         rx_ready,
    output reg         slip,
    output reg         clock_lost,
    output wire        tx_clk,
    output wire        tx_frame,
    output wire [1:0]  tx_data,
    output wire        mute_pin
);

    // PLANTED FAULTS
    integer drop_at = -1, tag_at = -1, late_lock = -1, no_mute = 0, short_at = -1, x_mute = 0;
    integer locks = 0;
    reg     dropped = 1'b0;
    reg     shortened = 1'b0;
    initial begin
        if (!$value$plusargs($sformatf("drop%0d=%%d", PATH), drop_at)) drop_at = -1;
        if (!$value$plusargs($sformatf("tag%0d=%%d", PATH), tag_at)) tag_at = -1;
        if (!$value$plusargs($sformatf("late%0d=%%d", PATH), late_lock)) late_lock = -1;
        if (!$value$plusargs($sformatf("nomute%0d=%%d", PATH), no_mute)) no_mute = 0;
        if (!$value$plusargs($sformatf("short%0d=%%d", PATH), short_at)) short_at = -1;
        if (!$value$plusargs($sformatf("xmute%0d=%%d", PATH), x_mute)) x_mute = 0;
    end

    // RECEIVE
    reg [31:0] assembly;
    reg [3:0]  rise_bits;
    reg        frame_q;
    integer    cycle = -1;
    reg        write_en = 1'b0;
    reg [31:0] write_word;
    reg        rx_rst = 1'b1;

    always @(posedge rx_clk) begin
        if (rx_frame && !frame_q)
            cycle = 0;
        if (cycle >= 0) begin
            assembly[31 - 4 * cycle] = rx_data[0];
            assembly[30 - 4 * cycle] = rx_data[1];
        end
    end

    always @(negedge rx_clk) begin
        write_en = 1'b0;
        frame_q = rx_frame;
        if (cycle >= 0) begin
            assembly[29 - 4 * cycle] = rx_data[0];
            assembly[28 - 4 * cycle] = rx_data[1];
            if (cycle == 7) begin
                write_word = assembly;
                write_en   = 1'b1;
                cycle      = -1;
            end else
                cycle = cycle + 1;
        end
    end

    reg write_pulse;
    always @(posedge rx_clk) write_pulse <= write_en;

    wire        full, empty;
    wire [31:0] read_word;
    reg         read_en;

    async_fifo #(.WIDTH(32), .ADDR_WIDTH(4)) buffer (
        .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(write_pulse), .wr_data(write_word), .wr_full(full),
        .rd_clk(clk_cxl), .rd_rst(rx_rst), .rd_en(read_en), .rd_data(read_word), .rd_empty(empty));

    // CLOCK LOSS
    reg [1:0] divider = 0;
    reg       toggle = 0;
    always @(posedge rx_clk) begin
        divider <= divider + 1'b1;
        if (divider == 2'd3)
            toggle <= ~toggle;
    end

    reg [2:0]  toggle_seen;
    reg [10:0] quiet, present;
    always @(posedge clk_cxl or posedge rst)
        if (rst) begin
            quiet      <= 0;
            present    <= 0;
            clock_lost <= 1'b0;
            rx_rst     <= 1'b1;
        end else begin
            toggle_seen <= {toggle_seen[1:0], toggle};
            if (toggle_seen[2] != toggle_seen[1]) begin
                quiet   <= 0;
                present <= (present == 11'd1024) ? present : present + 1'b1;
            end else begin
                quiet   <= (quiet == 11'd24) ? quiet : quiet + 1'b1;
            end
            if (quiet == 11'd24) begin
                clock_lost <= 1'b1;
                present    <= 0;
                rx_rst     <= 1'b1;
            end else if (present == 11'd1024) begin
                clock_lost <= 1'b0;
                rx_rst     <= 1'b0;
            end
        end

    // RELEASE
    reg [2:0]  strobe_delay = 0;
    reg [15:0] index;
    reg [2:0]  phase;
    reg [4:0]  wait_count;
    reg [15:0] held;
    always @(posedge clk_cxl or posedge rst)
        if (rst) begin
            tick       <= 1'b0;
            rx_ready   <= 1'b0;
            slip       <= 1'b0;
            read_en    <= 1'b0;
            phase      <= 0;
            wait_count <= 0;
            held       <= 0;
        end else begin
            tick    <= 1'b0;
            slip    <= 1'b0;
            read_en <= 1'b0;
            if (rx_rst) begin
                rx_ready   <= 1'b0;
                wait_count <= 0;
            end else if (!rx_ready) begin
                if (!empty)
                    wait_count <= wait_count + 1'b1;
                if (wait_count == ((locks == late_lock) ? 5'd4 : 5'd3)) begin
                    locks    <= locks + 1;
                    rx_ready <= 1'b1;
                    phase    <= 0;
                    held     <= 0;
                end
            end else begin
                phase <= (index == short_at && phase == 3'd1 && !shortened) ? 3'd3 : phase + 1'b1;
                if (index == short_at && phase == 3'd1)
                    shortened <= 1'b1;
                if (phase == 3'd0) begin
                    if (empty || full) begin
                        slip     <= 1'b1;
                        rx_ready <= 1'b0;
                        wait_count <= 0;
                    end else if (index == drop_at && !dropped) begin
                        read_en   <= 1'b1;
                        dropped   <= 1'b1;
                    end else begin
                        tick      <= 1'b1;
                        rx_sample <= read_word;
                        read_en   <= 1'b1;
                        held      <= (held == 16'd40) ? held : held + 1'b1;
                    end
                end
            end
        end

    // TRANSMIT
    // Mute holds for 40 samples after every alignment, as the path sequence does.
    wire       muted = !no_mute && (!rx_ready || held < 16'd40);
    reg [31:0] out_word, current = 0;
    reg [2:0]  out_cycle = 0;
    reg [1:0]  data_rise, data_fall;
    reg        frame_reg;

    always @(posedge clk_cxl) begin
        strobe_delay <= {strobe_delay[1:0], tick};
        if (tick)
            out_word <= muted ? 32'h0 : rx_sample;
        if (strobe_delay[2]) begin
            current   = out_word;
            out_cycle = 0;
        end else begin
            out_cycle = out_cycle + 1'b1;
            if (out_cycle == 3'd0)
                current = 32'h0;
        end
        data_rise <= {current[30 - 4 * out_cycle], current[31 - 4 * out_cycle]};
        data_fall <= {current[28 - 4 * out_cycle], current[29 - 4 * out_cycle]};
        frame_reg <= out_cycle < 4;
    end

    wire       tx_strobe = strobe_delay[2];
    always @(posedge clk_cxl or posedge rst)
        if (rst)
            index <= 0;
        else if (tx_strobe)
            index <= index + 1'b1;

    reg [7:0] entry_tag;
    always @(posedge clk_cxl)
        entry_tag <= index[7:0] ^ (index == tag_at);

    assign tx_data  = clk_cxl ? data_rise : data_fall;
    assign tx_frame = frame_reg;
    assign tx_clk   = clk_txfwd;
    assign mute_pin = x_mute ? 1'bx : muted;

endmodule
