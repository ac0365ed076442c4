// Self-checking testbench of tx_port: data, frame, mute, missing strobes and latency.
`timescale 1ns / 1ps

module tb_tx_port;

    localparam real T = 8.138020833;

    // CLOCKS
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

    integer cycle_count = 0;
    always @(posedge clk_cxl) cycle_count <= cycle_count + 1;

    // DEVICE
    reg         rst = 1'b1;
    reg         tx_strobe = 1'b0;
    reg  [31:0] tx_sample = 32'd0;
    reg         mute = 1'b0;
    wire        tx_clk, tx_frame;
    wire [1:0]  tx_data;

    tx_port dut (
        .clk_cxl(clk_cxl), .clk_txfwd(clk_txfwd), .rst(rst),
        .tx_strobe(tx_strobe), .tx_sample(tx_sample), .mute(mute),
        .tx_clk_pin(tx_clk), .tx_frame_pin(tx_frame), .tx_data_pin(tx_data)
    );

    // SOURCE AND SCOREBOARD
    reg  [31:0] expected [0:1023];
    real        strobe_time [0:1023];
    integer     sent = 0;
    integer     checked = 0;
    integer     zeros = 0;
    integer     errors = 0;
    integer     plant_flip = 0;
    reg         strobing = 1'b1;

    always @(posedge clk_cxl) begin
        tx_strobe <= 1'b0;
        if (!rst && strobing && cycle_count % 8 == 0) begin
            tx_strobe <= 1'b1;
            tx_sample <= $random;
        end
    end

    always @(posedge clk_cxl)
        if (tx_strobe) begin
            expected[sent % 1024]    = mute ? 32'd0 : tx_sample;
            strobe_time[sent % 1024] = $realtime;
            if (plant_flip && sent == 100)
                expected[sent % 1024] = expected[sent % 1024] ^ 32'h0001_0000;
            sent = sent + 1;
        end

    // RECEIVER
    // Samples the pins on both forwarded clock edges, as the far transceiver does.
    reg  [31:0] shift = 32'd0;
    reg  [1:0]  rise_bits;
    reg         rise_frame;
    reg  [3:0]  frame_history = 4'd0;
    integer     nibble = 0;
    real        first_bit_time = 0.0;
    real        latency_first = -1.0;
    real        latency;

    always @(posedge tx_clk) begin
        rise_bits  = tx_data;
        rise_frame = tx_frame;
    end

    always @(negedge tx_clk) begin
        if (!rst && tx_frame !== rise_frame) begin
            $display("%t ERROR frame changed inside a bit", $realtime);
            errors = errors + 1;
        end
        if (rise_frame && frame_history[0] == 1'b0) begin
            nibble = 0;
            first_bit_time = $realtime - T / 2.0;
        end
        frame_history = {frame_history[2:0], rise_frame};
        shift = {shift[27:0], rise_bits[0], rise_bits[1], tx_data[0], tx_data[1]};
        nibble = nibble + 1;
        if (nibble == 8 && !rst) begin
            if (checked < sent && first_bit_time > strobe_time[checked % 1024]) begin
                if (shift !== expected[checked % 1024]) begin
                    $display("%t ERROR sample %0d is %h, expected %h", $realtime, checked, shift, expected[checked % 1024]);
                    errors = errors + 1;
                end
                latency = first_bit_time - strobe_time[checked % 1024];
                if (latency_first < 0.0)
                    latency_first = latency;
                else if (latency > latency_first + 0.1 || latency < latency_first - 0.1) begin
                    $display("%t ERROR latency %f, first %f", $realtime, latency, latency_first);
                    errors = errors + 1;
                end
                checked = checked + 1;
            end else if (shift !== 32'd0) begin
                $display("%t ERROR free-running sample %h is not zero", $realtime, shift);
                errors = errors + 1;
            end else
                zeros = zeros + 1;
        end
    end

    // Clock must keep running
    real last_clock = 0.0;
    always @(posedge tx_clk) last_clock = $realtime;

    task check_clock;
        if (!rst && $realtime - last_clock > 2.0 * T) begin
            $display("%t ERROR forwarded clock stopped", $realtime);
            errors = errors + 1;
        end
    endtask

    // SEQUENCE
    initial begin
        if (!$value$plusargs("plant_flip=%d", plant_flip))
            plant_flip = 0;
        repeat (20) @(posedge clk_cxl);
        rst = 1'b0;
        repeat (8 * 200) @(posedge clk_cxl);
        check_clock;

        mute = 1'b1;
        repeat (8 * 50) @(posedge clk_cxl);
        check_clock;
        mute = 1'b0;
        repeat (8 * 50) @(posedge clk_cxl);

        // Strobes stop, frame and clock keep running with zeros
        @(posedge clk_cxl);
        while (cycle_count % 8 != 2) @(posedge clk_cxl);
        strobing = 1'b0;
        repeat (8 * 44) @(posedge clk_cxl);
        check_clock;
        if (zeros < 30) begin
            $display("%t ERROR only %0d free-running frames", $realtime, zeros);
            errors = errors + 1;
        end
        while (cycle_count % 8 != 2) @(posedge clk_cxl);
        strobing = 1'b1;
        repeat (8 * 104) @(posedge clk_cxl);

        // Reset in traffic, the forwarded clock keeps running through it
        while (cycle_count % 8 != 2) @(posedge clk_cxl);
        strobing = 1'b0;
        repeat (8 * 4) @(posedge clk_cxl);
        rst = 1'b1;
        repeat (40) @(posedge clk_cxl);
        if ($realtime - last_clock > 2.0 * T) begin
            $display("%t ERROR forwarded clock stopped in reset", $realtime);
            errors = errors + 1;
        end
        rst = 1'b0;
        repeat (8 * 10) @(posedge clk_cxl);
        while (cycle_count % 8 != 2) @(posedge clk_cxl);
        strobing = 1'b1;
        repeat (8 * 100) @(posedge clk_cxl);
        check_clock;

        $display("strobe to first bit at the pins: %f ns (%0.2f cycles)", latency_first, latency_first / T);
        $display("%0d samples sent, %0d checked, %0d zero frames, %0d errors", sent, checked, zeros, errors);
        if (errors == 0 && checked > 300)
            $display("PASS tb_tx_port");
        else
            $display("FAIL tb_tx_port");
        $finish;
    end

endmodule
