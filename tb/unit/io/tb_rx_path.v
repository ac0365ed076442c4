// Self-checking testbench of rx_path: arrival phases, resets, drift and clock stops.
`timescale 1ns / 1ps

module tb_rx_path;

    localparam real T = 8.138020833;         // clk_cxl period, ns

    // CLOCKS
    // Edges are placed at absolute times so that the two clocks never drift
    // apart by rounding. clk_cxl rises at 0 and clk_txfwd a quarter later.
    reg clk_cxl = 1'b1, clk_txfwd = 1'b0;
    integer half_count = 0;
    integer fwd_count = 0;

    initial forever begin
        half_count = half_count + 1;
        #(half_count * T / 2.0 - $realtime) clk_cxl = ~clk_cxl;
    end

    initial forever begin
        #(T / 4.0 + fwd_count * T / 2.0 - $realtime) clk_txfwd = ~clk_txfwd;
        fwd_count = fwd_count + 1;
    end

    // DEVICE
    wire        rx_clk, rx_frame;
    wire [1:0]  rx_data;
    reg         rst_cxl = 1'b1;
    reg  [31:0] align_cfg = 32'd0;
    wire        tick, rx_ready, slip, clock_lost, restart;
    wire [31:0] rx_sample, align_status, slip_count;

    // PATH RESET
    // Stand-in for the path reset of clock_reset: asserted at once by the
    // receive-side reset, a clock loss or a restart, released two cycles later.
    reg  [1:0] path_release = 2'b11;
    reg        lost_seen = 1'b0;
    wire       path_hold = rst_cxl || lost_seen || restart;
    wire       path_in_reset = path_release[1];

    always @(posedge clk_cxl)
        lost_seen <= clock_lost;

    always @(posedge clk_cxl or posedge path_hold)
        if (path_hold)
            path_release <= 2'b11;
        else
            path_release <= {path_release[0], 1'b0};

    rx_source #(.PERIOD(T)) source (.clk(rx_clk), .frame(rx_frame), .data(rx_data));

    rx_path dut (
        .rx_clk_pin(rx_clk), .rx_frame_pin(rx_frame), .rx_data_pin(rx_data),
        .clk_cxl(clk_cxl), .clk_txfwd(clk_txfwd), .rst_cxl(rst_cxl), .path_reset(path_in_reset),
        .tick(tick), .rx_sample(rx_sample), .rx_ready(rx_ready), .slip(slip),
        .clock_lost(clock_lost), .restart(restart), .slip_count(slip_count),
        .align_status(align_status), .align_cfg(align_cfg)
    );

    // TICK SPACING
    // Outside the path reset every tick must follow the one before by exactly
    // eight cycles. plant_short adds one tick three cycles after a real one.
    integer plant_short = 0;
    integer since_tick = -1;
    integer short_ticks = 0;
    integer restarts = 0;
    reg     restart_last = 1'b0;
    reg     planted = 1'b0;
    reg     tick_seen;

    always @(posedge clk_cxl) begin
        tick_seen = tick || (plant_short && !planted && rx_ready && since_tick == 3);
        if (tick_seen && !tick)
            planted = 1'b1;
        if (path_in_reset)
            since_tick = -1;
        else if (tick_seen) begin
            if (since_tick != -1 && since_tick != 8) begin
                $display("%t ERROR tick %0d cycles after the one before", $realtime, since_tick);
                short_ticks = short_ticks + 1;
            end
            since_tick = 1;
        end else if (since_tick != -1)
            since_tick = since_tick + 1;

        if (restart && !restart_last)
            restarts = restarts + 1;
        restart_last = restart;
    end

    // STREAM CHECKER
    integer errors = 0;
    integer slips = 0;
    integer ticks = 0;
    integer released = 0;
    reg     have_last = 1'b0;
    reg [15:0] last_number;
    real    latency_now = 0.0;
    real    latency_first = 0.0;
    real    phase_first = 0.0;
    reg     fresh = 1'b1;
    real    last_tick_time = 0.0;
    reg     expect_lost = 1'b0;

    always @(posedge clk_cxl) begin
        if (slip)
            slips = slips + 1;

        if (tick) begin
            ticks = ticks + 1;
            if (last_tick_time != 0.0 && rx_ready && have_last &&
                ($realtime - last_tick_time) > T * 8.5) begin
                $display("%t ERROR tick spacing %f", $realtime, $realtime - last_tick_time);
                errors = errors + 1;
            end
            last_tick_time = $realtime;
        end

        if (tick && rx_ready) begin
            released = released + 1;
            if (rx_sample[15:0] !== ~rx_sample[31:16]) begin
                $display("%t ERROR corrupt sample %h", $realtime, rx_sample);
                errors = errors + 1;
            end
            if (have_last && rx_sample[31:16] !== last_number + 1'b1) begin
                $display("%t ERROR sample %0d follows %0d", $realtime, rx_sample[31:16], last_number);
                errors = errors + 1;
            end
            latency_now = $realtime - source.start_time[rx_sample[31:16]];
            // The phase is taken from the sample's own start, because the
            // source may drift by most of a nanosecond while it is in the buffer.
            if (fresh) begin
                latency_first = latency_now;
                phase_first   = source.start_time[rx_sample[31:16]] -
                                T * $floor(source.start_time[rx_sample[31:16]] / T);
                fresh = 1'b0;
            end
            last_number = rx_sample[31:16];
            have_last   = 1'b1;
        end

        if (!rx_ready || slip) begin
            have_last = 1'b0;
            fresh     = 1'b1;
        end

        if (clock_lost && source.running && !expect_lost) begin
            $display("%t ERROR false clock loss", $realtime);
            errors = errors + 1;
            expect_lost = 1'b1;
        end
    end

    // COMMON TASKS
    task cycles(input integer n);
        repeat (n) @(posedge clk_cxl);
    endtask

    task path_reset;
        begin
            @(posedge clk_cxl) rst_cxl <= 1'b1;
            cycles(10);
            @(posedge clk_cxl) rst_cxl <= 1'b0;
        end
    endtask

    task wait_ready(input integer limit, output real latency);
        integer n;
        begin
            n = 0;
            while (!(rx_ready && tick && !fresh) && n < limit) begin
                @(posedge clk_cxl);
                n = n + 1;
            end
            if (n >= limit) begin
                $display("%t ERROR no alignment within %0d cycles", $realtime, limit);
                errors = errors + 1;
            end
            latency = latency_first;
        end
    endtask

    // Latency expected at another phase of the same cycle grid: an arrival
    // later by a fraction of a cycle is released after the same tick.
    function real expected_at(input real reference, input real reference_phase, input real phase);
        real delta;
        begin
            delta = phase - reference_phase;
            delta = delta - T * $floor(delta / T + 0.5);
            expected_at = reference - delta;
        end
    endfunction

    task check_same(input [8*40-1:0] what, input real reference, input real measured);
        if (measured - reference > 1.0 || reference - measured > 1.0) begin
            $display("%t ERROR %0s latency %f ns, expected %f ns", $realtime, what, measured, reference);
            errors = errors + 1;
        end else
            $display("%t   %0s latency %f ns (%0.2f cycles), status %h", $realtime, what, measured, measured / T, align_status);
    endtask

    // Aligns at one arrival phase, then resets the path repeatedly.
    real reference_phase;

    task phase_case(input real degrees, input integer resets, output real reference);
        real latency;
        integer r;
        begin
            source.phase_target = degrees / 360.0 * T;
            source.phase_now    = source.phase_target;
            path_reset;
            wait_ready(4000, reference);
            reference_phase = phase_first;
            $display("%t phase %0.1f deg: latency %f ns (%0.2f cycles), status %h",
                     $realtime, degrees, reference, reference / T, align_status);
            for (r = 0; r < resets; r = r + 1) begin
                cycles(200 + 37 * r);
                path_reset;
                wait_ready(4000, latency);
                check_same("after reset", expected_at(reference, reference_phase, phase_first), latency);
            end
        end
    endtask

    task drift_to(input real target, input real step);
        begin
            source.drift_step   = step;
            source.phase_target = target;
            while (source.phase_now != source.phase_target)
                cycles(64);
            cycles(2000);
        end
    endtask

    // SEQUENCE
    real reference, latency, phase0, stop_time;
    integer slips_before, restarts_before, slips_since_reset;
    integer plant_drop;

    task check_restarts(input [8*32-1:0] what, input integer expected);
        if (restarts - restarts_before != expected) begin
            $display("%t ERROR %0s gave %0d restarts, expected %0d", $realtime, what,
                     restarts - restarts_before, expected);
            errors = errors + 1;
        end
    endtask

    task check_slip_count;
        if (slip_count !== slips - slips_since_reset) begin
            $display("%t ERROR SLIP_COUNT %0d, %0d slips since the reset of the receive side",
                     $realtime, slip_count, slips - slips_since_reset);
            errors = errors + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("plant_drop=%d", plant_drop))
            plant_drop = 0;
        if (!$value$plusargs("plant_short=%d", plant_short))
            plant_short = 0;
        if (!$value$plusargs("seed=%d", source.seed))
            source.seed = 7;
        source.jitter = 0.25;

        // Arrival phases that a two-phase detector cannot tell apart
        phase_case(100.0, 5, reference);
        phase_case(350.0, 5, reference);

        // Phases around coincidence with each sampling edge
        phase_case(0.0, 3, reference);
        phase_case(2.0, 3, reference);
        phase_case(358.0, 3, reference);
        phase_case(90.0, 3, reference);
        phase_case(180.0, 3, reference);
        phase_case(272.0, 3, reference);

        // Planted fault, the checker must report it
        if (plant_drop) begin
            source.skip_next = 1'b1;
            cycles(400);
        end

        // Wander inside the tolerance
        phase_case(100.0, 0, reference);
        phase0 = source.phase_now;
        slips_since_reset = slips;
        restarts_before = restarts;
        slips_before = slips;
        drift_to(phase0 - 13.0 * T, 0.02);
        drift_to(phase0, 0.02);
        drift_to(phase0 + 12.0 * T, 0.02);
        drift_to(phase0, 0.02);
        if (slips != slips_before) begin
            $display("%t ERROR %0d slips inside the wander tolerance", $realtime, slips - slips_before);
            errors = errors + 1;
        end else
            $display("%t wander -13 to +12 cycles: no slip, %0d samples in order", $realtime, released);
        check_restarts("wander inside the tolerance", 0);

        // Early wander beyond the tolerance, relock with the tick moved
        slips_before = slips;
        restarts_before = restarts;
        drift_to(phase0 - 17.0 * T, 0.02);
        wait_ready(4000, latency);
        if (slips - slips_before != 1) begin
            $display("%t ERROR early wander gave %0d slips, expected 1", $realtime, slips - slips_before);
            errors = errors + 1;
        end
        check_same("rejoin after early slip", expected_at(reference, reference_phase, phase_first), latency);
        check_restarts("early slip", 1);
        check_slip_count;

        // Late wander beyond the tolerance
        slips_before = slips;
        restarts_before = restarts;
        drift_to(phase0 - 1.0 * T, 0.02);
        wait_ready(4000, latency);
        if (slips - slips_before != 1) begin
            $display("%t ERROR late wander gave %0d slips, expected 1", $realtime, slips - slips_before);
            errors = errors + 1;
        end
        check_same("rejoin after late slip", expected_at(reference, reference_phase, phase_first), latency);
        check_restarts("late slip", 1);
        check_slip_count;
        $display("%t %0d restarts, SLIP_COUNT %0d", $realtime, restarts, slip_count);

        // Receive clock stopped and restarted
        cycles(300);
        slips_before = slips;
        source.running = 1'b0;
        expect_lost = 1'b1;
        stop_time = $realtime;
        while (!clock_lost) @(posedge clk_cxl);
        $display("%t clock loss after %0.1f cycles", $realtime, ($realtime - stop_time) / T);
        if ($realtime - stop_time > 40.0 * T) begin
            $display("%t ERROR clock loss took %0.1f cycles", $realtime, ($realtime - stop_time) / T);
            errors = errors + 1;
        end
        if (rx_ready) begin
            $display("%t ERROR still ready after clock loss", $realtime);
            errors = errors + 1;
        end
        cycles(3000);
        restarts_before = restarts;
        source.running = 1'b1;
        while (clock_lost) @(posedge clk_cxl);
        expect_lost = 1'b0;
        wait_ready(4000, latency);
        check_same("rejoin after clock stop", expected_at(reference, reference_phase, phase_first), latency);
        check_restarts("rejoin after a clock stop", 0);
        check_slip_count;
        if (slips != slips_before) begin
            $display("%t ERROR clock stop counted as %0d slips", $realtime, slips - slips_before);
            errors = errors + 1;
        end

        // Frame error while aligned, relock on the same tick
        cycles(300);
        slips_before = slips;
        restarts_before = restarts;
        source.frame_fault = 1'b1;
        cycles(100);
        wait_ready(4000, latency);
        if (slips - slips_before != 1) begin
            $display("%t ERROR frame error gave %0d slips, expected 1", $realtime, slips - slips_before);
            errors = errors + 1;
        end
        check_same("rejoin after a frame error", expected_at(reference, reference_phase, phase_first), latency);
        check_restarts("frame error", 0);
        check_slip_count;

        // Setting written in the first cycle after a reset ends
        @(posedge clk_cxl) rst_cxl <= 1'b1;
        cycles(10);
        @(posedge clk_cxl) begin
            rst_cxl   <= 1'b0;
            align_cfg <= 32'h7;                      // force the 270 degree wrap edge
        end
        wait_ready(4000, latency);
        if (align_status[7] !== 1'b1 || align_status[4:3] !== 2'd3) begin
            $display("%t ERROR forced wrap edge not taken, status %h", $realtime, align_status);
            errors = errors + 1;
        end else
            $display("%t   forced wrap edge latency %f ns, status %h", $realtime, latency, align_status);
        @(posedge clk_cxl) align_cfg <= 32'd0;
        path_reset;
        wait_ready(4000, latency);
        check_same("stored choice after a forced one", expected_at(reference, reference_phase, phase_first), latency);

        cycles(500);
        errors = errors + short_ticks;
        $display("%0d ticks, %0d samples released, %0d slips, %0d restarts, %0d ticks off the eight-cycle grid, %0d errors",
                 ticks, released, slips, restarts, short_ticks, errors);
        if (errors == 0)
            $display("PASS tb_rx_path");
        else
            $display("FAIL tb_rx_path");
        $finish;
    end

    initial begin
        #(4.0e6);
        $display("FAIL tb_rx_path time-out");
        $finish;
    end

endmodule
