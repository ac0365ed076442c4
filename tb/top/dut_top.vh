// repeater_top and its probe points
repeater_top #(.TAPS(`TB_TAPS), .IMAGE(`TB_IMAGE)) dut (
    .ref_clk(ref_clk), .host_rst_n(host_rst_n),
    .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data),
    .tx_clk(tx_clk), .tx_frame(tx_frame), .tx_data(tx_data),
    .mute(mute), .alarm(alarm),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .host_irq(host_irq), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso));

`define PROBE_CXL       dut.clk_cxl
`define PROBE_LOCKED    dut.gstatus[0]
`define PROBE_CTL       dut.clk_ctl
`define PROBE_CTL_RST   dut.rst_ctl
`define PROBE_FLASH_SCK dut.flash_sck

// The canceller's inputs and outputs, behind the pipeline across the die
`define PROBE_PATH_SIGNALS(p) \
    assign probe_rst[p]                  = dut.path[p].rst_cxl; \
    assign probe_rx_rst[p]               = dut.path[p].rx.rst_rx; \
    assign probe_tick[p]                 = dut.path[p].tick; \
    assign probe_rx_sample[32*p +: 32]   = dut.path[p].sample; \
    assign probe_rx_ready[p]             = dut.path[p].ready; \
    assign probe_slip[p]                 = dut.path[p].slip; \
    assign probe_clock_lost[p]           = dut.path[p].lost; \
    assign probe_mute[p]                 = dut.path[p].guard_mute; \
    assign probe_adapt[p]                = dut.path[p].adapt; \
    assign probe_gain[16*p +: 16]        = dut.path[p].gain; \
    assign probe_clear[p]                = dut.path[p].clear; \
    assign probe_bulk_delay[9*p +: 9]    = dut.path[p].bulk_delay; \
    assign probe_mu_shift[4*p +: 4]      = dut.path[p].mu_shift; \
    assign probe_tx_strobe[p]            = dut.path[p].tx_strobe; \
    assign probe_tx_sample[32*p +: 32]   = dut.path[p].tx_sample; \
    assign probe_index[16*p +: 16]       = dut.path[p].index; \
    assign probe_entry_index[16*p +: 16] = dut.path[p].entry_index; \
    assign probe_entry_tag[8*p +: 8]     = dut.path[p].entry[337:330]; \
    assign probe_delta[32*p +: 32]       = dut.path[p].cfg[3*32 +: 32]; \
    assign probe_slv_rst[p]              = dut.rst_path_slv[p]; \
    assign probe_restart[p]              = dut.path_restart[p];
