// Unit testbench of the canceller against the model vectors.
`timescale 1ns / 1ps
module tb_canceller;

`include "count.vh"
`include "entry.vh"

    parameter TAPS = 24;
    localparam K = 7;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = ~clk;

    // VECTORS
    reg [79:0]         stimulus [0:SAMPLES-1];
    reg [337:0]        entries  [0:SAMPLES-1];
    reg [163:0]        expect   [0:SAMPLES-1];
    reg [16+48*TAPS-1:0] snapshot [0:SNAPSHOTS-1];

    initial begin
        $readmemh("stimulus.hex", stimulus);
        $readmemh("entry.hex", entries);
        $readmemh("expect.hex", expect);
        $readmemh("taps.hex", snapshot);
    end

    // DUT
    reg         tick = 1'b0;
    reg  [31:0] rx_sample = 32'd0;
    reg  [8:0]  bulk_delay = 9'd9;
    reg  [3:0]  mu_shift = 4'd0;
    reg         adapt = 1'b0, mute = 1'b1, clear = 1'b0;
    reg  [15:0] gain = 16'd0;
    reg  [337:0] entry = 338'd0;
    wire        tx_strobe, feed_valid, tag_error;
    wire [31:0] tx_sample, reference, feed_x;
    wire [35:0] residual;
    wire [15:0] index, feed_index, entry_index;

    canceller #(.TAPS(TAPS)) dut (
        .clk(clk), .rst(rst), .tick(tick), .rx_sample(rx_sample),
        .bulk_delay(bulk_delay), .mu_shift(mu_shift), .adapt(adapt), .mute(mute),
        .gain(gain), .clear(clear), .tx_strobe(tx_strobe), .tx_sample(tx_sample),
        .residual(residual), .reference(reference), .index(index),
        .feed_valid(feed_valid), .feed_x(feed_x), .feed_index(feed_index),
        .entry_index(entry_index), .entry(entry), .tag_error(tag_error)
    );

    // HANDOFF RAM
    // Registered read, one cycle after the address. A sample below K
    // has no entry and reads with a tag that cannot match.
    always @(posedge clk)
        if (entry_index < K)
            entry <= {~entry_index[7:0], 330'd0};
        else if (entry_index < SAMPLES)
            entry <= entries[entry_index];
        else
            entry <= {entry_index[7:0], 330'd0};

    // TICKS AND STIMULUS
    integer n = 0;
    integer errors = 0;
    integer checked = 0, fed = 0, snaps = 0, tags = 0;

    initial begin
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        repeat (20) @(posedge clk);
        // bulk_delay of a tick is read in the cycle before it
        bulk_delay <= stimulus[0][24:16];
        for (n = 0; n < SAMPLES; n = n + 1) begin
            tick       <= 1'b1;
            rx_sample  <= stimulus[n][79:48];
            gain       <= stimulus[n][47:32];
            mu_shift   <= stimulus[n][11:8];
            clear      <= stimulus[n][2];
            adapt      <= stimulus[n][1];
            mute       <= stimulus[n][0];
            @(posedge clk);
            tick <= 1'b0;
            repeat (6) @(posedge clk);
            if (n + 1 < SAMPLES)
                bulk_delay <= stimulus[n + 1][24:16];
            @(posedge clk);
        end
        repeat (40) @(posedge clk);
        if (tag_error) begin
            $display("FAIL tag_error set");
            errors = errors + 1;
        end
        if (checked != SAMPLES || snaps != SNAPSHOTS) begin
            $display("FAIL checked %0d of %0d samples, %0d of %0d snapshots", checked, SAMPLES, snaps, SNAPSHOTS);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS %0d samples, %0d feeds, %0d tap snapshots, %0d entry tags", checked, fed, snaps, tags);
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    // CHECKS
    // seen[k] at a clock edge: the tick was k + 1 cycles before this one
    reg [15:0] tick_index = 16'd0;
    reg [23:0] seen = 24'd0;

    always @(posedge clk) begin
        seen <= {seen[22:0], tick};
        if (tick)
            tick_index <= n;
    end

    // every entry read carries the tag of the sample it was read for
    always @(posedge clk)
        if (seen[3] && !rst) begin
            if (entry_index != tick_index + 2) begin
                $display("ERROR entry_index %0d in sample %0d", entry_index, tick_index);
                errors = errors + 1;
            end
            if (entry_index >= K && entry_index < SAMPLES) begin
                tags = tags + 1;
                if (entry[E_TAG +: 8] != entry_index[7:0]) begin
                    $display("ERROR entry %0d carries tag %0d", entry_index, entry[E_TAG +: 8]);
                    errors = errors + 1;
                end
            end
        end

    always @(posedge clk)
        if (tx_strobe) begin
            if (!seen[3]) begin
                $display("ERROR tx_strobe not %0d cycles after the tick", 4);
                errors = errors + 1;
            end
            if ({tx_sample, residual, reference} !== expect[index][163:64]) begin
                if (errors < 20)
                    $display("ERROR n=%0d tx %h/%h e %h/%h x %h/%h", index,
                             tx_sample, expect[index][163:132], residual, expect[index][131:96],
                             reference, expect[index][95:64]);
                errors = errors + 1;
            end
            checked = checked + 1;
        end

    always @(posedge clk)
        if (feed_valid && feed_index >= K) begin
            if (feed_index - K < SAMPLES && feed_x !== expect[feed_index - K][63:32]) begin
                if (errors < 20)
                    $display("ERROR feed %0d x %h/%h", feed_index, feed_x, expect[feed_index - K][63:32]);
                errors = errors + 1;
            end
            fed = fed + 1;
        end

    // taps in the cycle after the update pass of sample m, 18 cycles after its tick
    integer g, t;
    reg [47:0] tap;
    always @(posedge clk)
        if (seen[17] && snaps < SNAPSHOTS && snapshot[snaps][15:0] == tick_index - 2) begin
            for (g = 0; g < TAPS / 8; g = g + 1)
                for (t = 0; t < 8; t = t + 1) begin
                    case (g)
                        0: tap = dut.taps.lane[0].ring[48*t +: 48];
                        1: tap = dut.taps.lane[1].ring[48*t +: 48];
                        default: tap = dut.taps.lane[2].ring[48*t +: 48];
                    endcase
                    if (tap !== snapshot[snaps][16 + 48*(8*g + t) +: 48]) begin
                        if (errors < 20)
                            $display("ERROR w(%0d) tap %0d %h/%h", snapshot[snaps][15:0], 8*g + t,
                                     tap, snapshot[snaps][16 + 48*(8*g + t) +: 48]);
                        errors = errors + 1;
                    end
                end
`ifdef CXL_TAIL
            // the tail ring holds tap 25 below tap 24
            for (t = 0; t < 2; t = t + 1) begin
                tap = {dut.taps.tail.tail_ring[48*(1-t) +: 24], dut.taps.tail.tail_ring[48*(1-t) + 24 +: 24]};
                if (tap !== snapshot[snaps][16 + 48*(TAPS - 2 + t) +: 48]) begin
                    if (errors < 20)
                        $display("ERROR w(%0d) tap %0d %h/%h", snapshot[snaps][15:0], TAPS - 2 + t,
                                 tap, snapshot[snaps][16 + 48*(TAPS - 2 + t) +: 48]);
                    errors = errors + 1;
                end
            end
`endif
            snaps = snaps + 1;
        end

endmodule
