// PLL, clock gates, reference and lock watchdog, and the reset tree.
module clock_reset #(
    parameter POR_CYCLES    = 1024,          // clk_osc cycles after configuration
    parameter REF_TIMEOUT   = 6,             // clk_osc cycles without a reference edge
    parameter STABLE_CYCLES = 4096           // clk_osc cycles of lock before the clocks run
) (
    input  wire        ref_clk,
    input  wire        host_rst_n,
    input  wire [3:0]  path_run,             // clk_cxl
    input  wire [3:0]  clock_lost,           // clk_cxl
    input  wire [3:0]  path_restart,         // clk_cxl, registered
    output wire        clk_cxl,
    output wire        clk_txfwd,
    output wire        clk_slv,
    output wire        clk_ctl,
    output reg         clocks_bad,           // clk_osc, sets the mute flops
    output wire        rst_ctl,
    output wire        rst_slv_glob,
    output wire        rst_cxl_glob,
    output wire        rst_dp_slv,
    output wire        rst_dp_cxl,
    output wire [3:0]  rst_rx_cxl,
    output wire [3:0]  rst_path_slv,
    output wire [3:0]  rst_path_cxl,
    output wire [31:0] gstatus               // clk_ctl
);

    // OSCILLATOR
    wire clk_osc;

    OSCG #(.DIV(5)) osc (.OSC(clk_osc));

    // PLL
    wire pll_cxl, pll_txfwd, pll_slv, pll_ctl, pll_lock;

    (* FREQUENCY_PIN_CLKI = "30.72", FREQUENCY_PIN_CLKOP = "122.88",
       FREQUENCY_PIN_CLKOS = "92.16", FREQUENCY_PIN_CLKOS2 = "61.44",
       FREQUENCY_PIN_CLKOS3 = "122.88", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(6),   .CLKOP_CPHASE(5),   .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(8),   .CLKOS_CPHASE(7),   .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(12), .CLKOS2_CPHASE(11), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(6),  .CLKOS3_CPHASE(6),  .CLKOS3_FPHASE(4)
    ) pll (
        .CLKI(ref_clk), .CLKFB(pll_cxl),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_cxl), .CLKOS(pll_slv), .CLKOS2(pll_ctl), .CLKOS3(pll_txfwd),
        .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // WATCHDOG IN CLK_OSC
    // The reference and the lock are watched from the internal oscillator,
    // because a monitor on the reference or a PLL clock stops with it.
    reg ref_toggle = 1'b0;

    always @(posedge ref_clk)
        ref_toggle <= ~ref_toggle;

    reg [10:0] por_count = 11'd0;
    wire       por = (por_count != POR_CYCLES);

    always @(posedge clk_osc)
        if (por)
            por_count <= por_count + 1'b1;

    wire host_reset_seen, ref_seen, lock_seen;

    sync_bit #(.RESET_VALUE(1'b1)) host_sync (.clk(clk_osc), .rst(por), .d(!host_rst_n), .q(host_reset_seen));
    sync_bit ref_sync  (.clk(clk_osc), .rst(por), .d(ref_toggle), .q(ref_seen));
    sync_bit lock_sync (.clk(clk_osc), .rst(por), .d(pll_lock), .q(lock_seen));

    reg        ref_last;
    reg [4:0]  ref_quiet;
    reg        ref_present;
    reg [16:0] stable;
    reg        clocks_good;
    reg        first_lock;
    reg        global_osc;

    always @(posedge clk_osc or posedge por)
        if (por) begin
            ref_last    <= 1'b0;
            ref_quiet   <= 5'd0;
            ref_present <= 1'b0;
            stable      <= 17'd0;
            clocks_good <= 1'b0;
            clocks_bad  <= 1'b1;
            first_lock  <= 1'b0;
            global_osc  <= 1'b1;
        end else begin
            ref_last <= ref_seen;
            if (ref_seen != ref_last) begin
                ref_quiet   <= 5'd0;
                ref_present <= 1'b1;
            end else if (ref_quiet == REF_TIMEOUT - 1)
                ref_present <= 1'b0;
            else
                ref_quiet <= ref_quiet + 1'b1;

            if (!(lock_seen && ref_present)) begin
                stable      <= 17'd0;
                clocks_good <= 1'b0;
                clocks_bad  <= 1'b1;
            end else if (stable == STABLE_CYCLES - 1) begin
                clocks_good <= 1'b1;
                clocks_bad  <= 1'b0;
            end else
                stable <= stable + 1'b1;

            if (clocks_good)
                first_lock <= 1'b1;
            global_osc <= host_reset_seen || !first_lock;
        end

    // CLOCK GATES
    // Each enable is brought into its own raw PLL clock and changed on the
    // falling edge, so that the gate opens and closes while its clock is low.
    // The raw clocks run on local routing with skew, so the synchronizer
    // alternates edges to give every step half a cycle of hold margin. Every
    // PLL output is gated: the datapath is in reset while the PLL is unlocked,
    // and the register file and setting copies must not see runt pulses.
    wire [3:0] raw_clock = {pll_ctl, pll_slv, pll_txfwd, pll_cxl};
    wire [3:0] gated_clock;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : gate
            (* async_reg = "true" *) reg enable_rise;
            (* async_reg = "true" *) reg enable_fall;
            reg enable_settled;
            reg enable_low;

            always @(posedge raw_clock[c]) enable_rise    <= clocks_good;
            always @(negedge raw_clock[c]) enable_fall    <= enable_rise;
            always @(posedge raw_clock[c]) enable_settled <= enable_fall;
            always @(negedge raw_clock[c]) enable_low     <= enable_settled;

            DCCA buffer (.CLKI(raw_clock[c]), .CE(enable_low), .CLKO(gated_clock[c]));
        end
    endgenerate

    assign clk_cxl   = gated_clock[0];
    assign clk_txfwd = gated_clock[1];
    assign clk_slv   = gated_clock[2];
    assign clk_ctl   = gated_clock[3];

    // GLOBAL AND DATAPATH RESETS
    // Released in the order ctl, slv, cxl. The receive domains follow inside rx_path.
    wire datapath_osc = global_osc || clocks_bad;

    reset_sync ctl_reset     (.clk(clk_ctl), .rst_in(global_osc),                .rst_out(rst_ctl));
    reset_sync slv_reset     (.clk(clk_slv), .rst_in(rst_ctl),                   .rst_out(rst_slv_glob));
    reset_sync cxl_reset     (.clk(clk_cxl), .rst_in(rst_slv_glob),              .rst_out(rst_cxl_glob));
    reset_sync dp_slv_reset  (.clk(clk_slv), .rst_in(datapath_osc || rst_ctl),   .rst_out(rst_dp_slv));
    reset_sync dp_cxl_reset  (.clk(clk_cxl), .rst_in(rst_dp_slv),                .rst_out(rst_dp_cxl));

    // PATH RESETS
    // The receive side of a path leaves out clock loss and the restart of
    // rx_align, so that its monitor keeps running and SLIP_COUNT is kept.
    reg [3:0] path_stop;                     // RUN cleared
    reg [3:0] path_lost;

    always @(posedge clk_cxl or posedge rst_dp_cxl)
        if (rst_dp_cxl) begin
            path_stop <= 4'hF;
            path_lost <= 4'h0;
        end else begin
            path_stop <= ~path_run;
            path_lost <= clock_lost;
        end

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : path
            reset_sync rx_reset   (.clk(clk_cxl), .rst_in(rst_dp_cxl || path_stop[p]),
                                   .rst_out(rst_rx_cxl[p]));
            reset_sync slv_reset  (.clk(clk_slv),
                                   .rst_in(rst_dp_slv || path_stop[p] || path_lost[p] || path_restart[p]),
                                   .rst_out(rst_path_slv[p]));
            reset_sync cxl_reset  (.clk(clk_cxl), .rst_in(rst_path_slv[p]),
                                   .rst_out(rst_path_cxl[p]));
        end
    endgenerate

    // STATUS
    // Cleared asynchronously while the clocks are bad, because clk_ctl is
    // stopped then and the synchronizers would keep showing the old lock.
    wire lock_ctl, ref_ctl;
    wire status_clear = rst_ctl || clocks_bad;

    sync_bit lock_status (.clk(clk_ctl), .rst(status_clear), .d(lock_seen),   .q(lock_ctl));
    sync_bit ref_status  (.clk(clk_ctl), .rst(status_clear), .d(ref_present), .q(ref_ctl));

    assign gstatus = {30'd0, ref_ctl, lock_ctl};

endmodule
