// Receive-port source with programmable phase, jitter, drift and stops.
`timescale 1ns / 1ps

module rx_source #(
    parameter real PERIOD = 8.138020833
) (
    output reg       clk,
    output reg       frame,
    output reg [1:0] data
);

    real    phase_now    = 0.0;              // ns after the clk_cxl rising edge
    real    phase_target = 0.0;
    real    drift_step   = 0.0;              // ns per cycle toward the target
    real    jitter       = 0.0;              // peak, ns
    reg     running      = 1'b1;
    reg     skip_next    = 1'b0;             // planted fault, drops one sample
    reg     frame_fault  = 1'b0;             // inverts the frame of the next sample
    reg     bad_frame    = 1'b0;
    integer seed         = 1;

    reg  [15:0] number   = 16'd0;            // sample number being sent
    real start_time [0:65535];               // pin time of cycle 0 of each sample

    integer cycle_count = 0;
    integer c = 0;
    reg [31:0] word;
    real t_rise, half, quarter;

    function real jitter_now(input integer dummy);
        integer r;
        begin
            r = $random(seed) % 1000;
            jitter_now = jitter * r / 1000.0;
        end
    endfunction

    task wait_until(input real t);
        if (t > $realtime) #(t - $realtime);
    endtask

    initial begin
        clk   = 1'b0;
        frame = 1'b0;
        data  = 2'b00;
        half    = PERIOD / 2.0;
        quarter = PERIOD / 4.0;
        word = {number, ~number};
        forever begin
            cycle_count = cycle_count + 1;
            if (phase_now < phase_target)
                phase_now = (phase_target - phase_now > drift_step) ? phase_now + drift_step : phase_target;
            else if (phase_now > phase_target)
                phase_now = (phase_now - phase_target > drift_step) ? phase_now - drift_step : phase_target;
            t_rise = cycle_count * PERIOD + phase_now + jitter_now(0);

            if (!running) begin
                c = 0;
                wait_until(t_rise + half);
            end else begin
                if (c == 0) begin
                    if (skip_next) begin
                        number    = number + 1'b1;
                        skip_next = 1'b0;
                    end
                    word = {number, ~number};
                    start_time[number] = t_rise;
                    bad_frame   = frame_fault;
                    frame_fault = 1'b0;
                end

                wait_until(t_rise - quarter);
                data  = {word[30 - 4 * c], word[31 - 4 * c]};
                frame = (c < 4) ^ bad_frame;
                wait_until(t_rise);
                clk = 1'b1;
                wait_until(t_rise + quarter);
                data = {word[28 - 4 * c], word[29 - 4 * c]};
                wait_until(t_rise + half);
                clk = 1'b0;

                if (c == 7) begin
                    c = 0;
                    number = number + 1'b1;
                end else
                    c = c + 1;
            end
        end
    end

endmodule
