// CAPTURE
localparam CAP_DEPTH = 8192;

reg [15:0] trig_n [0:3];
reg [3:0]  trig_armed = 0;

// Sample index of the first strobe at or after each trigger
always @(posedge clk_cxl) begin : trigger_watch
    integer t;
    for (t = 0; t < 4; t = t + 1)
        if (trig_armed[t] && cap_trigger[t] && cap_strobe[t]) begin
            trig_n[t]     = cap_rx[t*32 + 16 +: 16];
            trig_armed[t] = 0;
        end
end

task wait_capture(input integer p, input [1:0] state, input [8*64-1:0] what);
    integer n;
    begin
        n = 0;
        read_reg(path_reg(p, 16'h22));
        while ((rd_data[2] || rd_data[1:0] != state) && n < 400) begin
            repeat (200) @(posedge clk_ctl);
            read_reg(path_reg(p, 16'h22));
            n = n + 1;
        end
        check(rd_data[1:0] == state && !rd_data[2], what);
    end
endtask

integer bad_samples;

// Read samples first..first+count-1 (offsets from the oldest) and check them
task check_samples(input integer p, input integer first, input integer count,
                   input integer trig_offset, input [8*64-1:0] what);
    integer o, bad;
    reg [15:0] n, n_prev;
    reg [35:0] res;
    begin
        write_reg(path_reg(p, 16'h23), first);
        read_burst(path_reg(p, 16'h24), 3 * count);
        bad = 0;
        for (o = 0; o < count; o = o + 1) begin
            n   = burst_word[3*o][31:16];
            res = res_of(p, n);
            if (burst_word[3*o] !== rx_of(p, n) ||
                burst_word[3*o + 1] !== {{14{res[35]}}, res[35:18]} ||
                burst_word[3*o + 2] !== {{14{res[17]}}, res[17:0]})
                bad = bad + 1;
            if (o > 0 && n !== n_prev + 16'd1)
                bad = bad + 1;
            if (first + o == trig_offset && n !== trig_n[p])
                bad = bad + 1;
            n_prev = n;
        end
        bad_samples = bad;
        check(bad == 0, what);
        if (bad != 0)
            $display("     %0s: %0d bad samples of %0d", what, bad, count);
    end
endtask

task test_capture;
    integer n;
    begin
        @(posedge clk_cxl); #100 path_in_reset = 4'h0;
        write_reg(16'h0004, 32'h1F);

        // PRE-TRIGGER HISTORY, PATH 0
        // Armed for more than the depth, then a guard event; 100 samples follow.
        write_reg(path_reg(0, 16'h21), 100);
        write_reg(path_reg(0, 16'h20), 32'h9);
        expect_reg(path_reg(0, 16'h20), 32'h8, "CAP_CTRL keeps EXT_EN only");
        wait_capture(0, 2'd1, "path 0 armed");
        repeat (CAP_DEPTH * 8 + 3000) @(posedge clk_cxl);
        if (fault == "cap_skip")
            skip_fault[0] = 1;
        repeat (800) @(posedge clk_cxl);
        trig_armed[0] = 1;
        #100 cap_trigger[0] = 1;
        repeat (40) @(posedge clk_cxl);
        #100 cap_trigger[0] = 0;
        wait_capture(0, 2'd3, "path 0 done");
        read_reg(path_reg(0, 16'h22));
        check(rd_data[29:16] == CAP_DEPTH, "path 0 holds the whole depth");
        expect_reg(16'h0003, 32'h1, "capture done interrupt");
        write_reg(16'h0003, 32'h1);
        check_samples(0, 0, CAP_DEPTH, CAP_DEPTH - 1 - 100, "path 0 full capture");
        expect_reg(path_reg(0, 16'h23), 32'h0, "read pointer wrapped to the oldest");

        // FORCED TRIGGER, PATH 1
        write_reg(path_reg(1, 16'h21), 5);
        trig_armed[1] = 1;
        cap_trigger[1] = 1;       // seen only through FORCE, EXT_EN is off
        write_reg(path_reg(1, 16'h20), 32'h3);
        wait_capture(1, 2'd3, "path 1 done");
        cap_trigger[1] = 0;
        read_reg(path_reg(1, 16'h22));
        n = rd_data[29:16];
        check(n == 6, "forced capture length");
        trig_n[1] = 0;
        write_reg(path_reg(1, 16'h23), CAP_DEPTH - 6);
        read_reg(path_reg(1, 16'h24));
        trig_n[1] = rd_data[31:16];
        check_samples(1, CAP_DEPTH - 6, 6, CAP_DEPTH - 6, "path 1 forced capture");

        // CLOCK LOSS, PATH 3
        // The strobes stop ten samples after the trigger, so the capture
        // waits in its post-trigger state until the host stops it.
        write_reg(path_reg(3, 16'h21), 50);
        write_reg(path_reg(3, 16'h20), 32'h9);
        wait_capture(3, 2'd1, "path 3 armed");
        repeat (300 * 8) @(posedge clk_cxl);
        trig_armed[3] = 1;
        #100 cap_trigger[3] = 1;
        repeat (10 * 8) @(posedge clk_cxl);
        #100 strobe_on[3] = 0;
        wait_capture(3, 2'd2, "path 3 waits after the trigger");
        write_reg(path_reg(3, 16'h20), 32'hC);
        wait_capture(3, 2'd3, "path 3 stopped");
        check_samples(3, CAP_DEPTH - 200, 200, CAP_DEPTH - 11, "path 3 history before the loss");
        cap_trigger[3] = 0;
        strobe_on[3] = 1;

        // FORCE on its own while armed, path 2
        write_reg(path_reg(2, 16'h21), 2);
        write_reg(path_reg(2, 16'h20), 32'h1);
        wait_capture(2, 2'd1, "path 2 armed without a trigger");
        repeat (400) @(posedge clk_cxl);
        read_reg(path_reg(2, 16'h22));
        check(rd_data[1:0] == 2'd1, "path 2 still armed");
        write_reg(path_reg(2, 16'h20), 32'h2);
        wait_capture(2, 2'd3, "path 2 done after FORCE");
        read_reg(path_reg(2, 16'h22));
        check(rd_data[29:16] >= 50, "path 2 history before FORCE");
        write_reg(16'h0003, 32'h4);

        // Capture registers of a path held in reset
        @(posedge clk_cxl); #100 path_in_reset[2] = 1;
        repeat (10) @(posedge clk_ctl);
        read_reg(path_reg(2, 16'h22));
        check(rd_status == 8'h01 && rd_data[1:0] == 2'd3, "capture status of a path in reset");
        read_reg(path_reg(2, 16'h25));
        check(rd_status == 8'h03, "unknown capture offset in reset");
        expect_reg(16'h0003, 32'hA, "interrupts of paths 1 and 3");
    end
endtask

// CAPTURE EDGES
// The words at both ends of a capture, each landing one cycle after the
// recorder counts it, and a capture armed again just after DONE.
integer rearm_gap_min = 1000000;
integer stop_with_strobe = 0, stop_with_store = 0;
integer done_at = 0, cxl_cycles = 0;
reg     was_done = 0;

always @(posedge clk_cxl) begin
    cxl_cycles = cxl_cycles + 1;
    if (dut.paths[0].cap.state == 2'd3 && !was_done)
        done_at = cxl_cycles;
    was_done = dut.paths[0].cap.state == 2'd3;
    if (dut.paths[0].cap.cmd_seen && dut.paths[0].cap.cmd_got[16] && was_done &&
        cxl_cycles - done_at < rearm_gap_min)
        rearm_gap_min = cxl_cycles - done_at;
    if (dut.paths[1].cap.cmd_seen && dut.paths[1].cap.cmd_got[14] && dut.paths[1].cap.recording) begin
        stop_with_strobe = stop_with_strobe + cap_strobe[1];
`ifndef RELEASE_CONTROL
        stop_with_store  = stop_with_store + dut.paths[1].cap.store_en;
`endif
    end
    if (dut.paths[2].cap.cmd_seen && dut.paths[2].cap.cmd_got[14] && dut.paths[2].cap.recording) begin
        stop_with_strobe = stop_with_strobe + cap_strobe[2];
`ifndef RELEASE_CONTROL
        stop_with_store  = stop_with_store + dut.paths[2].cap.store_en;
`endif
    end
end

// Planted fault: the store takes the recorder's address one cycle late.
// The release control block has no store stage, so its benches leave it out.
`ifndef RELEASE_CONTROL
always @(posedge clk_cxl)
    if (fault == "store_late") begin
        force dut.paths[0].cap.store_addr = dut.paths[0].cap.wp;
        force dut.paths[1].cap.store_addr = dut.paths[1].cap.wp;
        force dut.paths[2].cap.store_addr = dut.paths[2].cap.wp;
    end
`endif

task expect_word(input integer p, input integer offset, input [15:0] n, input [8*64-1:0] what);
    reg [35:0] res;
    begin
        res = res_of(p, n);
        write_reg(path_reg(p, 16'h23), offset);
        read_burst(path_reg(p, 16'h24), 3);
        check(burst_word[0] === rx_of(p, n) && burst_word[1] === {{14{res[35]}}, res[35:18]} &&
              burst_word[2] === {{14{res[17]}}, res[17:0]}, what);
        if (burst_word[0] !== rx_of(p, n))
            $display("     %0s: sample %0d at offset %0d, expected %0d", what, burst_word[0][31:16], offset, n);
    end
endtask

// Arm with the strobes paused, so that the first word is the next sample
task arm_paused(input integer p, input [31:0] ctrl, output integer first);
    begin
        @(posedge clk_cxl); #100 strobe_on[p] = 0;
        write_reg(path_reg(p, 16'h20), ctrl);
        wait_capture(p, 2'd1, "armed with the strobes paused");
        first = sample_n[p];
        @(posedge clk_cxl); #100 strobe_on[p] = 1;
    end
endtask

task test_capture_edges;
    integer first, valid, k, p, next_first, released;
    begin
        @(posedge clk_cxl); #100 path_in_reset = 4'h0;
        write_reg(16'h0004, 32'h1F);

        // END OF THE POST-TRIGGER COUNT, PATH 0
        write_reg(path_reg(0, 16'h21), 20);
        arm_paused(0, 32'h9, first);
        repeat (30 * 8) @(posedge clk_cxl);
        trig_armed[0] = 1;
        #100 cap_trigger[0] = 1;
        repeat (16) @(posedge clk_cxl);
        #100 cap_trigger[0] = 0;
        wait_capture(0, 2'd3, "path 0 done after its post-trigger count");
        read_reg(path_reg(0, 16'h22));
        valid = rd_data[29:16];
        check(valid == trig_n[0] - first + 21, "path 0 holds the words from the arm to the post-trigger count");
        expect_word(0, CAP_DEPTH - valid, first, "first word after the arm");
        expect_word(0, CAP_DEPTH - 1, trig_n[0] + 20, "last word of the post-trigger count");
        check_samples(0, CAP_DEPTH - valid, valid, CAP_DEPTH - 21, "path 0 capture from the arm");
        repeat (20 * 8) @(posedge clk_cxl);
        write_reg(path_reg(0, 16'h23), 0);
        read_burst(path_reg(0, 16'h24), 1);
        next_first = burst_word[0][31:16];
        check(!(burst_word[0] === rx_of(0, next_first) && next_first > trig_n[0] + 20),
              "no word stored after the last counted word");

        // ARMED AGAIN JUST AFTER DONE, PATH 0
        // A forced capture of 151 words, then one of 5 words whose arm waits
        // at the last SCK rise until the first is DONE and k more cycles.
        for (k = 0; k < 16; k = k + 1) begin
            write_reg(path_reg(0, 16'h21), 150);
            arm_paused(0, 32'h3, first);
            write_reg(path_reg(0, 16'h21), 4);
            fork
                begin
                    hold_last = 1;
                    write_reg(path_reg(0, 16'h20), 32'h3);
                    hold_last = 0;
                end
                begin
                    wait (sck_held);
                    wait (dut.paths[0].cap.state == 2'd3);
                    repeat (k) @(posedge clk_cxl);
                    #100 release_last = 1;
                end
            join
            release_last = 0;
            wait_capture(0, 2'd3, "path 0 done again");
            read_reg(path_reg(0, 16'h22));
            check(rd_data[29:16] == 5, "re-armed capture length");
            expect_word(0, CAP_DEPTH - 6, first + 150, "last word before the re-arm");
            check_samples(0, CAP_DEPTH - 5, 5, -1, "re-armed capture");
            next_first = burst_word[0][31:16];
            check(next_first > first + 150 && next_first + 5 <= sample_n[0],
                  "re-armed capture holds no word from before its arm");
        end
        $display("re-arm: command %0d cycles after DONE at the least", rearm_gap_min);

        // HOST STOP, PATHS 1 AND 2
        // The stop lands at every other phase of the strobe, since clk_ctl
        // runs at half the rate, so the two paths' strobes take both parities.
        for (k = 0; k < (fault == "narrow_sweep" ? 16 : 32); k = k + 1) begin
            p = 1 + k / 16;
            arm_paused(p, 32'h1, first);
            fork
                begin
                    hold_last = 1;
                    write_reg(path_reg(p, 16'h20), 32'h4);
                    hold_last = 0;
                end
                begin
                    wait (sck_held);
                    repeat (20) @(posedge cap_strobe[p]);
                    repeat (k % 16) @(posedge clk_cxl);
                    #100 release_last = 1;
                    released = sample_n[p] - first;
                end
            join
            release_last = 0;
            wait_capture(p, 2'd3, "stopped by the host");
            read_reg(path_reg(p, 16'h22));
            valid = rd_data[29:16];
            check(valid >= released && valid <= released + 40, "capture length at the stop");
            expect_word(p, CAP_DEPTH - valid, first, "first word after the arm");
            expect_word(p, CAP_DEPTH - 1, first + valid - 1, "last word before the host stop");
        end
        $display("stop: %0d stops met a strobe, %0d a word in the store stage", stop_with_strobe, stop_with_store);
        check(stop_with_strobe > 0 && stop_with_store > 0, "stops met a strobe and a word in the store stage");
    end
endtask

// FORCE AT EVERY PHASE OF THE STROBE
// The trigger sample of a FORCE is the first one recorded in or after the
// cycle in which the recorder takes the command. Paths 1 and 2 have strobes
// of both parities against clk_ctl, so the 16 delays on each reach all eight
// phases of the strobe period.
reg [15:0] force_n [0:3];
reg [3:0]  force_watch = 0, force_next = 0;
reg [7:0]  force_phases = 0;
integer    force_meets = 0;
integer    since_strobe [0:3];
integer    force_phase [0:3];

wire [3:0] force_seen = {1'b0,
                         dut.paths[2].cap.cmd_seen && dut.paths[2].cap.cmd_got[15],
                         dut.paths[1].cap.cmd_seen && dut.paths[1].cap.cmd_got[15], 1'b0};

always @(posedge clk_cxl) begin : force_monitor
    integer t;
    for (t = 1; t < 3; t = t + 1) begin
        if (force_watch[t] && force_seen[t]) begin
            force_watch[t] = 0;
            force_phase[t] = cap_strobe[t] ? 0 : since_strobe[t];
            force_phases[force_phase[t]] = 1'b1;
            if (cap_strobe[t]) begin
                force_n[t]  = cap_rx[t*32 + 16 +: 16];
                force_meets = force_meets + 1;
            end else
                force_next[t] = 1;
        end else if (force_next[t] && cap_strobe[t]) begin
            force_n[t]    = cap_rx[t*32 + 16 +: 16];
            force_next[t] = 0;
        end
        since_strobe[t] = cap_strobe[t] ? 1 : since_strobe[t] + 1;
    end
end

// One forced capture: the last SCK rise of the FORCE write is held until
// four strobes and delay cycles have passed.
task force_capture(input integer p, input integer post, input integer delay);
    integer o;
    begin
        write_reg(path_reg(p, 16'h21), post);
        write_reg(path_reg(p, 16'h20), 32'h1);
        force_watch[p] = 1;
        fork
            begin
                hold_last = 1;
                write_reg(path_reg(p, 16'h20), 32'h2);
                hold_last = 0;
            end
            begin
                wait (sck_held);
                repeat (4) @(posedge cap_strobe[p]);
                repeat (delay) @(posedge clk_cxl);
                #100 release_last = 1;
            end
        join
        release_last = 0;
        wait_capture(p, 2'd3, "capture done after FORCE");
        check(!force_watch[p] && !force_next[p], "FORCE reached the recorder");
        trig_n[p] = force_n[p];
        check_samples(p, CAP_DEPTH - 16, 16, CAP_DEPTH - 1 - post, "last 16 samples of a forced capture");
        if (bad_samples != 0) begin
            $write("     path %0d, CAP_POST %0d, FORCE %0d cycles after a strobe, trigger sample %0d, offsets %0d to %0d hold",
                   p, post, force_phase[p], force_n[p], CAP_DEPTH - 16, CAP_DEPTH - 1);
            for (o = 0; o < 16; o = o + 1)
                $write(" %0d", burst_word[3*o][31:16]);
            $write("\n");
        end
    end
endtask

task test_capture_force;
`ifdef RELEASE_CONTROL
    $display("SKIP capture_force: the release control block drops the sample of a strobe that meets the FORCE command");
`else
    integer k, p, post, meet_path, meet_delay;
    begin
        @(posedge clk_cxl); #100 path_in_reset = 4'h0;

        // DELAY SWEEP
        meet_path = -1;
        meet_delay = 0;
        for (k = 0; k < (fault == "narrow_sweep" ? 8 : 32); k = k + 1) begin
            p = 1 + k / 16;
            force_capture(p, k % 7, k % 16);
            if (force_phase[p] == 0 && meet_path < 0) begin
                meet_path = p;
                meet_delay = k % 16;
            end
        end
        $display("FORCE: strobe phases %b reached, %0d commands met a strobe", force_phases, force_meets);
        check(force_phases == 8'hFF, "FORCE at every phase of the strobe");

        // Every CAP_POST with the command in a strobe cycle
        check(meet_path >= 0, "a FORCE met a strobe");
        if (meet_path >= 0)
            for (post = 0; post < 7; post = post + 1) begin
                force_capture(meet_path, post, meet_delay);
                check(force_phase[meet_path] == 0, "FORCE met a strobe again at the same delay");
            end
    end
`endif
endtask
