// Self-checking testbench of clock_reset: first lock, reference stop and restart, host and path resets.
`timescale 1ns / 1ps

module tb_clock_reset;

    localparam real REF_PERIOD = 1000.0 / 30.72;

    // REFERENCE
    reg ref_clk = 1'b0;
    reg ref_run = 1'b1;

    always begin
        #(REF_PERIOD / 2.0);
        if (ref_run)
            ref_clk = ~ref_clk;
    end

    // DEVICE
    reg        host_rst_n = 1'b1;
    reg  [3:0] path_run = 4'hF;
    reg  [3:0] clock_lost = 4'h0;
    reg  [3:0] path_restart = 4'h0;
    wire       clk_cxl, clk_txfwd, clk_slv, clk_ctl, clocks_bad;
    wire       rst_ctl, rst_slv_glob, rst_cxl_glob, rst_dp_slv, rst_dp_cxl;
    wire [3:0] rst_rx_cxl, rst_path_slv, rst_path_cxl;
    wire [31:0] gstatus;

    clock_reset #(.POR_CYCLES(64), .STABLE_CYCLES(256)) dut (
        .ref_clk(ref_clk), .host_rst_n(host_rst_n),
        .path_run(path_run), .clock_lost(clock_lost), .path_restart(path_restart),
        .clk_cxl(clk_cxl), .clk_txfwd(clk_txfwd), .clk_slv(clk_slv), .clk_ctl(clk_ctl),
        .clocks_bad(clocks_bad),
        .rst_ctl(rst_ctl), .rst_slv_glob(rst_slv_glob), .rst_cxl_glob(rst_cxl_glob),
        .rst_dp_slv(rst_dp_slv), .rst_dp_cxl(rst_dp_cxl),
        .rst_rx_cxl(rst_rx_cxl), .rst_path_slv(rst_path_slv), .rst_path_cxl(rst_path_cxl),
        .gstatus(gstatus)
    );

    // CONTROL REGISTER AND MUTE FLOP AS IN THE TOP LEVEL
    reg [31:0] control_count;
    reg [31:0] setting_count;
    reg        mute_hold;

    always @(posedge clk_ctl or posedge rst_ctl)
        if (rst_ctl) control_count <= 32'd0;
        else         control_count <= control_count + 1'b1;

    always @(posedge clk_cxl or posedge rst_cxl_glob)
        if (rst_cxl_glob) setting_count <= 32'd0;
        else              setting_count <= setting_count + 1'b1;

    always @(posedge clk_cxl or posedge clocks_bad)
        if (clocks_bad)       mute_hold <= 1'b1;
        else if (!rst_dp_cxl) mute_hold <= 1'b0;

    // GLITCH MONITORS
    // Every high and low phase of a gated clock must be close to its nominal width.
    integer errors = 0;

    task automatic watch(input integer which, input real period);
        real rise, fall;
        begin
            rise = -1.0;
            fall = -1.0;
            forever begin
                case (which)
                    0: @(posedge clk_cxl);
                    1: @(posedge clk_slv);
                    default: @(posedge clk_ctl);
                endcase
                rise = $realtime;
                if (fall >= 0.0 && rise - fall < 0.4 * period && rise - fall > 0.0) begin
                    $display("%t ERROR runt low phase on clock %0d: %f ns", $realtime, which, rise - fall);
                    errors = errors + 1;
                end
                case (which)
                    0: @(negedge clk_cxl);
                    1: @(negedge clk_slv);
                    default: @(negedge clk_ctl);
                endcase
                fall = $realtime;
                if (fall - rise < 0.4 * period) begin
                    $display("%t ERROR runt high phase on clock %0d: %f ns", $realtime, which, fall - rise);
                    errors = errors + 1;
                end
            end
        end
    endtask

    initial fork
        watch(0, 1000.0 / 122.88);
        watch(1, 1000.0 / 92.16);
        watch(2, 1000.0 / 61.44);
    join

    // RELEASE ORDER
    real ctl_release, slv_release, cxl_release, dp_release;

    always @(negedge rst_ctl)      ctl_release = $realtime;
    always @(negedge rst_slv_glob) slv_release = $realtime;
    always @(negedge rst_cxl_glob) cxl_release = $realtime;
    always @(negedge rst_dp_cxl)   dp_release  = $realtime;

    task require(input condition, input [8*48-1:0] what);
        if (!condition) begin
            $display("%t ERROR %0s", $realtime, what);
            errors = errors + 1;
        end
    endtask

    // Counts rising edges of clk_ctl over a window
    task count_ctl(input real window, output integer edges);
        real stop;
        begin
            edges = 0;
            stop = $realtime + window;
            while ($realtime < stop) begin
                #1;
                if (clk_ctl === 1'b1) begin
                    edges = edges + 1;
                    @(negedge clk_ctl or posedge clocks_bad);
                end
            end
        end
    endtask

    // SEQUENCE
    integer edges, plant_bypass;
    reg [31:0] kept_control, kept_setting;
    real stop_time;

    initial begin
        if (!$value$plusargs("plant_bypass=%d", plant_bypass))
            plant_bypass = 0;
        if (plant_bypass)
            force dut.gate[3].enable_low = 1'b1;

        // First lock
        #500;
        require(rst_ctl !== 1'b0, "control reset released before first lock");
        require(clk_ctl !== 1'b1 || plant_bypass, "clk_ctl running before first lock");
        wait (rst_cxl_glob === 1'b0 && rst_dp_cxl === 1'b0);
        #1;
        $display("%t first release: ctl %f, slv %f, cxl %f, datapath %f", $realtime,
                 ctl_release, slv_release, cxl_release, dp_release);
        require(ctl_release < slv_release && slv_release < cxl_release, "global release order ctl, slv, cxl");
        #2000;
        require(gstatus[1:0] == 2'b11, "gstatus shows lock and reference");
        require(mute_hold == 1'b0, "mute released after lock");

        // Path resets
        path_run[1] = 1'b0;
        #200;
        require(rst_path_cxl == 4'b0010 && rst_rx_cxl == 4'b0010 && rst_path_slv == 4'b0010,
               "RUN clear resets its own path only");
        path_run[1] = 1'b1;
        clock_lost[2] = 1'b1;
        #200;
        require(rst_path_cxl == 4'b0100 && rst_rx_cxl == 4'b0000,
               "clock loss resets the path but not its rx side");
        clock_lost[2] = 1'b0;
        #200;
        require(rst_path_cxl == 4'b0000, "path resets released");
        path_restart[3] = 1'b1;
        #1;
        require(rst_path_cxl == 4'b1000 && rst_path_slv == 4'b1000 && rst_rx_cxl == 4'b0000,
               "restart resets the path at once but not its rx side");
        path_restart[3] = 1'b0;
        #200;
        require(rst_path_cxl == 4'b0000, "restart released");

        // Reference stopped
        kept_control = control_count;
        ref_run = 1'b0;
        stop_time = $realtime;
        wait (clocks_bad === 1'b1);
        #1;
        $display("%t reference loss seen after %f ns", $realtime, $realtime - stop_time);
        require($realtime - stop_time < 1000.0, "reference loss seen within 1 us");
        require(mute_hold === 1'b1, "mute set at once on reference loss");
        #100;
        kept_control = control_count;
        kept_setting = setting_count;
        require(rst_dp_cxl === 1'b1 && rst_path_cxl == 4'hF, "datapath and paths held in reset");
        require(gstatus[1:0] == 2'b00, "gstatus cleared while the clocks are stopped");
        count_ctl(20000.0, edges);
        $display("%t clk_ctl edges while the reference is stopped: %0d", $realtime, edges);
        require(edges == 0, "clk_ctl stopped while the reference is lost");
        require(rst_ctl === 1'b0, "control reset stays released through the loss");
        require(control_count == kept_control && setting_count == kept_setting, "control registers kept");

        // Reference back
        ref_run = 1'b1;
        wait (clocks_bad === 1'b0);
        $display("%t clocks enabled again after %f ns", $realtime, $realtime - stop_time);
        wait (rst_dp_cxl === 1'b0);
        #200;
        require(control_count > kept_control && control_count < kept_control + 100,
               "control registers continue from their kept value");
        require(setting_count > kept_setting, "setting copies run again");
        require(mute_hold === 1'b0 && rst_path_cxl == 4'h0, "paths resume after relock");
        require(rst_ctl === 1'b0, "no global reset on relock");
        require(gstatus[1:0] == 2'b11, "gstatus shows lock again after relock");

        // Host reset pin
        host_rst_n = 1'b0;
        #300;
        require(rst_ctl === 1'b1 && rst_cxl_glob === 1'b1 && rst_dp_cxl === 1'b1, "host reset reaches every domain");
        host_rst_n = 1'b1;
        wait (rst_dp_cxl === 1'b0 && rst_cxl_glob === 1'b0);
        #1;
        require(ctl_release < slv_release && slv_release < cxl_release, "release order after host reset");
        #500;

        $display("%0d errors", errors);
        if (errors == 0)
            $display("PASS tb_clock_reset");
        else
            $display("FAIL tb_clock_reset");
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL tb_clock_reset time-out");
        $finish;
    end

endmodule
