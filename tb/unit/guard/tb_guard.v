// Compares the guard's ports with the model vectors, cycle by cycle.
`timescale 1ns / 1ps
module tb_guard;

    parameter TAPS = 24;    // lags of the isolation estimate, set with -P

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

    guard #(.TAPS(TAPS)) dut (
        .clk(clk), .rst(rst), .tick(tick), .rx_sample(rx_sample), .tx_strobe(tx_strobe),
        .residual(residual), .reference(reference), .tx_sample(tx_sample), .index(index),
        .rx_ready(rx_ready), .slip(slip), .clock_lost(clock_lost), .cfg(cfg),
        .gain(gain), .mute(mute), .adapt(adapt), .clear(clear), .bulk_delay(bulk_delay),
        .mute_pin(mute_pin), .alarm_pin(alarm_pin), .status(status), .gain_now(gain_now),
        .isolation(isolation), .event_index(event_index)
    );

`ifdef GUARD_PROBES
    // Block RAM ports, estimate registers and plant targets come from one
    // file per RTL, so that the checks below hold no internal name.
`include "guard_probes.vh"
`endif

    // SETTINGS
    integer spacing;        // cycles from strobe to strobe, 0 mixes 8, 9, 11 and 12
    integer load_cycle;     // cycle after the strobe from which a row is compared
    integer corrupt_row;    // row whose expected gain is flipped in bit 0, -1 for none
    integer seed;

    // VECTORS
    integer     fd, got, rows;
    reg [3:0]   v_flags, v_activity;
    reg [15:0]  v_index;
    reg [31:0]  v_d, v_x, v_tx, v_timing;
    reg [35:0]  v_e, v_lag_re, v_lag_im;
    reg [31:0]  w0, w1, w4, w5, w6, w7, w8, w9;
    reg [15:0]  x_gain;
    reg [3:0]   x_control;
    reg [11:0]  x_bulk;
    reg [31:0]  x_status, x_iso, x_event;

    reg [7:0]   v_cycles, v_gap, v_reset_length;
    reg [3:0]   v_slip_at, v_lost_at;

    // RESULTS
    integer bad_rows, check_errors, shown_rows, cut_rows, cycle;
    reg     row_bad;

    // first mismatch of every output, and a count of rows with each
    reg [8*12-1:0] output_name [0:9];
    integer        output_bad [0:9];

    // the first error of every kind is printed, and a count of each at the end
    reg [8*64-1:0] kind_name [0:15];
    integer        kind_count [0:15];
    integer        kinds, kind;

    task check_error(input [8*64-1:0] what, input integer row);
        begin
            check_errors = check_errors + 1;
            kind = 0;
            while (kind < kinds && kind_name[kind] != what)
                kind = kind + 1;
            if (kind == kinds && kinds < 16) begin
                kind_name[kind] = what;
                kind_count[kind] = 0;
                kinds = kinds + 1;
            end
            if (kind < kinds) begin
                kind_count[kind] = kind_count[kind] + 1;
                if (kind_count[kind] == 1)
                    $display("ERROR n=%0d %0s (cycle %0d)", row, what, cycle);
            end
        end
    endtask

    // STROBES IN FLIGHT
    // Three strobes cover every cycle up to 14 after a strobe at the shortest
    // spacing. Slot 0 is the latest.
    integer     since [0:2];
    integer     slot_row [0:2];
    reg         slot_cut [0:2];       // a path reset came after the strobe
    reg [1:0]   slot_activity [0:2];  // [0] accumulated, [1] readout read
    reg [35:0]  slot_re [0:2], slot_im [0:2];
    reg [1:0]   slot_lag_written [0:2];
    reg         slot_history [0:2];
    reg [1:0]   slot_readout [0:2];
    integer     k;

    task strobe_slots;
        begin
            if (tx_strobe) begin
                for (k = 2; k > 0; k = k - 1) begin
                    since[k] = since[k - 1] + 1;
                    slot_row[k] = slot_row[k - 1];
                    slot_cut[k] = slot_cut[k - 1];
                    slot_activity[k] = slot_activity[k - 1];
                    slot_re[k] = slot_re[k - 1];
                    slot_im[k] = slot_im[k - 1];
                    slot_lag_written[k] = slot_lag_written[k - 1];
                    slot_history[k] = slot_history[k - 1];
                    slot_readout[k] = slot_readout[k - 1];
                end
                since[0] = 0;
                slot_row[0] = rows;
                slot_cut[0] = 1'b0;
                slot_activity[0] = v_activity[1:0];
                slot_re[0] = v_lag_re;
                slot_im[0] = v_lag_im;
                slot_lag_written[0] = 2'b00;
                slot_history[0] = 1'b0;
                slot_readout[0] = 2'b00;
            end else
                for (k = 0; k < 3; k = k + 1)
                    since[k] = since[k] + 1;
            if (rst)
                for (k = 0; k < 3; k = k + 1)
                    slot_cut[k] = 1'b1;
        end
    endtask

    // EXPECTED OUTPUTS
    // The row of sample n holds the controls of sample n + 1, which the step
    // of sample n - 1 decided, and the status words that go with them. They
    // are loaded at the end of cycle 3 after the strobe of sample n, so the
    // row is compared from cycle 4 on until cycle 3 after the next strobe.
    // That span holds the tick of sample n + 1 and the seven cycles after it.
    reg         next_valid, shown_valid, reset_window;
    integer     next_row, shown_row, shown_age;
    reg [15:0]  next_gain, shown_gain, next_index, shown_index;
    reg [3:0]   next_control, shown_control;
    reg [8:0]   next_bulk, shown_bulk;
    reg [31:0]  next_status, shown_status, next_iso, shown_iso, next_event, shown_event;

    // PIN AND RESET HISTORY
    reg [3:0]   lost_history;       // clock_lost of this and the last three cycles
    integer     rst_low, cfg_stable;
    integer     window_age;         // cycles since a path reset was asserted
    reg         rst_low_before, powered;
    reg [511:0] cfg_before;

    function [8:0] clamped_bulk(input [8:0] v);
        clamped_bulk = (v < 9'd9) ? 9'd9 : (v > 9'd480) ? 9'd480 : v;
    endfunction

    task compare_output(input integer id, input [31:0] expected, input [31:0] actual);
        begin
            if (actual !== expected) begin
                if (!row_bad) begin
                    bad_rows = bad_rows + 1;
                    row_bad = 1'b1;
                end
                output_bad[id] = output_bad[id] + 1;
                if (output_bad[id] == 1 || shown_row == corrupt_row)
                    $display("MISMATCH n=%0d index=%0d cycle=%0d %0s expected %h got %h",
                             shown_row, shown_index, shown_age + load_cycle,
                             output_name[id], expected, actual);
            end
        end
    endtask

    task compare_row;
        if ({gain, mute, adapt, clear, bulk_delay, alarm_pin, status, gain_now, isolation, event_index}
                !== {shown_gain, shown_control[0], shown_control[1], shown_control[2], shown_bulk,
                     shown_control[3], shown_status, 16'd0, shown_gain, shown_iso, shown_event}) begin
            compare_output(0, shown_gain, gain);
            compare_output(1, shown_control[0], mute);
            compare_output(2, shown_control[1], adapt);
            compare_output(3, shown_control[2], clear);
            compare_output(4, shown_bulk, bulk_delay);
            compare_output(5, shown_control[3], alarm_pin);
            compare_output(6, shown_status, status);
            compare_output(7, {16'd0, shown_gain}, gain_now);
            compare_output(8, shown_iso, isolation);
            compare_output(9, shown_event, event_index);
        end
    endtask

    // ONE CYCLE OF CHECKS
    // Runs one time step after the negedge at which the driver set the inputs
    // of the cycle, so that the outputs, and a reset the driver has just
    // asserted, have settled.
    task monitor;
        begin
            if (tx_strobe) begin
                next_valid = 1'b1;
                next_row = rows;
                next_index = v_index;
                next_gain = (rows == corrupt_row) ? x_gain ^ 16'd1 : x_gain;
                next_control = x_control;
                next_bulk = x_bulk[8:0];
                next_status = x_status;
                next_iso = x_iso;
                next_event = x_event;
            end
            strobe_slots;

            lost_history = {lost_history[2:0], clock_lost};
            cfg_stable = (cfg === cfg_before) ? cfg_stable + 1 : 0;
            cfg_before = cfg;

            // a path reset cuts the row waiting and the one shown
            if (rst) begin
                if (next_valid)
                    cut_rows = cut_rows + 1;
                next_valid = 1'b0;
                shown_valid = 1'b0;
                reset_window = 1'b1;
            end else if (next_valid && since[0] == load_cycle) begin
                shown_valid = 1'b1;
                shown_row = next_row;
                shown_index = next_index;
                shown_gain = next_gain;
                shown_control = next_control;
                shown_bulk = next_bulk;
                shown_status = next_status;
                shown_iso = next_iso;
                shown_event = next_event;
                shown_age = 0;
                row_bad = 1'b0;
                next_valid = 1'b0;
                reset_window = 1'b0;
                shown_rows = shown_rows + 1;
            end else if (shown_valid)
                shown_age = shown_age + 1;
            rst_low = rst ? 0 : rst_low + 1;
            powered = powered || !rst;
            window_age = (rst && rst_low_before) ? 0 : window_age + 1;
            rst_low_before = !rst;

            // no unknown output once the power-up reset has ended
            if (powered && ^{gain, mute, adapt, clear, bulk_delay, mute_pin, alarm_pin, status,
                               gain_now, isolation, event_index} === 1'bx)
                check_error("unknown output", shown_row);

            // rows, and the controls from a path reset to the first row
            if (shown_valid)
                compare_row;
            else if (reset_window && window_age > 0) begin
                if ({gain, mute, adapt, clear, alarm_pin, mute_pin} !== {16'd0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1})
                    check_error("control other than muted after a path reset", next_row);
                if (rst_low >= 3 && cfg_stable >= 3 && bulk_delay !== clamped_bulk(cfg[32 +: 9]))
                    check_error("bulk delay other than BULK_DELAY after a path reset", next_row);
            end

            // mute_pin takes clock_lost through the input register and the
            // pin's own register, and the mute control one cycle after its load
            if (!rst && lost_history[2] && mute_pin !== 1'b1)
                check_error("mute_pin late after clock_lost", shown_row);
            if (!rst && lost_history == 4'd0 && shown_valid && shown_age >= 1
                    && mute_pin !== shown_control[0])
                check_error("mute_pin other than the mute control", shown_row);

`ifdef GUARD_PROBES
            probe_checks;
`endif
        end
    endtask

`ifdef GUARD_PROBES
    // BLOCK RAM AND ESTIMATE CHECKS
    // Port A reads the readout parts in cycles 4 and 5, port B writes the
    // history in cycle 7 and the lag sum of the bank in progress in cycles
    // 12 (real) and 13 (imaginary). Read-during-write is a don't-care of the
    // memory, so one word must never be read and written in one cycle.
    reg rst_before;
    reg found;

    task probe_checks;
        begin
            // estimate registers known from the first edge in reset on
            if (rst_before && ^probe_estimate === 1'bx)
                check_error("unknown estimate register in or after reset", slot_row[0]);
            rst_before = rst;
            if (!rst)
                block_ram;
        end
    endtask

    task block_ram;
        begin
            if (probe_read === 1'bx || probe_write === 1'bx)
                check_error("unknown block RAM enable", slot_row[0]);
            if (probe_read === 1'b1 && probe_write === 1'b1 && probe_read_address === probe_write_address)
                check_error("block RAM read and write of one word", slot_row[0]);

            if (probe_write === 1'b1) begin
                found = 1'b0;
                if (since[0] == 7) begin
                    slot_history[0] = 1'b1;
                    found = 1'b1;
                end
                for (k = 0; k < 3; k = k + 1)
                    if (!found && (since[k] == 12 || since[k] == 13)) begin
                        found = 1'b1;
                        if (!slot_cut[k]) begin
                            if (!slot_activity[k][0])
                                check_error("lag sum written for a sample not accumulated", slot_row[k]);
                            else if (probe_write_data[34:0] !== (since[k] == 12 ? slot_re[k][34:0] : slot_im[k][34:0]))
                                check_error("lag sum written other than the model's", slot_row[k]);
                            if (since[k] == 12)
                                slot_lag_written[k][0] = 1'b1;
                            else
                                slot_lag_written[k][1] = 1'b1;
                        end
                    end
                if (!found)
                    check_error("block RAM write outside cycles 7, 12 and 13", slot_row[0]);
            end

            for (k = 0; k < 3; k = k + 1)
                if (!slot_cut[k]) begin
                    if (since[k] == 4 && probe_read === 1'b1)
                        slot_readout[k][0] = 1'b1;
                    if (since[k] == 5 && probe_read === 1'b1)
                        slot_readout[k][1] = 1'b1;
                    if (since[k] == 6 && slot_activity[k][1] && slot_readout[k] != 2'b11)
                        check_error("no readout read in cycles 4 and 5", slot_row[k]);
                    if (since[k] == 8 && !slot_history[k])
                        check_error("no history write in cycle 7", slot_row[k]);
                    if (since[k] == 14 && slot_activity[k][0] && slot_lag_written[k] != 2'b11)
                        check_error("accumulated sample without its lag sum writes", slot_row[k]);
                end
        end
    endtask

    // PLANTED FAULTS
    // Each only serves to show that its check fires.
    initial
        if ($test$plusargs("plant_x")) begin
            // a register of the estimate without its reset
            wait (rows > 100 && rst);
            force `GUARD_PLANT_UNRESET = 1'bx;
            wait (!rst);
            @(posedge clk);
            release `GUARD_PLANT_UNRESET;
        end

    initial
        if ($test$plusargs("plant_stop")) begin
            // an estimate that stops for good after its first restart
            wait (rows > 100 && `GUARD_PLANT_RESTART);
            force `GUARD_PLANT_ACCUMULATE = 1'b0;
        end

    initial
        if ($test$plusargs("plant_collide")) begin
            // a read address that follows the write address
            wait (!rst);
            force `GUARD_PLANT_READ_ADDRESS = probe_write_address;
        end
`endif

    initial
        if ($test$plusargs("plant_pin")) begin
            // mute_pin held low for the two cycles after a clock loss
            forever begin
                @(negedge clk);
                if (lost_history[0] || lost_history[1])
                    force dut.mute_pin = 1'b0;
                else
                    release dut.mute_pin;
            end
        end

    // DRIVER
    // A row takes the cycles from the one after the last strobe to its own
    // strobe, and its tick comes four cycles before the strobe. A reset row
    // asserts the path reset up to the cycle before the tick. Every input that
    // the guard takes at the tick or the strobe carries other values in the
    // other cycles, and the settings change in the cycle after a strobe.
    integer cycles, left, mixed;

    task step_cycle;
        begin
            #1 monitor;
            @(negedge clk);
            cycle = cycle + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("spacing=%d", spacing))
            spacing = 8;
        if (!$value$plusargs("load_cycle=%d", load_cycle))
            load_cycle = 4;
        if (!$value$plusargs("corrupt=%d", corrupt_row))
            corrupt_row = -1;
        seed = 7;
        bad_rows = 0;
        check_errors = 0;
        kinds = 0;
        shown_rows = 0;
        cut_rows = 0;
        rows = 0;
        cycle = 0;
        next_valid = 1'b0;
        shown_valid = 1'b0;
        reset_window = 1'b1;
        shown_row = 0;
        shown_index = 0;
        next_row = 0;
        row_bad = 1'b0;
        lost_history = 4'd0;
        rst_low = 0;
        window_age = 0;
        rst_low_before = 1'b1;
        powered = 1'b0;
        cfg_stable = 0;
        cfg_before = cfg;
`ifdef GUARD_PROBES
        rst_before = 1'b0;
`endif
        for (k = 0; k < 3; k = k + 1) begin
            since[k] = 1000;
            slot_row[k] = 0;
            slot_cut[k] = 1'b1;
        end
        output_name[0] = "gain";
        output_name[1] = "mute";
        output_name[2] = "adapt";
        output_name[3] = "clear";
        output_name[4] = "bulk_delay";
        output_name[5] = "alarm_pin";
        output_name[6] = "status";
        output_name[7] = "gain_now";
        output_name[8] = "isolation";
        output_name[9] = "event_index";
        for (k = 0; k < 10; k = k + 1)
            output_bad[k] = 0;

        fd = $fopen("vectors.hex", "r");
        if (fd == 0) begin
            $display("FAIL no vectors.hex");
            $finish;
        end

        // power-up reset
        rst = 1'b1;
        repeat (4) step_cycle;

        while (!$feof(fd)) begin
            got = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                          v_flags, v_index, v_d, v_e, v_x, v_tx, w0, w1, w4, w5, w6, w7, w8, w9,
                          x_gain, x_control, x_bulk, x_status, x_iso, x_event, v_timing,
                          v_activity, v_lag_re, v_lag_im);
            if (got != 24) begin
                $display("FAIL unparsed line at sample %0d (%0d fields)", rows, got);
                $finish;
            end

            {v_cycles, v_gap, v_reset_length, v_slip_at, v_lost_at} = v_timing;
            mixed = $random(seed);
            cycles = (spacing != 0) ? spacing : (mixed[1:0] == 2'd0) ? 8 : (mixed[1:0] == 2'd1) ? 9
                   : (mixed[1:0] == 2'd2) ? 11 : 12;
            cycles = v_flags[0] ? v_cycles : cycles + v_gap;
            if (rows == 0)
                cycles = 5;

            for (left = cycles - 1; left >= 0; left = left - 1) begin
                rst = v_flags[0] && left >= 5 && left < 5 + v_reset_length;
                cfg = 512'd0;
                cfg[0*32 +: 32] = w0;
                cfg[1*32 +: 32] = w1;
                cfg[4*32 +: 32] = w4;
                cfg[5*32 +: 32] = w5;
                cfg[6*32 +: 32] = w6;
                cfg[7*32 +: 32] = w7;
                cfg[8*32 +: 32] = w8;
                cfg[9*32 +: 32] = w9;
                tick       = left == 4;
                rx_sample  = (left == 4) ? v_d : ~v_d;
                tx_strobe  = left == 0;
                residual   = (left == 0) ? v_e : ~v_e;
                reference  = (left == 0) ? v_x : ~v_x;
                tx_sample  = (left == 0) ? v_tx : ~v_tx;
                index      = (left == 0) ? v_index : ~v_index;
                rx_ready   = (left == 0) ? v_flags[1] : !v_flags[1];
                slip       = v_flags[2] && left == v_slip_at;
                clock_lost = v_flags[3] && left == v_lost_at;
                step_cycle;
            end
            rows = rows + 1;
        end
        $fclose(fd);

        // the last row is shown and its block RAM cycles pass
        tick = 1'b0;
        tx_strobe = 1'b0;
        slip = 1'b0;
        clock_lost = 1'b0;
        repeat (16) step_cycle;

        for (kind = 0; kind < kinds; kind = kind + 1)
            $display("CHECK %0d x %0s", kind_count[kind], kind_name[kind]);
        for (k = 0; k < 10; k = k + 1)
            if (output_bad[k])
                $display("OUTPUT %0s differs in %0d cycles", output_name[k], output_bad[k]);
        $display("TAPS %0d", TAPS);
        $display("SAMPLES %0d", rows);
        if (rows == 0)
            $display("FAIL no samples");
        else if (bad_rows || check_errors || shown_rows + cut_rows != rows)
            $display("FAIL %0d of %0d samples differ, %0d check errors, %0d rows shown and %0d cut by a reset",
                     bad_rows, rows, check_errors, shown_rows, cut_rows);
        else
            $display("PASS %0d samples, %0d cut by a reset", rows, cut_rows);
        $finish;
    end

endmodule
