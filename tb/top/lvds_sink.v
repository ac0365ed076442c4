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
    real       start_time = 0.0;     // start of the last frame read
    reg [31:0] word;                 // last frame read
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

    // FRAME SHAPE
    // Follows the frame lane from each rising edge and reports every frame
    // that is cut short, runs long or has the lane wrong in any half cycle.
    always @(posedge clk) begin
        if (frame === 1'b1 && fall_frame === 1'b0) begin
            if (cycle > 0 && cycle < 8)
                bad("frame_short");
            cycle = 0;
        end else if (cycle == 8) begin
            bad("frame_long");
        end
        if (cycle >= 0 && frame !== (cycle < 4))
            bad("frame_shape");
    end

    always @(negedge clk) begin
        fall_frame = frame;
        if (cycle >= 0 && cycle < 8) begin
            if (frame !== (cycle < 4))
                bad("frame_shape");
            else
                cycle = cycle + 1;
        end
    end

    // READING
    // A frame is read whenever the last eight cycles show the lane high on
    // the first four and low on the last four. A strobe that restarts the
    // serializer while the lane is high leaves no rising edge, and this still
    // reads its frame. Such a frame is dated a quarter cycle before its first
    // clock edge, where the lane would have risen.
    reg [15:0] lane = 16'h0;
    reg [31:0] bits = 32'h0;
    real       rise [0:7];
    integer    rises = 0;
    real       first_edge, quarter;

    always @(posedge clk) begin
        rise[rises % 8] = $realtime;
        rises = rises + 1;
        lane  = {lane[14:0], frame === 1'b1};
        bits  = {bits[29:0], data[0], data[1]};
    end

    always @(negedge clk) begin
        lane = {lane[14:0], frame === 1'b1};
        bits = {bits[29:0], data[0], data[1]};
        if (lane == 16'hff00 && rises >= 9) begin
            first_edge = rise[(rises - 8) % 8];
            quarter    = (rise[(rises - 1) % 8] - rise[(rises - 2) % 8]) / 4.0;
            if (frame_rise > first_edge - 2.0 * quarter && frame_rise <= first_edge)
                start_time = frame_rise;
            else
                start_time = first_edge - quarter;
            word = bits;
            if (log_fd != 0)
                $fdisplay(log_fd, "P %0.0f %08h", start_time * 1000.0, word);
            samples = samples + 1;
        end
    end

endmodule
