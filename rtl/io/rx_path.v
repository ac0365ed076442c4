// Receive side of one path: port, elastic buffer and alignment.
module rx_path #(
    parameter INPUT_DELAY = 0
) (
    input  wire        rx_clk_pin,
    input  wire        rx_frame_pin,
    input  wire [1:0]  rx_data_pin,
    input  wire        clk_cxl,
    input  wire        clk_txfwd,
    input  wire        rst_cxl,
    input  wire        path_reset,
    output wire        tick,
    output wire [31:0] rx_sample,
    output wire        rx_ready,
    output wire        slip,
    output wire        clock_lost,
    output wire        restart,
    output wire [31:0] slip_count,
    output wire [31:0] align_status,
    input  wire [31:0] align_cfg
);

    wire rx_clk = rx_clk_pin;

    // RECEIVE DOMAIN
    wire        rx_hold;
    wire        rst_rx;
    wire        wr_en;
    wire [31:0] wr_data;
    wire        loss_toggle;
    wire        locked;
    wire        frame_error;

    reset_sync rx_reset (.clk(rx_clk), .rst_in(rx_hold), .rst_out(rst_rx));

    rx_port #(.INPUT_DELAY(INPUT_DELAY)) port (
        .rx_clk(rx_clk), .rst_rx(rst_rx),
        .frame_pin(rx_frame_pin), .data_pin(rx_data_pin),
        .wr_en(wr_en), .wr_data(wr_data),
        .locked(locked), .frame_error(frame_error),
        .loss_toggle(loss_toggle)
    );

    // ELASTIC BUFFER
    wire        sample_toggle;
    wire [3:0]  rd_addr;
    wire [31:0] rd_data;
    wire [4:0]  wr_count_seen;

    rx_elastic buffer (
        .wr_clk(rx_clk), .wr_rst(rst_rx), .wr_en(wr_en), .wr_data(wr_data),
        .sample_toggle(sample_toggle),
        .rd_clk(clk_cxl), .rd_rst(rst_cxl), .rd_addr(rd_addr), .rd_data(rd_data),
        .wr_count_seen(wr_count_seen)
    );

    // ALIGNMENT
    rx_align align (
        .clk_cxl(clk_cxl), .clk_txfwd(clk_txfwd), .rst(rst_cxl), .path_reset(path_reset),
        .sample_toggle(sample_toggle), .loss_toggle(loss_toggle),
        .wr_count_seen(wr_count_seen), .rd_data(rd_data), .rd_addr(rd_addr),
        .rx_hold(rx_hold),
        .tick(tick), .rx_sample(rx_sample), .rx_ready(rx_ready),
        .slip(slip), .clock_lost(clock_lost), .restart(restart), .slip_count(slip_count),
        .align_status(align_status), .align_cfg(align_cfg)
    );

endmodule
