// Sample-by-sample compare of the guard against the model vectors.
`timescale 1ns / 1ps
module tb_guard;

    reg clk = 1'b0;
    always #4.069 clk = ~clk;

    reg          rst = 1'b1;
    reg          tick = 1'b0;
    reg  [31:0]  rx_sample = 32'd0;
    reg          tx_strobe = 1'b0;
    reg  [35:0]  residual = 36'd0;
    reg  [31:0]  reference = 32'd0;
    reg  [31:0]  tx_sample = 32'd0;
    reg  [15:0]  index = 16'd0;
    reg          rx_ready = 1'b0;
    reg          slip = 1'b0;
    reg          clock_lost = 1'b0;
    reg  [511:0] cfg = 512'd0;

    wire [15:0] gain;
    wire        mute, adapt, clear, mute_pin, alarm_pin;
    wire [8:0]  bulk_delay;
    wire [31:0] status, gain_now, isolation, event_index;

    guard dut (
        .clk(clk), .rst(rst), .tick(tick), .rx_sample(rx_sample), .tx_strobe(tx_strobe),
        .residual(residual), .reference(reference), .tx_sample(tx_sample), .index(index),
        .rx_ready(rx_ready), .slip(slip), .clock_lost(clock_lost), .cfg(cfg),
        .gain(gain), .mute(mute), .adapt(adapt), .clear(clear), .bulk_delay(bulk_delay),
        .mute_pin(mute_pin), .alarm_pin(alarm_pin), .status(status), .gain_now(gain_now),
        .isolation(isolation), .event_index(event_index)
    );

    // VECTORS
    integer fd, got, n, errors, cycle, sample_cycles;
    reg [3:0]   flags;
    reg [15:0]  v_index;
    reg [31:0]  v_d, v_x, v_tx;
    reg [35:0]  v_e;
    reg [31:0]  w0, w1, w4, w5, w6, w7, w8, w9;
    reg [15:0]  x_gain;
    reg [3:0]   x_control;
    reg [11:0]  x_bulk;
    reg [31:0]  x_status, x_iso, x_event;

    task check;
        begin
            if ({gain, alarm_pin, clear, adapt, mute, bulk_delay, status, isolation, event_index}
                !== {x_gain, x_control[3], x_control[2], x_control[1], x_control[0], x_bulk[8:0],
                     x_status, x_iso, x_event}) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR n=%0d gain %h/%h ctl %b%b%b%b/%b bulk %0d/%0d status %h/%h iso %h/%h event %h/%h",
                             n, gain, x_gain, alarm_pin, clear, adapt, mute, x_control,
                             bulk_delay, x_bulk, status, x_status, isolation, x_iso,
                             event_index, x_event);
            end
        end
    endtask

    // BLOCK RAM ACCESS
    // the guard reads its block RAM in cycles 3, 4 and 6 and writes it in
    // cycles 5 and 10, and declares read-during-write a don't-care
    always @(posedge clk)
        if (!rst && (dut.ph[5] || dut.ph[10] && dut.acc_we) && (dut.ph[3] || dut.ph[4] || dut.ph[6])) begin
            errors = errors + 1;
            $display("ERROR n=%0d block RAM read and write in one cycle", n);
        end

    // LAG SUM HOLD
    // the lag sum read in cycle 6 is added in cycle 8 straight from the block
    // RAM output, so no read may replace it in cycle 7
    reg [69:0] lag_word;

    always @(posedge clk)
        if (!rst) begin
            if (dut.ph[7])
                lag_word <= dut.est_q;
            if (dut.ph[8] && dut.est_q !== lag_word) begin
                errors = errors + 1;
                $display("ERROR n=%0d lag sum changed before its addition", n);
            end
        end

    // an extra read in cycle 7 only serves to show that the hold check fires
    initial
        if ($test$plusargs("late_read")) begin
            wait (!rst);
            forever begin
                @(negedge clk);
                if (dut.ph[7])
                    force dut.est_read = 1'b1;
                else
                    release dut.est_read;
            end
        end

    // CUT PICK
    // the exponent of cycle 2 converts the cut picked in cycle 1, which must be
    // the cut that phase 2 takes
    always @(posedge clk)
        if (!rst && dut.ph[2] && dut.p1_seq != 2'd0 && dut.n_gain_src == 3'd2
                && !(dut.n_cause == 4'd1 && dut.pick_iso || dut.n_cause == 4'd4 && dut.pick_sat
                     || dut.n_cause == 4'd8 && dut.pick_tx)) begin
            errors = errors + 1;
            $display("ERROR n=%0d cut of cause %0d converted from another pick", n, dut.n_cause);
        end

    // a wrong pick only serves to show that the pick check fires
    initial
        if ($test$plusargs("no_iso_pick")) begin
            wait (!rst);
            force dut.pick_iso_now = 1'b0;
        end

    initial begin
        // a shorter sample only serves to show that the access check fires
        if (!$value$plusargs("sample_cycles=%d", sample_cycles))
            sample_cycles = 8;
        errors = 0;
        n = 0;
        fd = $fopen("vectors.hex", "r");
        if (fd == 0) begin
            $display("FAIL no vectors.hex");
            $finish;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        while (!$feof(fd)) begin
            got = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                          flags, v_index, v_d, v_e, v_x, v_tx, w0, w1, w4, w5, w6, w7, w8, w9,
                          x_gain, x_control, x_bulk, x_status, x_iso, x_event);
            if (got != 20) begin
                $display("FAIL unparsed line at sample %0d (%0d fields)", n, got);
                $finish;
            end
            cfg = 512'd0;
            cfg[0*32 +: 32] = w0;
            cfg[1*32 +: 32] = w1;
            cfg[4*32 +: 32] = w4;
            cfg[5*32 +: 32] = w5;
            cfg[6*32 +: 32] = w6;
            cfg[7*32 +: 32] = w7;
            cfg[8*32 +: 32] = w8;
            cfg[9*32 +: 32] = w9;
            if (flags[0]) begin
                rst = 1'b1;
                repeat (3) @(negedge clk);
                rst = 1'b0;
                @(negedge clk);
            end

            // one sample of eight cycles, tick then tx_strobe four cycles later
            for (cycle = 0; cycle < sample_cycles; cycle = cycle + 1) begin
                tick       = cycle == 0;
                rx_sample  = v_d;
                clock_lost = flags[3] && cycle <= 4;
                slip       = flags[2] && cycle == 1;
                tx_strobe  = cycle == 4;
                if (cycle == 4) begin
                    residual  = v_e;
                    reference = v_x;
                    tx_sample = v_tx;
                    index     = v_index;
                    rx_ready  = flags[1];
                end
                @(negedge clk);
            end
            tick = 1'b0;
            check;
            if (^{gain, mute, adapt, clear, bulk_delay, mute_pin, alarm_pin} === 1'bx) begin
                errors = errors + 1;
                $display("ERROR n=%0d unknown control output", n);
            end
            n = n + 1;
        end
        $fclose(fd);
        if (n == 0)
            $display("FAIL no samples");
        else if (errors)
            $display("FAIL %0d of %0d samples differ", errors, n);
        else
            $display("PASS %0d samples", n);
        $finish;
    end

endmodule
