// Step-size schedule of one path, which drives the canceller's mu_shift.
module step_schedule (
    input  wire        clk,
    input  wire        rst,
    input  wire        tick,
    input  wire        tx_strobe,
    input  wire [35:0] residual,       // e(n) {re, im}, with tx_strobe
    input  wire        adapt,
    input  wire [15:0] gain,
    input  wire [15:0] target,         // GAIN_TARGET
    input  wire [14:0] settings,       // MU_SHIFT word
    output reg  [3:0]  mu_shift
);

    localparam SHORT_SHIFT  = 8;
    localparam LONG_SHIFT   = 12;
    localparam COUNT_BITS   = 24;
    localparam FOLLOW_FLOOR = 4;      // least k_mu that FOLLOW leaves
    localparam TRIM_HALVES  = 1;      // largest gain trim near the target

    // SETTINGS
    // The words come from the host registers across the die, so they pass a
    // register here before any logic. A write lands one cycle later.
    reg [14:0] settings_q;
    reg [15:0] target_q;

    always @(posedge clk) begin
        settings_q <= settings;
        target_q   <= target;
    end

    wire [3:0] k_slow = settings_q[3:0];
    wire       enable = settings_q[4];
    wire [2:0] k_fast = settings_q[7:5];
    wire [3:0] dwell  = settings_q[11:8];
    wire [1:0] rise   = settings_q[13:12];
    wire       follow = settings_q[14];

    // 2 log2(v) to a half octave: the leading one and the bit below it
    function [4:0] half_octaves(input [15:0] v);
        integer i;
        begin
            half_octaves = 5'd0;
            for (i = 1; i < 16; i = i + 1)
                if (v[i])
                    half_octaves = {i[3:0], v[i - 1]};
        end
    endfunction

    // SAMPLE INPUTS
    // adapt and gain are taken with the tick, as the canceller takes them
    reg        adapt_n;
    reg [15:0] gain_n;

    always @(posedge clk or posedge rst)
        if (rst) begin
            adapt_n <= 1'b0;
            gain_n  <= 16'd0;
        end else if (tick) begin
            adapt_n <= adapt;
            gain_n  <= gain;
        end

    // STAGE A, WITH TX_STROBE
    // One's complement magnitudes, so no carry chain sits in front of the adder.
    wire [16:0] mag_re = residual[34:18] ^ {17{residual[35]}};
    wire [16:0] mag_im = residual[16:0] ^ {17{residual[17]}};

    // Both octave counts are registered, since gain_n is set four cycles
    // before tx_strobe and the target is a setting.
    reg [4:0] target_half, gain_half;

    always @(posedge clk or posedge rst)
        if (rst) begin
            target_half <= 5'd0;
            gain_half   <= 5'd0;
        end else begin
            target_half <= half_octaves(target_q);
            gain_half   <= half_octaves(gain_n);
        end

    reg [17:0] mag;
    reg [15:0] gain_prev;
    reg [4:0]  half_prev;
    reg [4:0]  below;
    reg        moved, rising, adapt_a;
    reg        stage_b, stage_c, stage_d;

    // A fall of one half octave, or a rise, that ends within one half octave
    // of the target is a trim. It keeps the level, so a small guard trim at
    // the target gain does not send the step back to k_fast.
    wire [5:0] trim_reach = {1'b0, gain_half} + TRIM_HALVES + 1;
    wire       trim_far   = trim_reach <= {1'b0, half_prev} || trim_reach <= {1'b0, target_half};

    always @(posedge clk or posedge rst)
        if (rst) begin
            mag       <= 18'd0;
            gain_prev <= 16'd0;
            half_prev <= 5'd0;
            below     <= 5'd0;
            moved     <= 1'b0;
            rising    <= 1'b0;
            adapt_a   <= 1'b0;
            stage_b   <= 1'b0;
            stage_c   <= 1'b0;
            stage_d   <= 1'b0;
        end else begin
            stage_b <= tx_strobe;
            stage_c <= stage_b;
            stage_d <= stage_c;
            if (tx_strobe) begin
                mag       <= mag_re + mag_im;
                moved     <= gain_half != half_prev && trim_far;
                rising    <= gain_n > gain_prev;
                half_prev <= gain_half;
                gain_prev <= gain_n;
                adapt_a   <= adapt_n;
                below     <= (follow && target_half > gain_half) ? target_half - gain_half : 5'd0;
            end
        end

    // STAGE B, RESIDUAL METERS
    reg [SHORT_SHIFT+17:0] short_sum;
    reg [LONG_SHIFT+17:0]  long_sum;

    always @(posedge clk or posedge rst)
        if (rst) begin
            short_sum <= 0;
            long_sum  <= 0;
        end else if (stage_b) begin
            short_sum <= short_sum + {{SHORT_SHIFT{1'b0}}, mag} - (short_sum >> SHORT_SHIFT);
            long_sum  <= long_sum + {{LONG_SHIFT{1'b0}}, mag} - (long_sum >> LONG_SHIFT);
        end

    // STAGE C, RISE OF THE RESIDUAL
    wire [17:0] short_mean = short_sum[SHORT_SHIFT +: 18];
    wire [17:0] long_mean  = long_sum[LONG_SHIFT +: 18];

    // The rise test short_mean > long_mean + (long_mean >> rise) is taken as
    // the carry out of long_mean + (long_mean >> rise) - short_mean, with the
    // three terms first reduced to two in one LUT level, so stage C holds one
    // carry chain. The adder and the comparison in series took 8.16 to 8.28 ns
    // on the device (field image of 8159c68), and the comparison moved to
    // stage D missed by 0.11 ns on a route across the die (field image of
    // f83f571, place and route 6).
    wire [19:0] long_term  = {2'b00, long_mean};
    wire [19:0] shift_term = {2'b00, long_mean >> rise};
    wire [19:0] short_term = ~{2'b00, short_mean};
    wire [19:0] part_sum   = long_term ^ shift_term ^ short_term;
    wire [19:0] part_carry = (long_term & shift_term) | (long_term & short_term) | (shift_term & short_term);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] margin     = {1'b0, part_sum} + {part_carry, 1'b1};
    /* verilator lint_on UNUSEDSIGNAL */

    reg risen;

    always @(posedge clk or posedge rst)
        if (rst)
            risen <= 1'b0;
        else if (stage_c)
            risen <= !margin[20];

    // STAGE D, RESTART, WAIT WHILE THE GAIN RISES, OR CLIMB
    // The climb and dwell tests are registered at stage C, when level and
    // count are already final for the sample, so that stage D holds only the
    // update. Before, the level adder, the dwell bit select and the count
    // increment were in series in stage D (8.08 ns on the device, place and
    // route 6, seed 5).
    reg  [3:0]            level;
    reg  [COUNT_BITS-1:0] count;
    wire [4:0]            step_now  = {2'b00, k_fast} + {1'b0, level};
    wire [4:0]            dwell_bit = {1'b0, dwell} + {1'b0, level};
    reg                   dwell_end, climb;
    wire                  restart   = !adapt_a || moved || risen;

    // The sums of the level with k_fast and with the dwell setting change
    // only with the level and the settings, so their tests are registered
    // every cycle and stage C only combines them with the sample's rise
    // and the counter. In one stage with the sums they took 8.5 to 8.7 ns on
    // the device (place and route 7, seed 9).
    reg                   below_slow;
    reg [4:0]             dwell_at;

    always @(posedge clk or posedge rst)
        if (rst) begin
            below_slow <= 1'b0;
            dwell_at   <= 5'd0;
        end else begin
            below_slow <= step_now < {1'b0, k_slow};
            dwell_at   <= dwell_bit;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            dwell_end <= 1'b0;
            climb     <= 1'b0;
        end else if (stage_c) begin
            dwell_end <= (dwell_at < COUNT_BITS) && count[dwell_at[4:0]];
            climb     <= !rising && below_slow;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            level <= 4'd0;
            count <= {COUNT_BITS{1'b0}};
        end else if (stage_d) begin
            if (restart) begin
                level <= 4'd0;
                count <= {COUNT_BITS{1'b0}};
            end else if (climb) begin
                if (dwell_end) begin
                    level <= level + 4'd1;
                    count <= {COUNT_BITS{1'b0}};
                end else begin
                    count <= count + 1'b1;
                end
            end
        end

    // STEP SIZE
    // The canceller takes mu_shift with the tick, the edge after stage D, so
    // the step size is a register: a path from it to the canceller holds no
    // logic. Its value for each level that stage D can choose (restart, stay
    // or climb) is formed at stage C, when level and below are already
    // final for the sample, and stage D only selects one. Outside stage D the
    // register takes the registered value for the present level, so it
    // follows the level and the settings three cycles late, which the
    // canceller never sees between ticks; no path into it holds the step
    // arithmetic (8.74 ns through it on the device, place and route 6,
    // seed 5). After a reset the first tick must therefore be at least four
    // edges away, which rx_align's restart hold gives many times over.
    // The candidates take two registers: the step of the level limited by
    // k_slow, then less below, which is final from stage A. In one stage the
    // two carry chains in series took 8.71 ns on the device (place and route
    // 7, seed 9).
    function [4:0] settled_step(input [4:0] at_level);
        reg [4:0] step;
        begin
            step         = {2'b00, k_fast} + at_level;
            settled_step = (step < {1'b0, k_slow}) ? step : {1'b0, k_slow};
        end
    endfunction

    function [3:0] step_size(input [4:0] settled);
        reg [5:0] followed;
        begin
            followed = {1'b0, settled} - {1'b0, below};
            if (!enable)
                step_size = k_slow;
            else if (settled <= FOLLOW_FLOOR)
                step_size = settled[3:0];
            else if (!followed[5] && followed[4:0] > FOLLOW_FLOOR)
                step_size = followed[3:0];
            else
                step_size = FOLLOW_FLOOR;
        end
    endfunction

    reg [4:0] settled_restart, settled_stay, settled_climb;
    reg [3:0] mu_restart, mu_stay, mu_climb;

    always @(posedge clk or posedge rst)
        if (rst) begin
            settled_restart <= 5'd0;
            settled_stay    <= 5'd0;
            settled_climb   <= 5'd0;
            mu_restart      <= 4'd0;
            mu_stay         <= 4'd0;
            mu_climb        <= 4'd0;
            mu_shift        <= 4'd0;
        end else begin
            settled_restart <= settled_step(5'd0);
            settled_stay    <= settled_step({1'b0, level});
            settled_climb   <= settled_step({1'b0, level} + 5'd1);
            mu_restart <= step_size(settled_restart);
            mu_stay    <= step_size(settled_stay);
            mu_climb   <= step_size(settled_climb);
            if (stage_d)
                mu_shift <= restart ? mu_restart : (climb && dwell_end) ? mu_climb : mu_stay;
            else
                mu_shift <= mu_stay;
        end

endmodule
