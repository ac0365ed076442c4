// IO-only harness with the product's pins: each receive path loops back to its transmit port.
module io_loop (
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

    wire       clk_cxl, clk_txfwd, clk_slv, clk_ctl, clocks_bad;
    wire       rst_ctl, rst_slv_glob, rst_cxl_glob, rst_dp_slv, rst_dp_cxl;
    wire [3:0] rst_rx_cxl, rst_path_slv, rst_path_cxl, clock_lost, path_restart;
    wire [31:0] gstatus;

    clock_reset clocks (
        .ref_clk(ref_clk), .host_rst_n(host_rst_n),
        .path_run(4'hF), .clock_lost(clock_lost), .path_restart(path_restart),
        .clk_cxl(clk_cxl), .clk_txfwd(clk_txfwd), .clk_slv(clk_slv), .clk_ctl(clk_ctl),
        .clocks_bad(clocks_bad),
        .rst_ctl(rst_ctl), .rst_slv_glob(rst_slv_glob), .rst_cxl_glob(rst_cxl_glob),
        .rst_dp_slv(rst_dp_slv), .rst_dp_cxl(rst_dp_cxl),
        .rst_rx_cxl(rst_rx_cxl), .rst_path_slv(rst_path_slv), .rst_path_cxl(rst_path_cxl),
        .gstatus(gstatus)
    );

    // HOST PINS
    reg [3:0] spi_seen;
    reg [7:0] ctl_count;
    reg       slv_toggle;

    always @(posedge clk_ctl or posedge rst_ctl)
        if (rst_ctl) begin
            spi_seen  <= 4'd0;
            ctl_count <= 8'd0;
        end else begin
            spi_seen  <= {spi_sck, spi_cs_n, spi_mosi, flash_miso};
            ctl_count <= ctl_count + 1'b1;
        end

    always @(posedge clk_slv or posedge rst_slv_glob)
        if (rst_slv_glob) slv_toggle <= 1'b0;
        else              slv_toggle <= ~slv_toggle;

    assign spi_miso   = ^spi_seen ^ gstatus[0];
    assign host_irq   = ctl_count[7] ^ slv_toggle;
    assign flash_cs_n = spi_seen[2];
    assign flash_mosi = spi_seen[1];

    // PATHS
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : path
            wire        tick, ready, slip;
            wire [31:0] sample, align_status, slip_count;
            reg  [3:0]  strobe_delay;
            reg  [31:0] held;

            rx_path rx (
                .rx_clk_pin(rx_clk[p]), .rx_frame_pin(rx_frame[p]), .rx_data_pin(rx_data[2*p +: 2]),
                .clk_cxl(clk_cxl), .clk_txfwd(clk_txfwd), .rst_cxl(rst_rx_cxl[p]),
                .path_reset(rst_path_cxl[p]),
                .tick(tick), .rx_sample(sample), .rx_ready(ready), .slip(slip),
                .clock_lost(clock_lost[p]), .restart(path_restart[p]), .slip_count(slip_count),
                .align_status(align_status), .align_cfg(32'd0)
            );

            always @(posedge clk_cxl or posedge rst_path_cxl[p])
                if (rst_path_cxl[p]) begin
                    strobe_delay <= 4'd0;
                    held         <= 32'd0;
                end else begin
                    strobe_delay <= {strobe_delay[2:0], tick};
                    if (tick)
                        held <= sample ^ align_status ^ slip_count;
                end

            tx_port tx (
                .clk_cxl(clk_cxl), .clk_txfwd(clk_txfwd), .rst(rst_dp_cxl),
                .tx_strobe(strobe_delay[3]), .tx_sample(held),
                .mute(!ready || clocks_bad),
                .tx_clk_pin(tx_clk[p]), .tx_frame_pin(tx_frame[p]), .tx_data_pin(tx_data[2*p +: 2])
            );

            assign mute[p]  = !ready || clocks_bad;
            assign alarm[p] = slip;
        end
    endgenerate

endmodule
