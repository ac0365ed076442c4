`timescale 1ns/1fs
// Receive port driver with its own drifting clock
module lvds_source #(
    parameter integer PORT  = 0,
    parameter integer DEPTH = 1 << 19
) (
    output reg       clk,
    output reg       frame,
    output reg [1:0] data
);

`include "stamp.vh"

    localparam real TWO_PI = 6.283185307179586;

    // SETTINGS FROM THE TESTBENCH
    real    period        = 1000.0 / 122.88;   // set to the measured clk_cxl period
    real    phase_ns      = 0.0;     // start offset
    real    ppm           = 0.0;     // positive runs fast
    integer ppm_until     = -1;      // sample index where the offset ends
    real    wander_ns     = 0.0;     // peak of the sine wander
    real    wander_us     = 100.0;   // wander period
    integer running       = 0;
    integer stall_request = 0;       // clock held for this many cycles
    integer error_request = 0;       // corrupt the frame lane of one sample
    integer log_fd        = 0;

    reg [31:0] stream [0:DEPTH-1];
    reg [31:0] sent   [0:DEPTH-1];   // every word put on the pins
    integer    length = 0;
    integer    next   = 0;           // index of the next sample sent
    integer    stalls = 0;

    function real wander(input real t);
        if (wander_ns == 0.0)
            wander = 0.0;
        else
            wander = wander_ns * $sin(TWO_PI * t / (wander_us * 1000.0));
    endfunction

    task load(input string path, input integer count);
        begin
            $readmemh(path, stream, 0, count - 1);
            length = count;
            next   = 0;
        end
    endtask

    // CLOSED LOOP
    // In closed-loop mode the stream holds the wanted signal, and every word
    // adds the echo of the transmit frames of earlier receive samples:
    //   d(j) = sat16(s(j) + round(sum_k h_k y(j - D - k) / 2**15))
    // where y(i) is the frame that carried the output for receive sample i
    // (zero for samples that were never processed) and D is echo_delay. The
    // testbench hands each frame over once the sink has read its last bit.
    localparam integer ECHO_TAPS = 24;

    integer    echo_delay   = -1;        // -1 open loop
    integer    first_pin    = -1;        // receive sample of the first tick
    integer    blind_until  = -1;        // newest sample read as zero before the first tick
    integer    early        = 0;
    integer    echo_uses    = 0;
    real       least_margin = 1.0e9;
    reg [35:0] taps [0:ECHO_TAPS-1];     // {re, im}, 18 bits each, 2**-15
    reg [31:0] frames [0:DEPTH-1];
    real       left_at [0:DEPTH-1];      // 0 while the frame is still on its way

    function integer saturate16(input longint value);
        saturate16 = (value > 32767) ? 32767 : (value < -32768) ? -32768 : value;
    endfunction

    task closed_word(input integer j, output reg [31:0] value);
        longint acc_re, acc_im, tap_re, tap_im, frame_re, frame_im, re, im;
        integer k, i;
        real    margin;
        begin
            acc_re = 0;
            acc_im = 0;
            for (k = 0; k < ECHO_TAPS; k = k + 1) begin
                i = j - echo_delay - k;

                // Before the first tick it is not known which samples the
                // path will process. Those read as zero, and the first tick
                // checks that none of them was processed after all.
                if (i >= 0 && first_pin < 0) begin
                    if (i > blind_until)
                        blind_until = i;
                end else if (first_pin >= 0 && i >= first_pin && left_at[i] == 0.0) begin
                    early = early + 1;
                    if (early <= 5 && log_fd != 0)
                        $fdisplay(log_fd, "X %0.0f echo_needed_before_sent %0d %0d", stamp(0), i, j);
                end else if (first_pin >= 0 && i >= first_pin) begin
                    tap_re   = longint'($signed(taps[k][35:18]));
                    tap_im   = longint'($signed(taps[k][17:0]));
                    frame_re = longint'($signed(frames[i][31:16]));
                    frame_im = longint'($signed(frames[i][15:0]));
                    acc_re   = acc_re + tap_re * frame_re - tap_im * frame_im;
                    acc_im   = acc_im + tap_re * frame_im + tap_im * frame_re;
                    if (k == 0) begin
                        margin = $realtime - left_at[i];
                        if (margin < least_margin)
                            least_margin = margin;
                        echo_uses = echo_uses + 1;
                    end
                end
            end

            re = longint'($signed(stream[j][31:16])) + ((acc_re + 64'sd16384) >>> 15);
            im = longint'($signed(stream[j][15:0])) + ((acc_im + 64'sd16384) >>> 15);
            value = {16'(saturate16(re)), 16'(saturate16(im))};
        end
    endtask

    // CLOCK AND DATA
    // Data changes half way between clock edges, so every edge sits in the
    // middle of its eye whatever the drift.
    real    edge_time, nominal, step, wander_last, wander_now;
    integer cycle, bit_pos, hold;
    reg [31:0] word;
    reg [31:0] filler = 32'h1 + PORT;
    reg        frame_bad;

    initial begin
        clk   = 1'b0;
        frame = 1'b0;
        data  = 2'b00;
        wait (running);
        #(phase_ns);
        edge_time   = $realtime;
        nominal     = $realtime;
        wander_last = wander(edge_time);
        forever begin
            // A stopped clock restarts on its old phase grid, so the rejoin
            // can be held to the latency of the first lock.
            if (!running) begin
                clk = 1'b0;
                wait (running);
                while (edge_time < $realtime) begin
                    edge_time = edge_time + period;
                    nominal   = nominal + period;
                end
                #(edge_time - $realtime);
            end
            // past the stream end, a filler that cannot be mistaken for a repeat
            filler    = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
            word      = (next < length) ? stream[next] : filler;
            if (ppm_until >= 0 && next >= ppm_until)
                ppm = 0.0;
            frame_bad = (error_request != 0);
            if (frame_bad)
                error_request = 0;
            if (frame_bad && log_fd != 0)
                $fdisplay(log_fd, "E %0.0f frame_error %0d", edge_time * 1000.0, next);

            for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
                if (stall_request > 0) begin
                    hold = stall_request;
                    stall_request = 0;
                    stalls = stalls + 1;
                    if (log_fd != 0)
                        $fdisplay(log_fd, "E %0.0f stall %0d", edge_time * 1000.0, hold);
                    #(hold * period);
                    edge_time = edge_time + hold * period;
                end

                // rising edge bits, then falling edge bits
                for (bit_pos = 0; bit_pos < 2; bit_pos = bit_pos + 1) begin
                    step       = period / 2.0 * (1.0 - ppm * 1.0e-6);
                    wander_now = wander(edge_time + step);
                    #((edge_time + step / 2.0) - $realtime);
                    // the echo is taken when the first bit goes out
                    if (cycle == 0 && bit_pos == 0 && echo_delay >= 0) begin
                        if (next < length)
                            closed_word(next, word);
                        else if (log_fd != 0)
                            $fdisplay(log_fd, "X %0.0f wanted_stream_ended %0d", stamp(0), next);
                    end
                    if (cycle == 0 && bit_pos == 0)
                        sent[next] = word;
                    data[0] = word[31 - 4 * cycle - 2 * bit_pos];
                    data[1] = word[30 - 4 * cycle - 2 * bit_pos];
                    frame   = (cycle < 4) ^ (frame_bad && cycle == 4);
                    if (cycle == 0 && bit_pos == 0) begin
                        if (log_fd != 0)
                            $fdisplay(log_fd, "R %0.0f %0d %08h %0.0f", stamp(0),
                                      next, word, (edge_time - nominal) * 1000.0);
                        next = next + 1;
                    end
                    edge_time = edge_time + step + (wander_now - wander_last);
                    wander_last = wander_now;
                    nominal = nominal + period / 2.0;
                    #(edge_time - $realtime);
                    clk = ~clk;
                end
            end
        end
    end

endmodule
