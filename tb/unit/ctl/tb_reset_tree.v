// Self-checking testbench of the reset tree at the transmit pins, mute and alarm lines of four paths.
`timescale 1ns / 1ps

module tb_reset_tree;

    localparam real T          = 1000.0 / 122.88;
    localparam real REF_PERIOD = 1000.0 / 30.72;
    localparam      CYCLES     = 1 << 16;       // clk_cxl cycles recorded
    localparam      UNMUTE     = (9 + 32) * 8;  // cycles from a path reset to the earliest unmute, D_b = 9

    integer errors = 0;
    integer checks = 0;
    reg [8*24-1:0] plant;

    task check(input condition, input [8*64-1:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("%t ERROR %0s", $realtime, what);
            end
        end
    endtask

    // REFERENCE
    reg ref_clk = 1'b0;
    reg ref_run = 1'b1;

    always begin
        #(REF_PERIOD / 2.0);
        if (ref_run)
            ref_clk = ~ref_clk;
    end

    // CLOCKS AND RESETS
    reg        host_rst_n = 1'b1;
    reg  [3:0] path_run = 4'hF;
    reg  [3:0] clock_lost = 4'h0;
    reg  [3:0] path_restart = 4'h0;
    wire       clk_cxl, clk_txfwd, clk_slv, clk_ctl, clocks_bad;
    wire       rst_ctl, rst_slv_glob, rst_cxl_glob, rst_dp_slv, rst_dp_cxl;
    wire [3:0] rst_rx_cxl, rst_path_slv, rst_path_cxl;
    wire [31:0] gstatus;

    clock_reset #(.POR_CYCLES(64), .STABLE_CYCLES(256)) clocks (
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

    // Planted faults in the reset wiring
    // The guard registers tx_strobe ahead of its first reset stage, so a guard
    // released one edge late still takes the first strobe. The planted late
    // release is two edges.
    reg [3:0] path_late = 4'h0;
    reg [3:0] path_later = 4'h0;
    reg       dp_late = 1'b0;

    always @(posedge clk_cxl) begin
        path_late  <= rst_path_cxl;
        path_later <= path_late;
        dp_late    <= rst_dp_cxl;
    end

    wire tx_reset = (plant == "late_cut")      ? rst_dp_cxl || dp_late :
                    (plant == "early_release") ? rst_dp_cxl && clocks.dp_cxl_reset.stage[0] :
                    rst_dp_cxl;

    // PATHS
    // Each path runs the real guard and tx_port with the glue of repeater_top
    // around them. A stand-in for rx_path and the canceller strobes a counting
    // sample every eight cycles while the path is out of reset, the first one
    // first_strobe cycles after the release, and ticks four cycles ahead of
    // each strobe. With first_strobe 0 or 4 the first strobe or the first tick
    // comes in the first cycle after the path reset ends. A sample can also be
    // injected straight into tx_port.
    localparam [511:0] CFG = {
        32'h0004_0000,       // TRIP_CFG, ROUNDS 4, trips off
        32'd0, 32'd0,        // TX_LIMIT off, ISO_MARGIN
        32'h0000_0010,       // GAIN_STEP
        32'h0000_0100,       // GAIN_START
        32'h0000_0100,       // GAIN_TARGET
        32'h0000_0100,       // DELTA
        32'd3,               // MU_SHIFT
        32'd9,               // BULK_DELAY
        32'd3                // CTRL, RUN and ADAPT
    };

    wire [3:0]  mute, alarm, strobes, tx_clk, tx_frame;
    wire [3:0]  guard_took;              // tx_strobe of two edges before, in the guard's first reset stage
    wire [127:0] events;                 // EVENT_INDEX of each guard
    wire [7:0]  tx_data;
    wire [3:0]  port_strobe;
    wire [127:0] port_word;              // word that tx_port takes with its strobe
    wire [3:0]  port_mute;
    reg  [3:0]  inject = 4'h0;
    reg  [31:0] inject_word [0:3];
    integer     first_strobe [0:3];

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : path
            wire rst = rst_path_cxl[p];
            wire guard_rst = (plant == "late_path_release") ? rst || path_late[p] || path_later[p] :
                             (plant == "shared_reset" && p == 0) ? rst || rst_path_cxl[1] : rst;

            // Stand-in ticks and samples
            integer since = 0;                 // clk_cxl edges since the path reset ended
            always @(posedge clk_cxl or posedge rst)
                if (rst)
                    since <= 0;
                else
                    since <= since + 1;

            wire        tick      = !rst && since + 4 >= first_strobe[p] && (since + 4 - first_strobe[p]) % 8 == 0;
            wire        tx_strobe = !rst && since >= first_strobe[p] && (since - first_strobe[p]) % 8 == 0;
            wire [15:0] index     = (since - first_strobe[p]) / 8;
            wire [31:0] tx_sample = {index ^ 16'h5A00, ~index ^ (16'd1 << p)};

            // GUARD
            wire guard_mute, mute_pin, alarm_pin;

            guard guard (
                .clk(clk_cxl), .rst(guard_rst), .tick(tick), .rx_sample(32'd0),
                .tx_strobe(tx_strobe), .residual(36'd0), .reference(32'd0),
                .tx_sample(tx_sample), .index(index),
                .rx_ready(1'b1), .slip(1'b0), .clock_lost(clock_lost[p]), .cfg(CFG),
                .gain(), .mute(guard_mute), .adapt(), .clear(), .bulk_delay(),
                .mute_pin(mute_pin), .alarm_pin(alarm_pin),
                .status(), .gain_now(), .isolation(), .event_index(events[p*32 +: 32])
            );

            // MUTE, AS IN REPEATER_TOP
            reg mute_hold = 1'b1;

            always @(posedge clk_cxl or posedge bad_cxl)
                if (bad_cxl)
                    mute_hold <= 1'b1;
                else if (!rst_dp_cxl)
                    mute_hold <= 1'b0;

            reg mute_late = 1'b1;
            always @(posedge clk_cxl)
                mute_late <= mute_pin || mute_hold;

            assign strobes[p]   = tx_strobe;
            assign guard_took[p] = guard.phase[2];
            assign mute[p]  = (plant == "late_mute") ? mute_late : mute_pin || mute_hold;
            assign alarm[p] = (plant == "alarm_low") ? 1'b0 : alarm_pin || mute_hold;

            // TRANSMIT, AS IN REPEATER_TOP
            reg  [2*34-1:0] tx_pipe;
            wire [33:0]     tx_head = {tx_strobe, guard_mute || clock_lost[p], tx_sample};
            wire [33:0]     tx_tail = tx_pipe[34 +: 34];

            always @(posedge clk_cxl or posedge rst_dp_cxl)
                if (rst_dp_cxl)
                    tx_pipe <= 68'd0;
                else
                    tx_pipe <= {tx_pipe[33:0], tx_head};

            // An injected sample bypasses the mute, so that its word shows at the pins.
            assign port_strobe[p]         = tx_tail[33] || inject[p];
            assign port_word[p*32 +: 32]  = inject[p] ? inject_word[p] : tx_tail[31:0];
            assign port_mute[p]           = !inject[p] && (tx_tail[32] || mute_hold);

            tx_port tx (
                .clk_cxl(clk_cxl), .clk_txfwd(clk_txfwd), .rst(tx_reset),
                .tx_strobe(port_strobe[p]), .tx_sample(port_word[p*32 +: 32]), .mute(port_mute[p]),
                .tx_clk_pin(tx_clk[p]), .tx_frame_pin(tx_frame[p]), .tx_data_pin(tx_data[2*p +: 2])
            );
        end
    endgenerate

    // Planted: the guard's mute line drops for two cycles soon after a path reset ends
    initial begin
        #1;
        if (plant == "early_unmute") begin
            wait (rst_path_cxl[1] === 1'b0);
            @(negedge rst_path_cxl[1]);
            repeat (20) @(posedge clk_cxl);
            force path[1].guard.mute_pin = 1'b0;
            repeat (2) @(posedge clk_cxl);
            release path[1].guard.mute_pin;
        end
        if (plant == "late_unmute") begin
            wait (host_rst_n === 1'b0);
            @(negedge mute[2]);
            force path[2].guard.mute_pin = 1'b1;
            repeat (8) @(posedge clk_cxl);
            release path[2].guard.mute_pin;
        end
        if (plant == "gate_open")
            force clocks.gate[1].enable_low = 1'b1;
        // Planted: tx_port follows the datapath reset at once
        if (plant == "early_cut") begin
            force path[0].tx.rst_late = tx_reset;
            force path[1].tx.rst_late = tx_reset;
            force path[2].tx.rst_late = tx_reset;
            force path[3].tx.rst_late = tx_reset;
        end
    end

    // RECORD PER CLK_CXL CYCLE
    // At every clk_cxl edge the datapath reset, the mute lines and the sample
    // that each tx_port takes are kept. tx_port follows the datapath reset one
    // edge late, so a strobe counts as taken only at an edge where the
    // datapath reset was low at the edge before.
    integer cycle = 0;
    real    cxl_edge = -1.0;
    reg     watching = 1'b0;               // set after the first lock
    integer strobe_cycle [0:3];           // first strobe after the last path reset
    integer event_reference [0:3];        // EVENT_INDEX after the first lock
    integer unmute_cycle [0:3];
    real    path_release [0:3];

    reg        reset_at  [0:CYCLES-1];
    reg        port_reset_at [0:CYCLES-1];
    reg [3:0]  mute_at   [0:CYCLES-1];
    reg [3:0]  alarm_at  [0:CYCLES-1];
    reg [3:0]  taken_at  [0:CYCLES-1];
    reg [31:0] word_at   [0:4*CYCLES-1];
    integer    q;

    always @(posedge clk_cxl) begin
        cycle = cycle + 1;
        cxl_edge = $realtime;
        reset_at[cycle] = rst_dp_cxl;
        port_reset_at[cycle] = (cycle > 1) ? reset_at[cycle - 1] : 1'b1;
        mute_at[cycle]  = mute;
        alarm_at[cycle] = alarm;
        for (q = 0; q < 4; q = q + 1) begin
            if (strobe_cycle[q] >= 0 && strobe_cycle[q] == cycle - 2 && guard_took[q] !== 1'b1) begin
                errors = errors + 1;
                $display("%t ERROR path %0d guard missed the first strobe after its reset", $realtime, q);
            end
            if (rst_path_cxl[q])
                strobe_cycle[q] = -1;
            else if (strobes[q] && strobe_cycle[q] < 0)
                strobe_cycle[q] = cycle;
            taken_at[cycle][q] = port_strobe[q] && !port_reset_at[cycle];
            word_at[q*CYCLES + cycle] = port_mute[q] ? 32'd0 : port_word[q*32 +: 32];
        end
    end

    // PIN MONITOR
    // The pins are sampled on both edges of each forwarded clock, as the
    // transceiver does. The nibble sampled a quarter and three quarters of a
    // cycle after a clk_cxl edge was launched by that edge.
    reg [3:0] nibble_at  [0:4*CYCLES-1];
    reg       frame_at   [0:4*CYCLES-1];
    reg       sampled_at [0:4*CYCLES-1];
    real      tx_clk_edge [0:3];
    reg [1:0] rise_bits [0:3];
    reg       rise_frame [0:3];
    integer   k;

    initial begin
        for (k = 0; k < 4 * CYCLES; k = k + 1)
            sampled_at[k] = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            path_release[k] = 0.0;
            unmute_cycle[k] = -1;
            strobe_cycle[k] = -1;
            event_reference[k] = -1;
            tx_clk_edge[k] = 0.0;
            first_strobe[k] = 7;
            inject_word[k] = 32'd0;
        end
    end

    generate
        for (p = 0; p < 4; p = p + 1) begin : monitor
            always @(tx_clk[p]) tx_clk_edge[p] = $realtime;

            always @(posedge tx_clk[p]) begin
                rise_bits[p]  = tx_data[2*p +: 2];
                rise_frame[p] = tx_frame[p];
            end

            always @(negedge tx_clk[p])
                if (cxl_edge >= 0.0 && $realtime - cxl_edge < T) begin
                    nibble_at[p*CYCLES + cycle]  = {rise_bits[p][0], rise_bits[p][1], tx_data[2*p], tx_data[2*p + 1]};
                    frame_at[p*CYCLES + cycle]   = rise_frame[p];
                    sampled_at[p*CYCLES + cycle] = 1'b1;
                    if (watching && rise_frame[p] !== tx_frame[p]) begin
                        errors = errors + 1;
                        $display("%t ERROR path %0d frame lane changed inside a bit", $realtime, p);
                    end
                end
        end
    endgenerate

    // PIN SCOREBOARD
    // Expected pins of cycle c follow from the last strobe taken and the last
    // edge with tx_port in reset before it. A frame runs eight cycles from the
    // edge after its strobe, with the frame lane high for four. An edge in
    // reset drives zeros, and the first edge after the reset loads a zero
    // frame, which reaches the pins one edge later.
    integer scored = 0;

    task score(input integer p, input integer from, input integer to);
        integer c, s, r, age;
        reg [3:0] want_nibble;
        reg       want_frame;
        reg [31:0] word;
        begin
            for (c = from; c <= to; c = c + 1)
                if (sampled_at[p*CYCLES + c]) begin
                    s = c - 1;
                    while (s > 0 && !taken_at[s][p] && !port_reset_at[s])
                        s = s - 1;
                    if (port_reset_at[c]) begin
                        want_nibble = 4'd0;
                        want_frame  = 1'b0;
                    end else if (s > 0 && taken_at[s][p]) begin
                        age  = c - s - 1;
                        word = word_at[p*CYCLES + s];
                        want_nibble = (age < 8) ? word[31 - 4*age -: 4] : 4'd0;
                        want_frame  = (age % 8) < 4;
                    end else begin
                        r   = s;
                        age = c - r - 2;
                        want_nibble = 4'd0;
                        want_frame  = age >= 0 && (age % 8) < 4;
                    end
                    scored = scored + 1;
                    if (nibble_at[p*CYCLES + c] !== want_nibble || frame_at[p*CYCLES + c] !== want_frame) begin
                        errors = errors + 1;
                        if (errors < 20)
                            $display("%t ERROR path %0d cycle %0d: pins %h frame %b, expected %h frame %b",
                                     $realtime, p, c, nibble_at[p*CYCLES + c], frame_at[p*CYCLES + c],
                                     want_nibble, want_frame);
                    end
                end
        end
    endtask

    // UNMUTE MONITOR
    // A mute line may fall only with its path out of reset for the whole
    // mute time of the path sequence, and never while another path is reset.

    generate
        for (p = 0; p < 4; p = p + 1) begin : unmute_watch
            always @(negedge rst_path_cxl[p]) path_release[p] = $realtime;

            always @(negedge mute[p]) begin
                unmute_cycle[p] = cycle;
                if (rst_path_cxl[p] || $realtime - path_release[p] < UNMUTE * T) begin
                    errors = errors + 1;
                    $display("%t ERROR path %0d unmuted %f ns after its reset ended", $realtime, p,
                             $realtime - path_release[p]);
                end
            end
        end
    endgenerate

    // Cycles from the first strobe after a path reset to the unmute, and the
    // EVENT_INDEX word, both the same after every reset.

    task unmute_delay(input integer p, output integer delay);
        begin
            delay = (unmute_cycle[p] >= 0 && strobe_cycle[p] >= 0) ? unmute_cycle[p] - strobe_cycle[p] : -1;
            if (event_reference[p] < 0)
                event_reference[p] = events[p*32 +: 32];
            else if (events[p*32 +: 32] !== event_reference[p]) begin
                delay = -1;
                $display("     path %0d: EVENT_INDEX %h, reference %h", p, events[p*32 +: 32],
                         event_reference[p]);
            end
        end
    endtask

    task wait_unmuted(input [3:0] paths);
        integer n;
        begin
            n = 0;
            while ((mute & paths) != 4'h0 && n < 3 * UNMUTE) begin
                @(posedge clk_cxl);
                n = n + 1;
            end
            check((mute & paths) == 4'h0, "paths unmute after their reset");
            repeat (64) @(posedge clk_cxl);
        end
    endtask

    // DATAPATH RESET CUTS
    // For the first edge of each datapath reset: the cut frame, the mute and
    // alarm lines at that edge, and the number of nibbles that went out. The
    // nibble of that edge still goes out, so mute is high for a cycle before
    // the first cut nibble.
    integer kept_count [0:8];
    integer delay_reference [0:3];

    task cut_edge(output integer edge_cycle);
        begin
            edge_cycle = cycle;
            while (edge_cycle > 1 && reset_at[edge_cycle - 1])
                edge_cycle = edge_cycle - 1;
        end
    endtask

    task check_cut(input integer e, input alarm_expected);
        integer p, s;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                check(mute_at[e][p] === 1'b1, "mute high a cycle before the first cut nibble");
                check(mute_at[e - 1][p] === 1'b0, "path unmuted before the reset");
                s = e - 1;
                while (s > e - 9 && !taken_at[s][p])
                    s = s - 1;
                check(taken_at[s][p] && word_at[p*CYCLES + s] != 32'd0, "a sample in flight at the reset");
                if (p == 0)
                    kept_count[e - s] = kept_count[e - s] + 1;
            end
            check(alarm_at[e] === {4{alarm_expected}} && alarm_at[e - 1] === 4'h0, "alarm lines at the cut");
        end
    endtask

    task next_strobe;
        begin
            @(negedge clk_cxl);
            while (!taken_at[cycle][0]) @(negedge clk_cxl);
        end
    endtask

    // Strobes injected in the last cycle of a datapath reset and in the first
    // two cycles after it. Only the third one may start a frame, since
    // tx_port leaves its reset one edge after the datapath.
    task inject_at_release;
        integer n;
        begin
            n = 0;
            while (!(clocks.dp_cxl_reset.stage == 2'b10) && n < 100000) begin
                @(negedge clk_cxl);
                n = n + 1;
            end
            for (k = 0; k < 4; k = k + 1)
                inject_word[k] = 32'hA5A5_0000 + k;
            inject = 4'hF;
            @(negedge clk_cxl);
            for (k = 0; k < 4; k = k + 1)
                inject_word[k] = 32'h5A5A_0000 + k;
            @(negedge clk_cxl);
            for (k = 0; k < 4; k = k + 1)
                inject_word[k] = 32'hC3C3_0000 + k;
            @(negedge clk_cxl);
            inject = 4'h0;
            check(taken_at[cycle][0] && !taken_at[cycle - 1][0] && !taken_at[cycle - 2][0]
                  && reset_at[cycle - 2] && !reset_at[cycle - 1],
                  "injected strobes placed at the release");
        end
    endtask

    // SEQUENCE
    integer e, i, delay, from, distinct;
    real    dp_release = 0.0;                 // last fall of the datapath reset
    real    host_fall, host_rise;

    always @(negedge rst_dp_cxl) dp_release = $realtime;
    integer resets;                       // host resets, half as many reference losses
    real    stop_time, bad_time;

    initial begin
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";
        resets = (plant == "few_resets") ? 1 : 12;
        for (k = 0; k < 9; k = k + 1)
            kept_count[k] = 0;

        // First lock, every path unmuted
        wait (rst_dp_cxl === 1'b0 && rst_path_cxl == 4'h0);
        wait_unmuted(4'hF);
        for (k = 0; k < 4; k = k + 1)
            unmute_delay(k, delay_reference[k]);
        $display("%t unmute %0d cycles after the first strobe", $realtime, delay_reference[0]);
        watching = 1'b1;
        check(delay_reference[0] > 0 && events[18:16] == 3'd1, "unmute delay and reset event recorded");
        from = cycle;

        // HOST RESET IN TRAFFIC
        // host_rst_n falls at 12 offsets 0.37 cycles apart from a strobe of
        // path 0. After two resets in three the first strobe or the first
        // tick comes in the first cycle after the path reset ends.
        for (i = 0; i < resets; i = i + 1) begin
            next_strobe;
            #(i * 0.37 * T);
            host_rst_n = 1'b0;
            host_fall = $realtime;
            wait (rst_dp_cxl === 1'b1);
            $display("%t host reset pin to datapath reset %0.1f ns", $realtime, $realtime - host_fall);
            @(posedge clk_cxl);
            @(negedge clk_cxl);
            cut_edge(e);
            $display("%t host reset, cut at cycle %0d", $realtime, e);
            #(300);
            host_rst_n = 1'b1;
            host_rise = $realtime;
            for (k = 0; k < 4; k = k + 1)
                first_strobe[k] = 4 * (i % 3);
            inject_at_release;
            $display("%t host reset pin release to datapath release %0.1f ns", $realtime,
                     dp_release - host_rise);
            check_cut(e, 1'b0);
            wait_unmuted(4'hF);
            for (k = 0; k < 4; k = k + 1) begin
                unmute_delay(k, delay);
                check(delay == delay_reference[k], "unmute delay after a host reset");
                if (delay != delay_reference[k])
                    $display("     path %0d: %0d cycles, reference %0d", k, delay, delay_reference[k]);
            end
        end

        // REFERENCE LOSS IN TRAFFIC
        for (i = 0; i < (resets + 1) / 2; i = i + 1) begin
            next_strobe;
            #(i * 0.61 * T);
            ref_run = 1'b0;
            stop_time = $realtime;
            wait (clocks_bad === 1'b1);
            bad_time = $realtime;
            wait (rst_dp_cxl === 1'b1);
            @(posedge clk_cxl);
            @(negedge clk_cxl);
            cut_edge(e);
            $display("%t reference loss seen after %0.1f ns, cut at cycle %0d", $realtime,
                     bad_time - stop_time, e);
            check_cut(e, 1'b1);
            #(1000);
            $display("%t forwarded clock stopped %0.2f cycles after the loss was seen", $realtime,
                     (tx_clk_edge[0] - bad_time) / T);
            check($realtime - tx_clk_edge[0] > 500.0 && tx_clk_edge[0] - bad_time < 3.5 * T,
                  "forwarded clock stopped within 3.5 cycles of the loss");
            $display("%t %0d clk_cxl edges from the cut to the stop", $realtime, cycle - e + 1);
            check(tx_clk === 4'h0 && tx_frame === 4'h0 && tx_data === 8'h00,
                  "transmit pins low while the clocks are stopped");
            check(mute === 4'hF && alarm === 4'hF, "mute and alarm held while the clocks are stopped");
            ref_run = 1'b1;
            host_rise = $realtime;
            for (k = 0; k < 4; k = k + 1)
                first_strobe[k] = (4 * i + 4) % 12;
            inject_at_release;
            $display("%t reference back to datapath release %0.1f ns", $realtime, dp_release - host_rise);
            @(posedge clk_cxl);
            check(alarm === 4'h0, "alarm released with the datapath reset");
            wait_unmuted(4'hF);
            for (k = 0; k < 4; k = k + 1) begin
                unmute_delay(k, delay);
                check(delay == delay_reference[k], "unmute delay after a reference loss");
            end
        end

        // PATH RESETS ALONE
        // RUN cleared on path 1, clock loss on path 2 and a restart on path 3,
        // each in traffic with the other paths running. The first strobe or
        // tick comes in the first cycle after the reset ends.
        for (i = 1; i < 4; i = i + 1) begin
            repeat (37 * i) @(posedge clk_cxl);
            first_strobe[i] = (i == 2) ? 4 : 0;
            @(posedge clk_cxl);
            case (i)
                1: path_run[1] <= 1'b0;
                2: clock_lost[2] <= 1'b1;
                default: path_restart[3] <= 1'b1;
            endcase
            repeat (3) @(posedge clk_cxl);
            check(mute[i] === 1'b1 && rst_path_cxl == (4'd1 << i), "path reset alone, mute within three cycles");
            path_restart <= 4'h0;
            repeat (40) @(posedge clk_cxl);
            path_run <= 4'hF;
            clock_lost <= 4'h0;
            wait (rst_path_cxl[i] === 1'b0);
            check(mute == (4'd1 << i) && rst_dp_cxl === 1'b0, "other paths undisturbed");
            wait_unmuted(4'hF);
            unmute_delay(i, delay);
            check(delay == delay_reference[i], "unmute delay after a path reset");
            if (delay != delay_reference[i])
                $display("     path %0d: %0d cycles, reference %0d", i, delay, delay_reference[i]);
        end

        // PINS
        for (k = 0; k < 4; k = k + 1)
            score(k, from, cycle - 2);
        distinct = 0;
        for (k = 1; k < 8; k = k + 1)
            if (kept_count[k] > 0)
                distinct = distinct + 1;
        $display("nibbles sent before the cut, counts for 0 to 8: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                 kept_count[0], kept_count[1], kept_count[2], kept_count[3], kept_count[4],
                 kept_count[5], kept_count[6], kept_count[7], kept_count[8]);
        check(distinct >= 4, "cuts at four or more places inside a frame");
        $display("%0d pin cycles scored, %0d checks, %0d errors", scored, checks, errors);
        if (errors == 0 && scored > 10000)
            $display("PASS tb_reset_tree");
        else
            $display("FAIL tb_reset_tree");
        $finish;
    end

    initial begin
        #(2.0e6);
        $display("FAIL tb_reset_tree time-out");
        $finish;
    end

endmodule
