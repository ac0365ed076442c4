// Three-clock test design for the flow scripts.
module small_top (
    input  wire        ref_clk,
    input  wire        rst_n,
    input  wire [15:0] din,
    output wire [15:0] dout,
    output wire        flag
);

    // CLOCKS
    wire clk_cxl, clk_slv, clk_ctl, clk_fwd, clk_fwd_pll, locked;

    (* FREQUENCY_PIN_CLKI = "30.72", FREQUENCY_PIN_CLKOP = "122.88",
       FREQUENCY_PIN_CLKOS = "92.16", FREQUENCY_PIN_CLKOS2 = "61.44",
       FREQUENCY_PIN_CLKOS3 = "122.88" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(6), .CLKOS_DIV(8), .CLKOS2_DIV(12), .CLKOS3_DIV(6),
        .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOP_CPHASE(5), .CLKOS_CPHASE(7), .CLKOS2_CPHASE(11), .CLKOS3_CPHASE(6), .CLKOS3_FPHASE(4),
        .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(ref_clk), .CLKFB(clk_cxl), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_cxl), .CLKOS(clk_slv), .CLKOS2(clk_ctl), .CLKOS3(clk_fwd_pll), .LOCK(locked)
    );

    // A clock with one load would stay on fabric routing, several ns behind
    // clk_cxl, so it takes a global buffer as the product's clocks do.
    DCCA fwd_buffer (.CLKI(clk_fwd_pll), .CE(1'b1), .CLKO(clk_fwd));

    // RESETS
    wire rst_cxl, rst_slv, rst_ctl;
    wire rst_async = !rst_n || !locked;

    reset_sync cxl_reset (.clk(clk_cxl), .rst_in(rst_async), .rst_out(rst_cxl));
    reset_sync slv_reset (.clk(clk_slv), .rst_in(rst_async), .rst_out(rst_slv));
    reset_sync ctl_reset (.clk(clk_ctl), .rst_in(rst_async), .rst_out(rst_ctl));

    // PRODUCTS IN CLK_CXL
    wire [35:0] product;
    reg         tick;
    reg  [2:0]  phase;

    small_mac mac (.clk(clk_cxl), .rst(rst_cxl), .din(din), .product(product));

    always @(posedge clk_cxl or posedge rst_cxl)
        if (rst_cxl) begin
            phase <= 3'd0;
            tick  <= 1'b0;
        end else begin
            phase <= phase + 1'b1;
            tick  <= (phase == 3'd7);
        end

    // STREAM TO CLK_SLV
    wire [31:0] slv_data;
    wire        slv_empty;
    wire        fifo_full;

    async_fifo #(.WIDTH(32), .ADDR_WIDTH(4)) feed (
        .wr_clk(clk_cxl), .wr_rst(rst_cxl), .wr_en(tick), .wr_data(product[35:4]),
        .wr_full(fifo_full),
        .rd_clk(clk_slv), .rd_rst(rst_slv), .rd_en(1'b1), .rd_data(slv_data),
        .rd_empty(slv_empty)
    );

    reg [31:0] slv_sum;

    always @(posedge clk_slv or posedge rst_slv)
        if (rst_slv)
            slv_sum <= 32'd0;
        else if (!slv_empty)
            slv_sum <= slv_sum + slv_data;

    // STATUS TO CLK_CTL
    wire        status_valid;
    wire [15:0] status;
    wire        status_ready;

    cdc_handshake #(.WIDTH(16)) report (
        .src_clk(clk_slv), .src_rst(rst_slv), .src_valid(1'b1),
        .src_data(slv_sum[31:16]), .src_ready(status_ready),
        .dst_clk(clk_ctl), .dst_rst(rst_ctl), .dst_valid(status_valid),
        .dst_data(status)
    );

    reg [15:0] held;

    always @(posedge clk_ctl or posedge rst_ctl)
        if (rst_ctl)
            held <= 16'd0;
        else if (status_valid)
            held <= status;

    // SETTING READ ACROSS CLOCKS
    reg [15:0] setting;
    reg [15:0] slv_scaled;

    always @(posedge clk_cxl)
        if (rst_cxl)
            setting <= din;

    always @(posedge clk_slv)
        slv_scaled <= slv_sum[15:0] ^ setting;

    // CAPTURE WITHOUT A SYNCHRONIZER CELL
    (* async_reg = "true" *) reg slv_seen;
    reg slv_seen_ctl;

    always @(posedge clk_ctl) begin
        slv_seen     <= slv_scaled[0];
        slv_seen_ctl <= slv_seen;
    end

    // QUARTER-CYCLE CLOCK
    reg fwd_bit;
    reg fwd_back;

    always @(posedge clk_fwd)
        fwd_bit <= tick;

    always @(posedge clk_cxl)
        fwd_back <= fwd_bit;

    // RESET FROM TWO CLOCKS
    reg       stop_cxl, stop_ctl;
    wire      rst_aux;
    reg [3:0] aux_count;

    always @(posedge clk_cxl) stop_cxl <= din[1];
    always @(posedge clk_ctl) stop_ctl <= din[2];

    reset_sync aux_reset (.clk(clk_slv), .rst_in(stop_cxl || stop_ctl), .rst_out(rst_aux));

    always @(posedge clk_slv or posedge rst_aux)
        if (rst_aux)
            aux_count <= 4'd0;
        else
            aux_count <= aux_count + 1'b1;

    assign dout = held ^ {12'd0, fwd_back, slv_seen_ctl, aux_count[3], 1'b0};

    reg full_seen;

    always @(posedge clk_cxl or posedge rst_cxl)
        if (rst_cxl)
            full_seen <= 1'b0;
        else
            full_seen <= fifo_full;

    sync_bit full_sync (.clk(clk_ctl), .rst(rst_ctl), .d(full_seen), .q(flag));

endmodule

module small_mac (
    input  wire        clk,
    input  wire        rst,
    input  wire [15:0] din,
    output reg  [35:0] product
);

    reg [15:0] sample;

    always @(posedge clk or posedge rst)
        if (rst) begin
            sample  <= 16'd0;
            product <= 36'd0;
        end else begin
            sample  <= din;
            product <= $signed(sample) * $signed(din) + product;
        end

endmodule
