// repeater_top seen at its pins only, for the netlist smoke test
// A netlist has its parameters fixed by synthesis and takes none here.
`ifdef TB_NETLIST
`define TB_DUT_PARAMETERS
`else
`define TB_DUT_PARAMETERS #(.TAPS(`TB_TAPS), .IMAGE(`TB_IMAGE))
`endif

repeater_top `TB_DUT_PARAMETERS dut (
    .ref_clk(ref_clk), .host_rst_n(host_rst_n),
    .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data),
    .tx_clk(tx_clk), .tx_frame(tx_frame), .tx_data(tx_data),
    .mute(mute), .alarm(alarm),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .host_irq(host_irq), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso));

// A netlist keeps no internal names, so the clocks that the testbench
// needs are made from the reference and no canceller probe is logged.
reg pins_cxl = 1'b0, pins_ctl = 1'b0;
always @(posedge ref_clk) begin
    pins_cxl <= 1'b1;
    #(REF_PERIOD / 8.0) pins_cxl <= 1'b0;
    #(REF_PERIOD / 8.0) pins_cxl <= 1'b1;
    #(REF_PERIOD / 8.0) pins_cxl <= 1'b0;
    #(REF_PERIOD / 8.0) pins_cxl <= 1'b1;
    #(REF_PERIOD / 8.0) pins_cxl <= 1'b0;
    #(REF_PERIOD / 8.0) pins_cxl <= 1'b1;
    #(REF_PERIOD / 8.0) pins_cxl <= 1'b0;
end
always @(posedge pins_cxl) pins_ctl <= ~pins_ctl;

`define PROBE_LOCKED    1'b1
`define PROBE_CXL       pins_cxl
`define PROBE_CTL       pins_ctl
`define PROBE_CTL_RST   (!host_rst_n)
`define PROBE_FLASH_SCK 1'b0

`define PROBE_PATH_SIGNALS(p) \
    assign probe_rst[p] = 1'b0; assign probe_rx_rst[p] = 1'b0; assign probe_tick[p] = 1'b0; \
    assign probe_rx_sample[32*p +: 32] = 32'd0; assign probe_rx_ready[p] = 1'b0; \
    assign probe_slip[p] = 1'b0; assign probe_clock_lost[p] = 1'b0; assign probe_mute[p] = 1'b0; \
    assign probe_adapt[p] = 1'b0; assign probe_gain[16*p +: 16] = 16'd0; assign probe_clear[p] = 1'b0; \
    assign probe_bulk_delay[9*p +: 9] = 9'd0; assign probe_mu_shift[4*p +: 4] = 4'd0; \
    assign probe_tx_strobe[p] = 1'b0; assign probe_tx_sample[32*p +: 32] = 32'd0; \
    assign probe_index[16*p +: 16] = 16'd0; assign probe_entry_index[16*p +: 16] = 16'd0; \
    assign probe_entry_tag[8*p +: 8] = 8'd0; \
    assign probe_delta[32*p +: 32] = 32'd0; assign probe_slv_rst[p] = 1'b1; assign probe_restart[p] = 1'b0;
