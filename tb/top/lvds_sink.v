`timescale 1ns/1fs
// Transmit port receiver on the forwarded clock
module lvds_sink (
    input wire       clk,
    input wire       frame,
    input wire [1:0] data
);

`include "stamp.vh"

    integer log_fd  = 0;
    integer samples = 0;
    integer errors  = 0;

    real       frame_rise = 0.0;
    real       start_time = 0.0;     // rise of the frame that is being read
    reg [31:0] word;
    reg        fall_frame = 1'b0;
    integer    cycle = -1;           // -1 searching, 8 waiting for the next start

    task bad(input string what);
        begin
            if (log_fd != 0)
                $fdisplay(log_fd, "X %0.0f %0s %0d", stamp(0), what, cycle);
            errors = errors + 1;
            cycle  = -1;
        end
    endtask

    always @(posedge frame)
        frame_rise = $realtime;

    // RISING EDGE
    always @(posedge clk) begin
        if (frame === 1'b1 && fall_frame === 1'b0) begin
            if (cycle > 0 && cycle < 8)
                bad("frame_short");
            cycle = 0;

            // A zero-width pulse on the frame lane later in the frame must not
            // move the start, so the rise is latched here.
            start_time = frame_rise;
        end else if (cycle == 8) begin
            bad("frame_long");
        end
        if (cycle >= 0) begin
            if (frame !== (cycle < 4)) begin
                bad("frame_shape");
            end else begin
                word[31 - 4 * cycle] = data[0];
                word[30 - 4 * cycle] = data[1];
            end
        end
    end

    // FALLING EDGE
    always @(negedge clk) begin
        fall_frame = frame;
        if (cycle >= 0 && cycle < 8) begin
            if (frame !== (cycle < 4)) begin
                bad("frame_shape");
            end else begin
                word[29 - 4 * cycle] = data[0];
                word[28 - 4 * cycle] = data[1];
                if (cycle == 7) begin
                    if (log_fd != 0)
                        $fdisplay(log_fd, "P %0.0f %08h", start_time * 1000.0, word);
                    samples = samples + 1;
                end
                cycle = cycle + 1;
            end
        end
    end

endmodule
