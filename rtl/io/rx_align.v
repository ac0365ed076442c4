// Deterministic release of one receive sample per path tick in clk_cxl.
module rx_align #(
    parameter LOSS_CYCLES   = 24,
    parameter REJOIN_CYCLES = 1024,
    parameter EARLY_LIMIT   = 13,            // cycles of early drift accepted
    parameter LATE_LIMIT    = 12,            // cycles of late drift accepted
    parameter RESTART_HOLD  = 8              // cycles of restart request before the reset is awaited
) (
    input  wire        clk_cxl,
    input  wire        clk_txfwd,
    input  wire        rst,
    input  wire        path_reset,           // canceller side of the path held in reset
    input  wire        sample_toggle,        // receive clock domain
    input  wire        loss_toggle,          // receive clock domain
    input  wire [4:0]  wr_count_seen,
    input  wire [31:0] rd_data,
    output wire [3:0]  rd_addr,
    output wire        rx_hold,
    output reg         tick,
    output reg  [31:0] rx_sample,
    output wire        rx_ready,
    output reg         slip,
    output reg         clock_lost,
    output reg         restart,              // path reset request, the tick has to move
    output reg  [31:0] slip_count,
    output wire [31:0] align_status,
    input  wire [31:0] align_cfg
);

    localparam RELEASE_WAIT = 21;            // edges from event detection to release
    localparam TICK_PRESET  = 4;             // one ahead for phase_pipe
    localparam INDEX_DELAY  = 2;

    localparam S_HOLD    = 3'd0;
    localparam S_WAIT    = 3'd1;
    localparam S_MEASURE = 3'd2;
    localparam S_CHOOSE  = 3'd3;
    localparam S_SYNC    = 3'd4;
    localparam S_RUN     = 3'd5;
    localparam S_STARVE  = 3'd6;

    // CLOCK-LOSS MONITOR
    wire       loss_seen;
    reg        loss_last;
    reg [4:0]  quiet;
    reg [10:0] present;

    sync_bit loss_sync (.clk(clk_cxl), .rst(rst), .d(loss_toggle), .q(loss_seen));

    wire       loss_change = loss_seen ^ loss_last;
    wire [4:0] quiet_next  = loss_change ? 5'd0 :
                             (quiet == LOSS_CYCLES) ? quiet : quiet + 1'b1;

    always @(posedge clk_cxl or posedge rst)
        if (rst) begin
            loss_last  <= 1'b0;
            quiet      <= 5'd0;
            present    <= 11'd0;
            clock_lost <= 1'b0;
        end else begin
            loss_last <= loss_seen;
            quiet     <= quiet_next;
            if (quiet_next == LOSS_CYCLES) begin
                clock_lost <= 1'b1;
                present    <= 11'd0;
            end else if (clock_lost) begin
                present <= present + 1'b1;
                if (present == REJOIN_CYCLES - 1)
                    clock_lost <= 1'b0;
            end
        end

    // ARRIVAL-PHASE SAMPLERS
    // The sample toggle is taken on both edges of clk_cxl and clk_txfwd. Each
    // sampler is an asynchronous capture, and only the one chosen far from the
    // arrival is used for timing, so its value is settled when it is retimed.
    (* async_reg = "true" *) reg at_0;
    (* async_reg = "true" *) reg at_90;
    (* async_reg = "true" *) reg at_180;
    (* async_reg = "true" *) reg at_270;

    always @(posedge clk_cxl)   at_0   <= sample_toggle;
    always @(posedge clk_txfwd) at_90  <= sample_toggle;
    always @(negedge clk_cxl)   at_180 <= sample_toggle;
    always @(negedge clk_txfwd) at_270 <= sample_toggle;

    // The 270 degree sample is retimed on the next rising edge of clk_txfwd,
    // half a cycle later, rather than a quarter cycle later on clk_cxl. It
    // then has three quarters of a cycle to phase_vec and reaches it in the
    // same clk_cxl cycle as the other samples, so the latency is unchanged.
    reg late_270;

    always @(posedge clk_txfwd) late_270 <= at_270;

    // Bits in time order: 90, 180 and 270 degrees of the previous cycle, then 0.
    // phase_vec sits beside the pad, so phase_pipe gives the route towards
    // the tick logic a cycle of its own. Everything that follows acts a cycle
    // later and makes up for it in the tick preset, the index read and the
    // measured wait, so the release cycle does not move.
    reg [1:0] retimed;
    reg [3:0] phase_vec, phase_sync, phase_pipe, phase_last;

    always @(posedge clk_cxl) begin
        retimed    <= {at_180, at_90};
        phase_vec  <= {at_0, late_270, retimed};
        phase_sync <= phase_vec;
        phase_pipe <= phase_sync;
        phase_last <= phase_pipe;
    end

    // ARRIVAL EVENTS
    reg        level;
    reg        in_transition;
    wire [3:0] changed   = phase_pipe ^ {4{level}};
    wire       arrival   = !in_transition && (changed != 4'd0);
    wire [2:0] new_count = {2'd0, changed[0]} + {2'd0, changed[1]} + {2'd0, changed[2]} + {2'd0, changed[3]};
    wire [2:0] old_count = 3'd4 - new_count;
    wire [1:0] quadrant  = old_count[1:0];            // arrival in (q*90, q*90+90]

    always @(posedge clk_cxl or posedge rst)
        if (rst) begin
            level         <= 1'b0;
            in_transition <= 1'b0;
        end else if (changed == 4'b1111) begin
            level         <= ~level;
            in_transition <= 1'b0;
        end else if (arrival)
            in_transition <= 1'b1;

    // Edge of the chosen wrap sampler, 0 for 0 degrees up to 3 for 270 degrees
    reg  [1:0] wrap;
    wire [1:0] wrap_bit   = wrap - 1'b1;
    wire       wrap_event = phase_pipe[wrap_bit] ^ phase_last[wrap_bit];

    // Spacing of arrivals, seven to nine cycles when the port is locked
    reg [4:0] spacing;
    wire      regular = (spacing >= 5'd6) && (spacing <= 5'd8);

    always @(posedge clk_cxl or posedge rst)
        if (rst)
            spacing <= 5'd31;
        else if (arrival)
            spacing <= 5'd0;
        else if (spacing != 5'd31)
            spacing <= spacing + 1'b1;

    // Measured arrivals, registered before they reach the histogram
    reg       measure_event;
    reg       measure_regular;
    reg [1:0] measure_quadrant;

    always @(posedge clk_cxl) begin
        measure_event    <= arrival && !rst;
        measure_regular  <= regular;
        measure_quadrant <= quadrant;
    end

    // STORED WRAP CHOICE
    // Kept through every reset so that the latency window stays the same, and
    // cleared only by reconfiguration or by the forget bit of align_cfg.
    reg [1:0] stored_wrap  = 2'd0;
    reg       stored_valid = 1'b0;

    wire [1:0] cfg_wrap   = align_cfg[1:0];
    wire       cfg_force  = align_cfg[2];
    wire       cfg_forget = align_cfg[3];

    // ESTIMATE FROM THE HISTOGRAM
    // Pipelined over six cycles, because the choice is taken once per
    // alignment and the histogram stays still while it settles. The compare
    // of the two halves has a register of its own: as a reset of the peak
    // register it took 9.09 ns on the device (place and route 6, seed 1).
    // The last stage is ready one edge before settle reaches 6.
    reg [4:0] hist [0:3];
    integer q;
    reg [4:0] measured;
    reg [2:0] estimate;                      // arrival in 45 degree steps
    reg [1:0] last_quadrant;

    function [2:0] distance(input [2:0] a, input [2:0] b);
        reg [2:0] diff;
        begin
            diff     = a - b;
            distance = diff[2] ? 3'd0 - diff : diff;
        end
    endfunction

    reg [1:0] low_index, high_index, peak_reg;
    reg [4:0] low_count, high_count;
    reg       high_wins;
    reg [4:0] above, below;
    reg [2:0] center_estimate;
    reg [1:0] fresh_wrap;
    reg       stored_fits;

    wire [2:0] opposite = center_estimate + 3'd4;

    always @(posedge clk_cxl) begin
        low_index       <= (hist[1] > hist[0]) ? 2'd1 : 2'd0;
        low_count       <= (hist[1] > hist[0]) ? hist[1] : hist[0];
        high_index      <= (hist[3] > hist[2]) ? 2'd3 : 2'd2;
        high_count      <= (hist[3] > hist[2]) ? hist[3] : hist[2];
        high_wins       <= high_count > low_count;
        peak_reg        <= high_wins ? high_index : low_index;
        above           <= hist[peak_reg + 2'd1];
        below           <= hist[peak_reg - 2'd1];
        center_estimate <= (above >= 5'd4 && above >= below) ? {peak_reg, 1'b0} + 3'd2 :
                           (below >= 5'd4)                   ? {peak_reg, 1'b0} :
                                                               {peak_reg, 1'b1};
        fresh_wrap      <= opposite[0] ? opposite[2:1] + 2'd1 : opposite[2:1];
        stored_fits     <= stored_valid && !cfg_forget &&
                           distance(center_estimate, {stored_wrap, 1'b0}) >= 3'd2;
    end

    // ALIGNMENT STATE
    reg [2:0] state;
    reg [2:0] phase;
    reg [2:0] index_wait;
    reg [4:0] read_index;
    reg [4:0] visible_index;
    reg       index_known;
    reg       releasing;
    reg [3:0] hold_count;
    reg [2:0] settle;
    reg       wrap_changed;
    reg [7:0] release_wait;
    reg       wait_fresh;
    reg [4:0] occupancy;
    reg       ticking;
    reg       resume;
    reg [3:0] restart_hold;
    reg [2:0] restart_wait;              // cycles until the request, past the last strobe

    wire       tick_edge   = (phase == 3'd7);
    wire [4:0] wait_samples = visible_index + 1'b1 - read_index;
    wire [7:0] wait_cycles = {wait_samples, 3'd0} + {5'd0, 3'd7 - phase} + 8'd1;
    wire [7:0] drift       = release_wait - RELEASE_WAIT;
    wire [4:0] fill        = wr_count_seen - read_index;
    wire       overrun     = tick_edge && (fill == 5'd0 || fill[4]);
    wire       drift_out   = wait_fresh &&
                             (release_wait > RELEASE_WAIT + EARLY_LIMIT || release_wait < RELEASE_WAIT - LATE_LIMIT);

    assign rd_addr  = read_index[3:0];
    wire release_now = (state == S_RUN) && index_known && !clock_lost && ticking;

    assign rx_ready = releasing && release_now;

    // The hold resets the receive domain asynchronously, so it leaves a flop
    // to keep decode glitches of the state off that reset.
    reg hold_reg;

    always @(posedge clk_cxl or posedge rst)
        if (rst)
            hold_reg <= 1'b1;
        else
            hold_reg <= clock_lost || state == S_HOLD;

    assign rx_hold = hold_reg;

    always @(posedge clk_cxl or posedge rst)
        if (rst) begin
            state         <= S_HOLD;
            phase         <= 3'd0;
            index_wait    <= 3'd0;
            read_index    <= 5'd0;
            visible_index <= 5'd0;
            index_known   <= 1'b0;
            releasing     <= 1'b0;
            hold_count    <= 4'd0;
            settle        <= 3'd0;
            wrap          <= 2'd0;
            wrap_changed  <= 1'b0;
            measured      <= 5'd0;
            estimate      <= 3'd0;
            last_quadrant <= 2'd0;
            release_wait  <= RELEASE_WAIT;
            wait_fresh    <= 1'b0;
            occupancy     <= 5'd0;
            ticking       <= 1'b0;
            resume        <= 1'b0;
            restart       <= 1'b0;
            restart_hold  <= 4'd0;
            restart_wait  <= 3'd0;
            tick          <= 1'b0;
            rx_sample     <= 32'd0;
            slip          <= 1'b0;
            for (q = 0; q < 4; q = q + 1)
                hist[q] <= 5'd0;
        end else begin
            phase <= phase + 1'b1;
            tick  <= tick_edge && ticking;
            slip  <= 1'b0;
            wait_fresh <= 1'b0;

            if (measure_event)
                last_quadrant <= measure_quadrant;

            if (tick_edge) begin
                rx_sample  <= release_now ? rd_data : 32'd0;
                releasing  <= release_now;
                read_index <= read_index + 1'b1;
                occupancy  <= fill;
            end

            case (state)
                S_HOLD: begin
                    index_known <= 1'b0;
                    releasing   <= 1'b0;
                    if (clock_lost)
                        hold_count <= 4'd0;
                    else if (hold_count == 4'd15)
                        state <= S_WAIT;
                    else
                        hold_count <= hold_count + 1'b1;
                end

                S_WAIT: begin
                    measured <= 5'd0;
                    for (q = 0; q < 4; q = q + 1)
                        hist[q] <= 5'd0;
                    if (measure_event && measure_regular)
                        state <= S_MEASURE;
                end

                S_MEASURE:
                    if (measure_event) begin
                        if (!measure_regular)
                            state <= S_WAIT;
                        else begin
                            hist[measure_quadrant] <= hist[measure_quadrant] + 1'b1;
                            measured       <= measured + 1'b1;
                            if (measured == 5'd15) begin
                                settle <= 3'd0;
                                state  <= S_CHOOSE;
                            end
                        end
                    end

                S_CHOOSE: if (settle != 3'd6)
                    settle <= settle + 1'b1;
                else begin
                    estimate     <= center_estimate;
                    wrap_changed <= 1'b0;
                    if (cfg_force)
                        wrap <= cfg_wrap;
                    else if (stored_fits)
                        wrap <= stored_wrap;
                    else begin
                        wrap         <= fresh_wrap;
                        wrap_changed <= stored_valid;
                    end
                    state <= S_SYNC;
                end

                // A tick that would move restarts the path instead, because
                // the canceller, solver and guard need exactly eight cycles
                // between ticks.
                S_SYNC:
                    if (wrap_event) begin
                        phase      <= TICK_PRESET;
                        index_wait <= INDEX_DELAY;
                        state      <= S_RUN;
                        if (!ticking)
                            ticking <= 1'b1;
                        else if (phase != TICK_PRESET - 1) begin
                            ticking      <= 1'b0;
                            restart_wait <= 3'd6;
                        end
                    end

                S_RUN: begin
                    if (index_wait != 3'd0) begin
                        index_wait <= index_wait - 1'b1;
                        if (index_wait == 3'd1) begin
                            visible_index <= wr_count_seen - 1'b1;
                            read_index    <= wr_count_seen - 5'd3;
                            index_known   <= 1'b1;
                        end
                    end else if (wrap_event) begin
                        visible_index <= visible_index + 1'b1;
                        release_wait  <= wait_cycles;
                        wait_fresh    <= 1'b1;
                    end

                    if (clock_lost)
                        state <= S_HOLD;
                    else if (index_known && overrun) begin
                        hold_count <= 4'd0;
                        state      <= S_STARVE;
                    end else if (index_known && drift_out) begin
                        slip       <= 1'b1;
                        hold_count <= 4'd0;
                        state      <= S_HOLD;
                    end
                end

                // An empty buffer is a slip only if the clock is still there
                // four ticks later, past the loss threshold. Otherwise it is
                // a clock loss and is not counted.
                S_STARVE: begin
                    index_known <= 1'b0;
                    if (clock_lost)
                        state <= S_HOLD;
                    else if (hold_count == 4'd3 && phase == 3'd7) begin
                        slip       <= 1'b1;
                        hold_count <= 4'd0;
                        state      <= S_HOLD;
                    end else if (phase == 3'd7)
                        hold_count <= hold_count + 1'b1;
                end

                default:
                    state <= S_HOLD;
            endcase

            // RESTART HANDSHAKE
            // The request waits six cycles after the ticks stop. The last
            // tick may still be issued on the edge that sees the event, and its
            // tx_strobe is taken five edges later, which the asynchronous path
            // reset must not meet. The path reset is sampled only after
            // RESTART_HOLD cycles. Ticks resume on the new phase once the reset
            // has been released in clk_cxl.
            if (restart_wait != 3'd0) begin
                restart_wait <= restart_wait - 1'b1;
                if (restart_wait == 3'd1) begin
                    restart      <= 1'b1;
                    restart_hold <= RESTART_HOLD;
                end
            end else if (restart) begin
                if (restart_hold != 4'd0)
                    restart_hold <= restart_hold - 1'b1;
                else if (path_reset) begin
                    restart <= 1'b0;
                    resume  <= 1'b1;
                end
            end else if (resume && !path_reset) begin
                resume  <= 1'b0;
                ticking <= 1'b1;
            end

            // A clock loss resets the path, so the next alignment starts the
            // ticks afresh.
            if (clock_lost) begin
                ticking      <= 1'b0;
                resume       <= 1'b0;
                restart      <= 1'b0;
                restart_wait <= 3'd0;
            end
        end

    // SLIP COUNT
    // Cleared only by the reset of the receive side, so a restart or a clock
    // loss keeps it.
    always @(posedge clk_cxl or posedge rst)
        if (rst)
            slip_count <= 32'd0;
        else if (slip && slip_count != 32'hFFFF_FFFF)
            slip_count <= slip_count + 1'b1;

    always @(posedge clk_cxl)
        if (state == S_CHOOSE && settle == 3'd6 && !cfg_force) begin
            stored_wrap  <= stored_fits ? stored_wrap : fresh_wrap;
            stored_valid <= 1'b1;
        end

    // STATUS
    assign align_status = {clock_lost, rx_ready, last_quadrant,
                           occupancy[3:0], drift,
                           5'd21, distance(estimate, {wrap, 1'b0}),
                           cfg_force, wrap_changed, stored_valid, wrap, estimate};

endmodule
