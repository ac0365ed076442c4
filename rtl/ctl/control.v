// Host control block: SPI target, registers, path crossings, captures and flash upgrade.
module control #(
    parameter        TAPS          = 24,
    parameter [7:0]  IMAGE         = 8'd0,
    parameter [23:0] GOLDEN_ADDR   = 24'h400000,
    parameter [27:0] PROGRAM_LIMIT = 28'd491520,       // flash busy time-outs, clk_ctl cycles
    parameter [27:0] ERASE_LIMIT   = 28'd245760000
) (
    input  wire           clk_ctl,
    input  wire           rst_ctl,
    input  wire           clk_cxl,
    input  wire           rst_cxl_glob,

    input  wire           spi_sck,
    input  wire           spi_cs_n,
    input  wire           spi_mosi,
    output wire           spi_miso,
    output wire           host_irq,

    output wire           flash_cs_n,
    output wire           flash_mosi,
    input  wire           flash_miso,

    input  wire [31:0]    gstatus,
    output wire [4*512-1:0] path_cfg,
    input  wire [4*512-1:0] path_sts,
    input  wire [3:0]     path_in_reset,

    input  wire [3:0]     cap_strobe,
    input  wire [4*32-1:0] cap_rx,
    input  wire [4*36-1:0] cap_res,
    input  wire [3:0]     cap_trigger
);

    // PARAMETER RANGE
    // BUILD reports the tap count in eight bits. Outside 1..255 the
    // instance below names a module that does not exist, so yosys, Icarus
    // and Verilator all stop at elaboration, whatever their warning options.
    generate
        if (TAPS < 1 || TAPS > 255) begin : taps_range
            control_taps_outside_1_to_255 stop ();
        end
    endgenerate

    // CLK_CXL HALF IN RESET
    wire cxl_down;

    reset_sync cxl_down_sync (.clk(clk_ctl), .rst_in(rst_cxl_glob), .rst_out(cxl_down));

    // SPI TARGET
    wire        bus_req, bus_we, bus_ack, bus_stay, bus_commit;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata, bus_rdata;
    wire [1:0]  bus_status;

    spi_target spi (
        .clk(clk_ctl), .rst(rst_ctl),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_status(bus_status), .bus_stay(bus_stay),
        .bus_commit(bus_commit)
    );

    // REGISTER FILE
    wire [3:0]       in_reset, reset_ended, send_valid, send_ready, resend_busy;
    wire [4*36-1:0]  send_word;
    wire             sts_we;
    wire [4:0]       sts_index;
    wire [31:0]      sts_data;
    wire [3:0]       cap_req, cap_commit, cap_ack, cap_known, cap_stay, cap_done;
    wire [4*32-1:0]  cap_rdata;
    wire             sub_we;
    wire [3:0]       sub_offset;
    wire [31:0]      sub_wdata;
    wire             flash_req, flash_commit, flash_ack, flash_known, flash_stay, flash_done;
    wire [31:0]      flash_rdata;

    reg_file #(.TAPS(TAPS[7:0]), .IMAGE(IMAGE)) regs (
        .clk(clk_ctl), .rst(rst_ctl),
        .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_status(bus_status), .bus_stay(bus_stay),
        .bus_commit(bus_commit),
        .gstatus(gstatus), .host_irq(host_irq),
        .cxl_down(cxl_down), .in_reset(in_reset), .reset_ended(reset_ended),
        .send_valid(send_valid), .send_word(send_word), .send_ready(send_ready),
        .resend_busy(resend_busy),
        .sts_we(sts_we), .sts_index(sts_index), .sts_data(sts_data),
        .cap_req(cap_req), .cap_commit(cap_commit), .sub_we(sub_we), .sub_offset(sub_offset), .sub_wdata(sub_wdata),
        .cap_ack(cap_ack), .cap_rdata(cap_rdata), .cap_known(cap_known), .cap_stay(cap_stay),
        .cap_done(cap_done),
        .flash_req(flash_req), .flash_commit(flash_commit), .flash_ack(flash_ack), .flash_rdata(flash_rdata),
        .flash_known(flash_known), .flash_stay(flash_stay), .flash_done(flash_done)
    );

    // PATHS
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : paths
            path_link link (
                .clk_ctl(clk_ctl), .rst_ctl(rst_ctl),
                .clk_cxl(clk_cxl), .rst_cxl_glob(rst_cxl_glob),
                .send_valid(send_valid[p]), .send_word(send_word[p*36 +: 36]),
                .send_ready(send_ready[p]), .in_reset(in_reset[p]),
                .reset_ended(reset_ended[p]),
                .path_cfg(path_cfg[p*512 +: 512]), .path_in_reset(path_in_reset[p])
            );

            capture cap (
                .clk_ctl(clk_ctl), .rst_ctl(rst_ctl), .cxl_down(cxl_down),
                .clk_cxl(clk_cxl), .rst_cxl_glob(rst_cxl_glob),
                .reg_req(cap_req[p]), .reg_we(sub_we), .reg_offset(sub_offset),
                .reg_wdata(sub_wdata), .reg_commit(cap_commit[p]), .reg_ack(cap_ack[p]), .reg_rdata(cap_rdata[p*32 +: 32]),
                .reg_known(cap_known[p]), .reg_stay(cap_stay[p]), .done_event(cap_done[p]),
                .cap_strobe(cap_strobe[p]), .cap_rx(cap_rx[p*32 +: 32]),
                .cap_res(cap_res[p*36 +: 36]), .cap_trigger(cap_trigger[p])
            );
        end
    endgenerate

    // STATUS WORDS
    status_link statuses (
        .clk_cxl(clk_cxl), .rst_cxl_glob(rst_cxl_glob), .path_sts(path_sts),
        .clk_ctl(clk_ctl), .rst_ctl(rst_ctl),
        .sts_we(sts_we), .sts_index(sts_index), .sts_data(sts_data)
    );

    // FLASH UPGRADE
    flash_upgrade #(
        .GOLDEN_ADDR(GOLDEN_ADDR), .PROGRAM_LIMIT(PROGRAM_LIMIT), .ERASE_LIMIT(ERASE_LIMIT)
    ) flash (
        .clk(clk_ctl), .rst(rst_ctl),
        .reg_req(flash_req), .reg_we(sub_we), .reg_offset(sub_offset), .reg_wdata(sub_wdata),
        .reg_commit(flash_commit), .reg_ack(flash_ack), .reg_rdata(flash_rdata), .reg_known(flash_known),
        .reg_stay(flash_stay), .done_event(flash_done),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso)
    );

endmodule
