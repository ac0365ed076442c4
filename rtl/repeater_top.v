// Four-path repeater canceller on the LFE5U-85F-8BG756.
module repeater_top #(
    parameter TAPS        = 24,
    parameter IMAGE       = (TAPS == 26) ? 1 : 0,   // 0 golden, 1 field
    parameter INPUT_DELAY = 0,               // DELAYG taps on every receive lane
    parameter RX_STAGES   = 2,               // pipeline across the die after rx_path, 2 or more
    parameter TX_STAGES   = 2                // pipeline across the die before tx_port, 2 or more
) (
    // REFERENCE AND HOST RESET
    input  wire       ref_clk,
    input  wire       host_rst_n,

    // RECEIVE PORTS, PATH 0 DL0, 1 DL1, 2 UL0, 3 UL1
    input  wire [3:0] rx_clk,
    input  wire [3:0] rx_frame,
    input  wire [7:0] rx_data,               // lane l of path p at 2p + l

    // TRANSMIT PORTS
    output wire [3:0] tx_clk,
    output wire [3:0] tx_frame,
    output wire [7:0] tx_data,
    output wire [3:0] mute,
    output wire [3:0] alarm,

    // HOST SPI
    input  wire       spi_sck,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       host_irq,

    // CONFIGURATION FLASH
    output wire       flash_cs_n,
    output wire       flash_mosi,
    input  wire       flash_miso
);

    // CLOCKS AND RESETS
    wire       clk_cxl, clk_txfwd, clk_slv, clk_ctl;
    wire       clocks_bad;
    wire       rst_ctl, rst_slv_glob, rst_cxl_glob, rst_dp_slv, rst_dp_cxl;
    wire [3:0] rst_rx_cxl, rst_path_slv, rst_path_cxl;
    wire [3:0] path_run;
    wire [3:0] clock_lost;
    wire [3:0] path_restart;
    wire [31:0] gstatus;

    clock_reset clocks (
        .ref_clk(ref_clk), .host_rst_n(host_rst_n),
        .path_run(path_run), .clock_lost(clock_lost), .path_restart(path_restart),
        .clk_cxl(clk_cxl), .clk_txfwd(clk_txfwd), .clk_slv(clk_slv), .clk_ctl(clk_ctl),
        .clocks_bad(clocks_bad),
        .rst_ctl(rst_ctl), .rst_slv_glob(rst_slv_glob), .rst_cxl_glob(rst_cxl_glob),
        .rst_dp_slv(rst_dp_slv), .rst_dp_cxl(rst_dp_cxl),
        .rst_rx_cxl(rst_rx_cxl), .rst_path_slv(rst_path_slv), .rst_path_cxl(rst_path_cxl),
        .gstatus(gstatus)
    );

    wire bad_cxl;

    reset_sync bad_sync (.clk(clk_cxl), .rst_in(clocks_bad), .rst_out(bad_cxl));

    // CONTROL BLOCK
    wire [4*512-1:0] path_cfg;
    wire [4*512-1:0] path_sts;
    wire [3:0]       cap_strobe, cap_trigger;
    wire [4*32-1:0]  cap_rx;
    wire [4*36-1:0]  cap_res;

    control #(.TAPS(TAPS), .IMAGE(IMAGE)) ctl (
        .clk_ctl(clk_ctl), .rst_ctl(rst_ctl),
        .clk_cxl(clk_cxl), .rst_cxl_glob(rst_cxl_glob),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .host_irq(host_irq),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .gstatus(gstatus),
        .path_cfg(path_cfg), .path_sts(path_sts), .path_in_reset(rst_path_cxl),
        .cap_strobe(cap_strobe), .cap_rx(cap_rx), .cap_res(cap_res), .cap_trigger(cap_trigger)
    );

`ifndef SYNTHESIS
    // Flash clock for the testbench's flash model, which sits behind USRMCLK
    wire flash_sck = ctl.flash.sck;
`endif

    // PATHS
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : path
            wire [511:0] cfg = path_cfg[p*512 +: 512];
            wire         rst_cxl = rst_path_cxl[p];

            assign path_run[p] = cfg[0];

            // RECEIVE
            wire        rx_tick, rx_ready, rx_slip, rx_lost, restart;
            wire [31:0] rx_sample, align_status, slip_count;

            rx_path #(.INPUT_DELAY(INPUT_DELAY)) rx (
                .rx_clk_pin(rx_clk[p]), .rx_frame_pin(rx_frame[p]),
                .rx_data_pin(rx_data[2*p +: 2]),
                .clk_cxl(clk_cxl), .clk_txfwd(clk_txfwd), .rst_cxl(rst_rx_cxl[p]),
                .path_reset(rst_cxl),
                .tick(rx_tick), .rx_sample(rx_sample), .rx_ready(rx_ready),
                .slip(rx_slip), .clock_lost(rx_lost), .restart(restart), .slip_count(slip_count),
                .align_status(align_status), .align_cfg(cfg[10*32 +: 32])
            );

            assign clock_lost[p]   = rx_lost;
            assign path_restart[p] = restart;

            // Receive side to the canceller row
            reg [RX_STAGES*36-1:0] rx_pipe;
            wire [35:0] rx_head = {rx_tick, rx_ready, rx_slip, rx_lost, rx_sample};
            wire [35:0] rx_tail = rx_pipe[(RX_STAGES-1)*36 +: 36];

            always @(posedge clk_cxl or posedge rst_dp_cxl)
                if (rst_dp_cxl)
                    rx_pipe <= {RX_STAGES*36{1'b0}};
                else
                    rx_pipe <= {rx_pipe[RX_STAGES*36-37:0], rx_head};

            wire        tick       = rx_tail[35];
            wire        ready      = rx_tail[34];
            wire        slip       = rx_tail[33];
            wire        lost       = rx_tail[32];
            wire [31:0] sample     = rx_tail[31:0];

            // GUARD
            wire [15:0]  gain;
            wire         guard_mute, adapt, clear;
            wire [8:0]   bulk_delay;
            wire         mute_pin, alarm_pin;
            wire [31:0]  guard_status, gain_now, isolation, event_index;
            wire         tx_strobe;
            wire [31:0]  tx_sample, reference;
            wire [35:0]  residual;
            wire [15:0]  index;

            guard #(.TAPS(TAPS)) guard (
                .clk(clk_cxl), .rst(rst_cxl), .tick(tick), .rx_sample(sample),
                .tx_strobe(tx_strobe), .residual(residual), .reference(reference),
                .tx_sample(tx_sample), .index(index),
                .rx_ready(ready), .slip(slip), .clock_lost(lost), .cfg(cfg),
                .gain(gain), .mute(guard_mute), .adapt(adapt), .clear(clear),
                .bulk_delay(bulk_delay), .mute_pin(mute_pin), .alarm_pin(alarm_pin),
                .status(guard_status), .gain_now(gain_now), .isolation(isolation),
                .event_index(event_index)
            );

            // CANCELLER AND SOLVER
            wire         feed_valid, tag_error;
            wire [31:0]  feed_x;
            wire [15:0]  feed_index, entry_index;
            wire [337:0] entry;

            wire [3:0]   mu_shift;

            step_schedule schedule (
                .clk(clk_cxl), .rst(rst_cxl), .tick(tick),
                .tx_strobe(tx_strobe), .residual(residual), .adapt(adapt), .gain(gain),
                .target(cfg[4*32 +: 16]), .settings(cfg[2*32 +: 15]),
                .mu_shift(mu_shift)
            );

            canceller #(.TAPS(TAPS)) cxl (
                .clk(clk_cxl), .rst(rst_cxl), .tick(tick), .rx_sample(sample),
                .bulk_delay(bulk_delay), .mu_shift(mu_shift),
                .adapt(adapt), .mute(guard_mute), .gain(gain), .clear(clear),
                .tx_strobe(tx_strobe), .tx_sample(tx_sample), .residual(residual),
                .reference(reference), .index(index),
                .feed_valid(feed_valid), .feed_x(feed_x), .feed_index(feed_index),
                .entry_index(entry_index), .entry(entry), .tag_error(tag_error)
            );

            solver_path #(.TAPS(TAPS)) slv (
                .clk_cxl(clk_cxl), .rst_cxl(rst_cxl),
                .clk_slv(clk_slv), .rst_slv(rst_path_slv[p]),
                .delta(cfg[3*32 +: 32]),
                .feed_valid(feed_valid), .feed_x(feed_x), .feed_index(feed_index),
                .entry_index(entry_index), .entry(entry)
            );

            // MUTE
            // Set asynchronously when the reference or the PLL is lost, since
            // clk_cxl is stopped then. The guard holds the path muted after that.
            // bad_cxl is released before rst_dp_cxl, so the set is always
            // released while the flop still holds one.
            reg mute_hold = 1'b1;

            always @(posedge clk_cxl or posedge bad_cxl)
                if (bad_cxl)
                    mute_hold <= 1'b1;
                else if (!rst_dp_cxl)
                    mute_hold <= 1'b0;

            assign mute[p]  = mute_pin || mute_hold;
            assign alarm[p] = alarm_pin || mute_hold;

            // TRANSMIT
            reg [TX_STAGES*34-1:0] tx_pipe;
            wire [33:0] tx_head = {tx_strobe, guard_mute || lost, tx_sample};
            wire [33:0] tx_tail = tx_pipe[(TX_STAGES-1)*34 +: 34];

            always @(posedge clk_cxl or posedge rst_dp_cxl)
                if (rst_dp_cxl)
                    tx_pipe <= {TX_STAGES*34{1'b0}};
                else
                    tx_pipe <= {tx_pipe[TX_STAGES*34-35:0], tx_head};

            tx_port tx (
                .clk_cxl(clk_cxl), .clk_txfwd(clk_txfwd), .rst(rst_dp_cxl),
                .tx_strobe(tx_tail[33]), .tx_sample(tx_tail[31:0]),
                .mute(tx_tail[32] || mute_hold),
                .tx_clk_pin(tx_clk[p]), .tx_frame_pin(tx_frame[p]),
                .tx_data_pin(tx_data[2*p +: 2])
            );

            // STATUS WORDS
            reg [31:0] received;
            reg        lost_seen;

            always @(posedge clk_cxl or posedge rst_rx_cxl[p])
                if (rst_rx_cxl[p])
                    lost_seen <= 1'b0;
                else
                    lost_seen <= lost;

            always @(posedge clk_cxl)
                if (tick)
                    received <= sample;

            wire [31:0] status_word = guard_status |
                {25'd0, tag_error, lost, rst_cxl, 1'b0, ready, 2'b00};

            assign path_sts[p*512 +: 512] = {320'd0, event_index, isolation, gain_now,
                                             align_status, slip_count, status_word};

            // CAPTURE
            reg mute_seen;

            always @(posedge clk_cxl or posedge rst_cxl)
                if (rst_cxl)
                    mute_seen <= 1'b1;
                else if (tick)
                    mute_seen <= guard_mute;

            assign cap_strobe[p]         = tx_strobe;
            assign cap_rx[p*32 +: 32]    = received;
            assign cap_res[p*36 +: 36]   = residual;
            // The trigger is registered before it crosses the die to the
            // capture unit, where it enabled the recorder state through
            // three more LUTs (8.57 ns on the device, place and route 6,
            // seed 5). It arrives one cycle later, three cycles before the
            // sample's tx_strobe that it marks. It takes the reset of the
            // receive side, because a clock loss resets the path before
            // its flag has passed rx_pipe.
            reg trigger_q;

            always @(posedge clk_cxl or posedge rst_rx_cxl[p])
                if (rst_rx_cxl[p])
                    trigger_q <= 1'b0;
                else
                    trigger_q <= (lost && !lost_seen) || (tick && guard_mute && !mute_seen);

            assign cap_trigger[p]        = trigger_q;
        end
    endgenerate

endmodule
