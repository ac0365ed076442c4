// Gain, isolation estimate and oscillation guard of one canceller path.
module guard #(
    parameter TAPS = 24
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         tick,
    input  wire [31:0]  rx_sample,
    input  wire         tx_strobe,
    input  wire [35:0]  residual,
    input  wire [31:0]  reference,
    input  wire [31:0]  tx_sample,
    input  wire [15:0]  index,
    input  wire         rx_ready,
    input  wire         slip,
    input  wire         clock_lost,
    input  wire [511:0] cfg,
    output reg  [15:0]  gain,
    output reg          mute,
    output reg          adapt,
    output reg          clear,
    output reg  [8:0]   bulk_delay,
    output reg          mute_pin,
    output reg          alarm_pin,
    output wire [31:0]  status,
    output wire [31:0]  gain_now,
    output wire [31:0]  isolation,
    output wire [31:0]  event_index
);

    localparam [1:0] MUTE = 2'd0, FREEZE = 2'd1, RUN = 2'd2;
    localparam [2:0] EV_RESET = 3'd1, EV_SLIP = 3'd2, EV_REJOIN = 3'd3, EV_BULK = 3'd4,
                     EV_TRIP = 3'd5;
    localparam [3:0] CAUSE_ISO = 4'd1, CAUSE_CORR = 4'd2, CAUSE_SAT = 4'd4, CAUSE_TX = 4'd8;
    localparam [1:0] WAIT_NONE = 2'b11;   // iso_wait of -1

    // The estimate correlates the TAPS lags of the canceller, one per sample.
    localparam integer LAG_COUNT  = TAPS;
    localparam integer READ_COUNT = 2 * TAPS - 1;
    localparam [5:0]   LAGS       = LAG_COUNT[5:0];
    localparam [4:0]   LAG_LAST   = LAGS[4:0] - 5'd1;
    localparam [5:0]   READ_LAST  = READ_COUNT[5:0];
    localparam integer FREEZE_EXTRA = 2 * TAPS + 31;
    localparam [10:0]  FREEZE_LAST  = FREEZE_EXTRA[10:0];   // FREEZE ends at 2 D_b plus this

    // L(TAPS^2) of the loop gain, with the correction table of guard_log
    function integer lag_square_log(input integer lags);
        integer v, m, f, i, t;
        begin
            v = lags * lags;
            m = 0;
            for (i = 0; i < 31; i = i + 1)
                if ((v >> i) != 0)
                    m = i;
            f = ((m < 8) ? (v << (8 - m)) : (v >> (m - 8))) & 255;
            case (f >> 4)
                0: t = 3;   1: t = 9;   2: t = 14;  3: t = 17;
                4: t = 20;  5: t = 21;  6: t = 22;  7: t = 22;
                8: t = 21;  9: t = 20;  10: t = 18; 11: t = 16;
                12: t = 13; 13: t = 10; 14: t = 6;  default: t = 2;
            endcase
            lag_square_log = 256 * m + f + t;
        end
    endfunction

    localparam integer       LAG_SQUARE    = lag_square_log(TAPS);
    localparam signed [19:0] LAG_SQUARE_LP = LAG_SQUARE[19:0];

    // The lag and history pointers take five bits and the sum of squares 28,
    // so other values stop the elaboration on a module that does not exist.
    generate
        if (TAPS < 1 || TAPS > 31) begin : taps_outside_1_to_31
            guard_taps_outside_1_to_31 stop ();
        end
    endgenerate

    // ARITHMETIC FUNCTIONS
    // rounding adds bit 3 to the top twelve bits, except at the positive limit
    function signed [11:0] q12(input [15:0] v);
        q12 = v[15:4] + {11'd0, v[3] && v[15:4] != 12'h7FF};
    endfunction

    // shift s in -3..4 taken as 8 v floor-shifted right by s + 3, then 12-bit saturation
    function signed [11:0] scale12(input signed [18:0] v, input [2:0] amount);
        reg signed [21:0] w;
        begin
            w = {v, 3'b000};
            w = w >>> amount;
            scale12 = (w[21:11] == {11{w[21]}}) ? w[11:0] : {w[21], {11{!w[21]}}};
        end
    endfunction

    function [4:0] exp_correction(input [3:0] f);
        case (f)
            4'd0:  exp_correction = 5'd2;
            4'd1:  exp_correction = 5'd7;
            4'd2:  exp_correction = 5'd11;
            4'd3:  exp_correction = 5'd14;
            4'd4:  exp_correction = 5'd17;
            4'd5:  exp_correction = 5'd19;
            4'd6:  exp_correction = 5'd21;
            4'd7:  exp_correction = 5'd22;
            4'd8:  exp_correction = 5'd22;
            4'd9:  exp_correction = 5'd22;
            4'd10: exp_correction = 5'd21;
            4'd11: exp_correction = 5'd19;
            4'd12: exp_correction = 5'd16;
            4'd13: exp_correction = 5'd13;
            4'd14: exp_correction = 5'd8;
            default: exp_correction = 5'd3;
        endcase
    endfunction

    // a word W = 2 L(G) - X gives the gain 2^(floor(W/2)/256), split into a
    // zero flag, a shift and a mantissa
    // The mantissa is formed from y itself and replaced by that of 4095 when
    // y is clamped, so the clamp test runs beside the subtraction.
    function [13:0] gain_parts(input signed [20:0] w, input gain_nonzero);
        reg signed [19:0] y;
        reg [8:0] mantissa;
        begin
            y = w[20:1];
            mantissa = {1'b1, y[7:0]} - {4'd0, exp_correction(y[7:4])};
            gain_parts = (!y[19] && |y[18:12]) ? {!gain_nonzero, 4'hF, 9'd508}
                       : {y[19] || !gain_nonzero, y[11:8], mantissa};
        end
    endfunction

    function [15:0] gain_from(input [13:0] parts);
        reg [23:0] m;
        begin
            m = {15'd0, parts[8:0]} << parts[12:9];
            gain_from = parts[13] ? 16'd0 : m[23:8];
        end
    endfunction

    // INPUT REGISTERS
    // every input passes one register that loads in every cycle
    (* keep *) reg         strobe_in, tick_in, ready_in, slip_in, lost_in;
    (* keep *) reg [31:0]  rx_in, reference_in, tx_in;
    (* keep *) reg [35:0]  residual_in;
    (* keep *) reg [15:0]  index_in;
    (* keep *) reg [2:1]   ctrl_in;
    (* keep *) reg [8:0]   bulk_in;
    (* keep *) reg [15:0]  target_in, start_in, step_in, margin_in, limit_in;
    (* keep *) reg [31:0]  trip_in;

    // A strobe in a reset cycle is not taken. The strobe register and the
    // phase line below take a synchronous reset: with the asynchronous one
    // of the canceller's phase line, yosys found them equal to its flops and
    // merged them, so the canceller's phase flops drove the guard across the
    // device (297 loads on one of them in place and route 4). keep on a reg
    // does not stop that merge; a different kind of flop does. rst is held
    // for several edges by its synchronizer, so the two resets clear the
    // same flops at the same edges.
    always @(posedge clk)
        if (rst)
            strobe_in <= 1'b0;
        else
            strobe_in <= tx_strobe;

    always @(posedge clk) begin
        tick_in      <= tick;
        ready_in     <= rx_ready;
        slip_in      <= slip;
        lost_in      <= clock_lost;
        rx_in        <= rx_sample;
        reference_in <= reference;
        tx_in        <= tx_sample;
        residual_in  <= residual;
        index_in     <= index;
        ctrl_in      <= cfg[2:1];
        bulk_in      <= cfg[32 +: 9];
        target_in    <= cfg[4*32 +: 16];
        start_in     <= cfg[5*32 +: 16];
        step_in      <= cfg[6*32 +: 16];
        margin_in    <= cfg[7*32 +: 16];
        limit_in     <= cfg[8*32 +: 16];
        trip_in      <= cfg[9*32 +: 32];
    end

    // PHASES
    // ph[k] is high k cycles after tx_strobe, whatever the next strobe does
    (* keep *) reg [16:2] phase;
    wire [16:1] ph = {phase, strobe_in};

    always @(posedge clk)
        if (rst)
            phase <= 15'd0;
        else
            phase <= {phase[15:2], strobe_in};

    // SAMPLE AND EVENTS, CYCLE 1
    reg  [31:0] d_held;
    reg         slip_seen, lost_seen;

    always @(posedge clk)
        if (tick_in)
            d_held <= rx_in;

    always @(posedge clk or posedge rst)
        if (rst) begin
            slip_seen <= 1'b0;
            lost_seen <= 1'b0;
        end else if (ph[1]) begin
            slip_seen <= 1'b0;
            lost_seen <= 1'b0;
        end else begin
            slip_seen <= slip_seen | slip_in;
            lost_seen <= lost_seen | lost_in;
        end

    wire [8:0] bulk_clamped = (bulk_in < 9'd9) ? 9'd9
                            : (bulk_in[8:5] == 4'hF && bulk_in[4:0] != 5'd0) ? 9'd480 : bulk_in;

    // The decision reads its settings copy in cycles 3 to 9, which the next
    // strobe reloads at the end of cycle 9. GAIN_START and ADAPT are read in
    // cycle 10 and pass a second register in cycle 2. The index of a trip
    // to mute is taken in cycle 9.
    reg        s_adapt;
    reg [15:0] s_start;
    reg [4:0]  s_share;
    reg        c_adapt;
    reg [8:0]  c_bulk;
    reg [15:0] c_target, c_start, c_step, c_margin, c_limit;
    reg [10:0] c_rise, c_cut_max, c_cut_min;
    reg [10:0] c_freeze_min;          // CUT_MIN less an octave
    reg [10:0] c_rise_mid;            // RISE less an octave
    reg [10:0] c_rise_long;           // RISE less half an octave
    reg [10:0] c_kept_short, c_kept_mid;   // FREEZE thresholds with an estimate
    reg [8:0]  c_rho;
    reg signed [13:0] c_share;        // SHARE + 512 (shift - 3) - 4096
    reg [3:0]  c_rounds, c_sat_count;
    reg        c_down, c_slip;
    reg [15:0] idx_effect, idx_bulk;
    reg [2:0]  shift;                 // scale shift plus 3

    wire [5:0] target_msb;
    wire       target_nz;
    wire [3:0] shift_from_msb = 4'd15 - target_msb[3:0];
    wire [3:0] rounds_in      = trip_in[19:16];

    guard_msb target_search (.value({24'd0, target_in}), .msb(target_msb), .nonzero(target_nz));

    // SETTINGS COPY, CYCLE 1
    always @(posedge clk)
        if (ph[1]) begin
            s_adapt     <= ctrl_in[1];
            s_start     <= start_in;
            s_share     <= trip_in[15:11];
            c_bulk      <= bulk_clamped;
            c_target    <= target_in;
            c_step      <= step_in;
            c_margin    <= margin_in;
            c_limit     <= limit_in;
            c_rise      <= {trip_in[5:0], 5'd0};
            c_rho       <= {trip_in[10:6], 4'd0};
            // a block shorter than 256 rounds reads its floor above -ISO_MARGIN
            c_rounds    <= (rounds_in < 4'd8) ? 4'd8 : (rounds_in > 4'd10) ? 4'd10 : rounds_in;
            c_cut_max   <= {trip_in[23:20], 7'd0};
            c_sat_count <= trip_in[27:24];
            c_cut_min   <= {trip_in[31:28], 7'd0};
            c_freeze_min <= (trip_in[31:28] < 4'd2) ? 11'd0 : {trip_in[31:28] - 4'd2, 7'd0};
            c_rise_mid  <= (trip_in[5:0] < 6'd8) ? 11'd0 : {trip_in[5:0] - 6'd8, 5'd0};
            c_rise_long <= (trip_in[5:0] < 6'd4) ? 11'd0 : {trip_in[5:0] - 6'd4, 5'd0};
            c_down      <= !ready_in || lost_seen || lost_in || ctrl_in[2];
            c_slip      <= slip_seen | slip_in;
            idx_effect  <= index_in + 16'd2;
            idx_bulk    <= index_in + 16'd8;
            // min(13 - bitlen, 4) + 3, a target below 1.0 counting as 1.0
            shift       <= (target_nz && target_msb[3:0] > 4'd8) ? shift_from_msb[2:0] : 3'd7;
        end

    // SETTINGS COPY, CYCLE 2
    always @(posedge clk)
        if (ph[2]) begin
            c_adapt    <= s_adapt;
            c_start    <= s_start;
            c_share    <= $signed({3'd0, s_share, 6'd0}) + $signed({2'd0, shift, 9'd0}) - 14'sd5632;
            c_kept_short <= (c_cut_min > c_rise) ? c_cut_min : c_rise;
            c_kept_mid   <= (c_freeze_min > c_rise) ? c_freeze_min : c_rise;
        end

    // OPERANDS
    wire signed [17:0] e_re = residual_in[35:18];
    wire signed [17:0] e_im = residual_in[17:0];
    wire signed [15:0] d_re = d_held[31:16];
    wire signed [15:0] d_im = d_held[15:0];

    reg  signed [18:0] est_re, est_im;
    reg  signed [11:0] tr, ti, xr, xi, yr, yi;
    reg                sat_flag;

    always @(posedge clk)
        if (ph[1]) begin
            est_re   <= $signed({{3{d_re[15]}}, d_re}) - {e_re[17], e_re};
            est_im   <= $signed({{3{d_im[15]}}, d_im}) - {e_im[17], e_im};
            tr       <= q12(tx_in[31:16]);
            ti       <= q12(tx_in[15:0]);
            xr       <= q12(reference_in[31:16]);
            xi       <= q12(reference_in[15:0]);
            sat_flag <= tx_in[31:16] == 16'h7FFF || tx_in[31:16] == 16'h8000
                     || tx_in[15:0] == 16'h7FFF || tx_in[15:0] == 16'h8000;
        end

    // The shifter pair takes its select from a copy of the shift loaded in
    // cycle 2, which the placer can keep beside the pair. shift itself also
    // feeds the share sum and reached the pair through 2.34 ns of routing
    // (the guard alone at 26 lags, seed 3).
    reg [2:0] y_shift;

    always @(posedge clk)
        if (ph[2])
            y_shift <= shift;

    always @(posedge clk)
        if (ph[3]) begin
            yr <= scale12(est_re, y_shift);
            yi <= scale12(est_im, y_shift);
        end

    // PRODUCTS
    reg  signed [11:0] xk_re, xk_im;          // x(n - k)
    reg  signed [11:0] window_re, window_im;  // readout parts of the second pass
    reg                e_square;              // this sample squares the readout in slot 9
    wire               slot_9 = ph[9] && !e_square;
    wire               slot_r = ph[9] && e_square;

    // slots 2, 3 and 7 all square tx, for the meters, the window and P
    wire        a_tt = ph[2] | ph[3] | ph[7];
    wire [11:0] a_x = {12{a_tt | ph[4] | ph[8]}} & tr | {12{ph[5] | slot_9}} & ti
                    | {12{ph[6]}} & yr | {12{slot_r}} & window_re;
    wire [11:0] a_y = {12{a_tt}} & tr | {12{ph[4] | ph[5] | ph[6]}} & yr
                    | {12{ph[8] | slot_9}} & xk_re | {12{slot_r}} & window_re;
    // Multiplier B negates its multiplicand in the cycle that selects it, so
    // that select has a phase line of its own: the select of the shared
    // line reached it through 3.44 ns of routing from a flop with a large
    // fanout (place and route 6, seed 1). It takes an asynchronous reset,
    // unlike the shared line, so that yosys does not merge the two; its
    // first flop takes strobe_in, which no other unit has.
    (* keep *) reg [9:2] b_phase;

    always @(posedge clk or posedge rst)
        if (rst)
            b_phase <= 8'd0;
        else
            b_phase <= {b_phase[8:2], strobe_in};

    wire        b_slot_9 = b_phase[9] && !e_square;
    wire        b_slot_r = b_phase[9] && e_square;
    wire        b_tt = b_phase[2] | b_phase[3] | b_phase[7];
    wire [11:0] b_x = {12{b_tt | b_phase[4] | b_phase[8]}} & ti | {12{b_phase[5] | b_slot_9}} & tr
                    | {12{b_phase[6]}} & yi | {12{b_slot_r}} & window_im;
    wire [11:0] b_y = {12{a_tt}} & ti | {12{ph[4] | ph[5] | ph[6]}} & yi
                    | {12{ph[8] | slot_9}} & xk_im | {12{slot_r}} & window_im;

    wire signed [25:0] product_a, product_b;
    reg  [2:0]         negate;

    guard_dsp mul_a (.clk(clk), .a({a_x[11], a_x}), .b({a_y[11], a_y}), .p(product_a));
    guard_mul mul_b (.clk(clk), .a(b_x), .b(b_y), .p(product_b));

    // slots 5 and 9 subtract the product of B
    always @(posedge clk)
        negate <= {negate[1:0], ph[5] | slot_9};

    reg signed [24:0] q;

    always @(posedge clk)
        q <= negate[2] ? product_a[24:0] - product_b[24:0] : product_a[24:0] + product_b[24:0];

    // TRANSMIT AND ESTIMATE METERS
    // q holds pt in cycles 6, 7 and 11, cr 8, ci 9, py 10, lr 12 and li 13
    reg  [26:0] pts, leak_ts;
    reg  [33:0] ptl, pyl, leak_tl, leak_yl;
    reg  [7:0]  sat_hist;
    reg         snap_now, sat_clear_now;
    reg         meter_before, meter_echo;   // FREEZE, before and after D_b samples
    reg         meter_slow;                 // FREEZE after D_b samples, D_b of 32 or more

    always @(posedge clk or posedge rst)
        if (rst) begin
            pts      <= 27'd0;
            ptl      <= 34'd0;
            pyl      <= 34'd0;
            leak_ts  <= 27'd0;
            leak_tl  <= 34'd0;
            leak_yl  <= 34'd0;
            sat_hist <= 8'd0;
        end else begin
            // FREEZE averages the slow meter over 32 samples until the first
            // echo can return and then holds it, and behind a bulk delay of
            // 32 or more slows the fast one to 32
            if (ph[4]) begin
                leak_ts <= pts - (meter_slow ? {5'd0, pts[26:5]} : {3'd0, pts[26:3]});
                leak_tl <= ptl - (meter_before ? {5'd0, ptl[33:5]} : {10'd0, ptl[33:10]});
            end
            if (ph[6]) begin
                pts <= leak_ts + (meter_slow ? {5'd0, q[23:2]} : {3'd0, q[23:0]});
                if (!meter_echo)
                    ptl <= leak_tl + (meter_before ? {5'd0, q[23:0], 5'd0} : {10'd0, q[23:0]});
            end
            if (ph[8]) begin
                leak_yl  <= pyl - {10'd0, pyl[33:10]};
                sat_hist <= {sat_hist[6:0], sat_flag};
            end
            if (ph[10])
                pyl <= leak_yl + {10'd0, q[23:0]};
            // decision side effects, after this sample has entered
            if (snap_now)
                ptl <= {pts, 7'd0};
            if (sat_clear_now)
                sat_hist <= 8'd0;
        end

    // Q HISTORY
    // The history of q is a 16-word distributed RAM that is not reset. Its
    // read register is held at zero until 14 ring steps have passed since
    // the reset, so the sums see the zero history of a reset path.
    reg        [24:0] q_history [0:15];
    reg        [3:0]  history_pointer;
    reg        [3:0]  history_fill;
    reg signed [24:0] q_leaving;
    wire              history_full = history_fill[3] && history_fill[2] && history_fill[1];
    wire              ring_step    = ph[7] | ph[8] | ph[9] | ph[10];

    always @(posedge clk)
        if (ring_step)
            q_history[history_pointer] <= q;

    always @(posedge clk)
        if (!history_full)
            q_leaving <= 25'sd0;
        else if (ring_step)
            q_leaving <= q_history[history_pointer + 4'd2];

    always @(posedge clk or posedge rst)
        if (rst) begin
            history_pointer <= 4'd0;
            history_fill    <= 4'd0;
        end else if (ring_step) begin
            history_pointer <= history_pointer + 4'd1;
            if (!history_full)
                history_fill <= history_fill + 4'd1;
        end

    // WINDOW SUMS
    // Four sums over four samples rotate through one adder pair in cycles 7
    // to 10. The entry that is next at the head has the value that leaves it
    // taken off one step ahead (the q of 15 ring steps before), so the head
    // update is a single add. For the pt entry that step is cycle 10 of the
    // sample before.
    reg signed [26:0] ring_sum [0:3];
    reg signed [26:0] head_base;
    integer k;

    wire signed [26:0] q_wide   = {{2{q[24]}}, q};
    wire signed [26:0] old_wide = {{2{q_leaving[24]}}, q_leaving};

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (k = 0; k < 4; k = k + 1)
                ring_sum[k] <= 27'sd0;
            head_base <= 27'sd0;
        end else if (ring_step) begin
            ring_sum[0] <= ring_sum[1];
            ring_sum[1] <= ring_sum[2];
            ring_sum[2] <= ring_sum[3];
            ring_sum[3] <= head_base + q_wide;
            head_base   <= ring_sum[1] - old_wide;
        end

    // sums after the updates: pt in entry 2 in cycle 9, cr in entry 2 and ci in
    // entry 3 in cycle 10, py in entry 3 from cycle 11
    wire signed [26:0] sum_pt = ring_sum[2];
    wire signed [26:0] sum_cr = ring_sum[2];
    wire signed [26:0] sum_ci = ring_sum[3];
    wire signed [26:0] sum_py = ring_sum[3];

    // MAGNITUDE AND STEADY FLAG
    wire [25:0] cr_abs = sum_cr[25:0] ^ {26{sum_cr[26]}};
    wire [25:0] ci_abs = sum_ci[25:0] ^ {26{sum_ci[26]}};
    reg  [25:0] major, cr_held, ci_held;
    reg         cr_larger;
    wire [25:0] major_now = cr_larger ? cr_held : ci_held;
    wire [25:0] minor_now = cr_larger ? ci_held : cr_held;
    reg  signed [26:0] mag_gain;
    reg  [26:0] mag;
    reg         steady;
    reg         estimate_empty;   // y of the last four samples is zero, as with cleared taps

    always @(posedge clk or posedge rst)
        if (rst) begin
            major      <= 26'd0;
            cr_held  <= 26'd0;
            ci_held  <= 26'd0;
            cr_larger <= 1'b0;
            mag_gain <= 27'sd0;
            mag      <= 27'd0;
            steady   <= 1'b0;
            estimate_empty <= 1'b1;
        end else begin
            // the parts are ordered in cycle 11 by a compare taken in cycle 10
            if (ph[10]) begin
                cr_held   <= cr_abs;
                ci_held   <= ci_abs;
                cr_larger <= cr_abs > ci_abs;
            end
            if (ph[11]) begin
                major    <= major_now;
                mag_gain <= $signed({2'd0, minor_now[25:1]}) - $signed({4'd0, major_now[25:3]});
                steady   <= {7'd0, sum_py} <= {6'd0, pyl[33:8], 2'd0};
                estimate_empty <= sum_py == 27'sd0;
            end
            if (ph[12])
                mag <= {1'b0, major} + (mag_gain[26] ? 27'd0 : mag_gain);
        end

    // LOGARITHMS
    // one unit takes a value in each of the cycles 7 to 13
    reg  [37:0] read_pxb;
    reg  [27:0] read_sum;
    reg  [23:0] read_max;
    reg  [1:0]  block_source;    // 0 P, 1 read peak, 2 S
    reg  [23:0] gain_acc;
    reg         sum_due, e_peak;

    wire [1:0]  block_pick = sum_due ? 2'd2 : e_peak ? 2'd1 : 2'd0;
    wire [37:0] block_value = (block_pick == 2'd2) ? {10'd0, read_sum}
                            : (block_pick == 2'd1) ? {14'd0, read_max} : read_pxb;
    wire [39:0] log_in = {40{ph[7]}}  & {6'd0, pts, 7'd0}
                       | {40{ph[8]}}  & {6'd0, ptl}
                       | {40{ph[9]}}  & {14'd0, sum_pt[25:0]}
                       | {40{ph[10]}} & {2'd0, block_value}
                       | {40{ph[11]}} & {24'd0, gain_acc[23:8]}
                       | {40{ph[12]}} & {14'd0, sum_py[25:0]}
                       | {40{ph[13]}} & {13'd0, mag};
    wire [5:0]  log_msb;
    wire        log_zero;
    wire [15:0] log_v;

    guard_log log_unit (.clk(clk), .rst(rst), .value(log_in), .load(|ph[15:9]),
                        .msb(log_msb), .zero(log_zero), .result(log_v));

    // results of sample n - 1 as the decision of sample n reads them
    reg  [15:0] log_pts, log_ptl, log_t, log_g, log_y, log_p;
    reg  signed [20:0] log_g_cut;     // 2 L(G) - 4, so that no cut raises the gain
    reg  [4:0]  read_shift;
    reg  signed [19:0] loop_base, loop_new;
    reg  [1:0]  source_1, source_2;

    always @(posedge clk or posedge rst)
        if (rst) begin
            log_pts   <= 16'd0;
            log_ptl   <= 16'd0;
            log_t     <= 16'd0;
            log_g     <= 16'd0;
            log_g_cut <= -21'sd4;
            log_y     <= 16'd0;
            log_p     <= 16'd0;
            read_shift <= 5'd0;
            loop_new  <= 20'sd0;
            loop_base <= 20'sd0;
            block_source <= 2'd0;
            source_1  <= 2'd0;
            source_2  <= 2'd0;
        end else begin
            if (ph[10]) log_pts <= log_v;
            if (ph[11]) log_ptl <= log_v;
            if (ph[12]) log_t   <= log_v;
            if (ph[14]) log_g   <= log_v;
            if (ph[14]) log_g_cut <= {4'd0, log_v, 1'b0} - 21'sd4;
            if (ph[15]) log_y   <= log_v;
            if (ph[10]) block_source <= block_pick;
            if (ph[11]) source_1 <= block_source;
            if (ph[12]) source_2 <= source_1;
            // the shift of the second pass, from the leading one of the peak
            if (ph[12] && source_1 == 2'd1)
                read_shift <= log_zero ? 5'd0 : log_msb[4:0] + 5'd1;
            if (ph[13] && source_2 == 2'd0)
                log_p <= log_v;
            // loop = L(S) + 512 s + L(TAPS^2) - 2 L(P)
            loop_base <= $signed({6'd0, read_shift, 9'd0}) + LAG_SQUARE_LP - $signed({3'd0, log_p, 1'b0});
            if (ph[13] && source_2 == 2'd2) begin
                loop_new <= (log_v == 16'd0 || log_p == 16'd0) ? -20'sd32768
                          : $signed({4'd0, log_v}) + loop_base;
            end
        end

    // L(y) of sample n - 1 arrives in cycle 7 of sample n when the strobes are eight apart
    wire [15:0] log_y_now   = ph[15] ? log_v : log_y;
    wire [15:0] log_mag_now = log_v;

    // DECISION STATE
    reg         st_first, st_down, st_pend, st_hold, st_iso_valid, st_alarm, st_snapped;
    reg  [1:0]  st_seq, st_iso_wait;
    reg  [10:0] st_count;
    reg         st_within;        // st_count is at most st_bulk
    reg  [10:0] st_count_inc;     // st_count + 1
    reg  [8:0]  st_bulk, st_pend_bulk;
    reg  [15:0] st_effect, st_event_at, gain_cap;
    reg  [2:0]  st_event_kind;
    reg  [3:0]  st_cause, st_looks;
    reg  [10:0] st_tx_wait;
    reg  signed [15:0] st_iso_lp;
    reg         dec_adapt, dec_clear;

    // PATH SEQUENCE, CYCLES 3 AND 4
    // The hold count runs up from zero to its last value, D_b + 31 in MUTE
    // and 2 D_b + 2 TAPS + 31 in FREEZE, which is kept beside the bulk
    // delay, so no adder follows the event tests. The compares are
    // registered in cycle 3 and the sequence is taken in cycle 4.
    reg  [10:0] st_limit;
    reg  [8:0]  st_compare;
    reg         count_done, bulk_new, effect_match;
    reg         count_nine;       // the next FREEZE decision is the tenth

    always @(posedge clk)
        if (ph[3]) begin
            count_done   <= st_count == st_limit;
            count_nine   <= st_count == 11'd9;
            bulk_new     <= c_bulk != st_compare;
            effect_match <= idx_effect == st_effect;
            meter_before <= st_seq == FREEZE && st_within;
            meter_echo   <= st_seq == FREEZE && !st_within;
            meter_slow   <= st_seq == FREEZE && !st_within && st_bulk[8:5] != 4'd0;
        end

    wire        advance     = !st_first && st_seq != RUN;
    wire        to_freeze   = advance && count_done && st_seq == MUTE;
    wire        to_run      = advance && count_done && st_seq == FREEZE;
    wire        ev_rejoin   = !c_down && st_down;
    wire        ev_slip_now = !c_down && !st_down && c_slip;
    // a BULK_DELAY write takes effect K + 1 samples after it is seen
    wire        bulk_differs = !st_first && bulk_new;
    wire        bulk_due     = !st_first && !bulk_differs && st_pend && effect_match;
    wire        a_enter      = st_first || c_down || ev_rejoin || ev_slip_now || bulk_due;
    wire        a_event      = st_first || ev_rejoin || ev_slip_now || bulk_due;

    wire [1:0]  a_seq        = a_enter ? MUTE : to_freeze ? FREEZE : to_run ? RUN : st_seq;
    wire [10:0] a_count      = (a_enter || to_freeze) ? 11'd0
                             : (advance && !count_done) ? st_count_inc : st_count;
    wire [8:0]  a_bulk       = st_first ? c_bulk : bulk_due ? st_pend_bulk : st_bulk;
    wire        a_pend       = !st_first && (bulk_differs || st_pend && !bulk_due);
    wire [8:0]  a_pend_bulk  = bulk_differs ? c_bulk : st_pend_bulk;
    wire [15:0] a_effect     = bulk_differs ? idx_bulk : st_effect;
    wire [2:0]  a_event_kind = bulk_due ? EV_BULK : ev_rejoin ? EV_REJOIN : ev_slip_now ? EV_SLIP
                             : st_first ? EV_RESET : st_event_kind;
    wire [15:0] a_event_at   = a_event ? idx_effect : st_event_at;
    wire        a_down       = c_down || st_down && !ev_rejoin;
    wire        a_clear      = st_first || bulk_due;
    wire        a_start      = a_enter || to_freeze;
    wire        a_hold       = a_enter || st_hold;
    wire        a_iso_valid  = !a_enter && st_iso_valid;
    wire [3:0]  a_looks      = a_enter ? 4'd0 : st_looks;

    reg         p_first, p_down, p_pend, p_hold, p_iso_valid, p_clear, p_restart, p_snap, p_start;
    reg         p_running, p_on;
    reg         p_freeze;       // FREEZE from the first echo on, the looks fire on the rise alone
    reg         p_short;        // D_b below 32, FREEZE arms above CUT_MIN
    reg         p_long;         // D_b of 64 or more, RISE alone
    reg         p_tx_snap;      // the limit's hold-off reaches the snap of the slow meter
    reg  [1:0]  p_seq;
    reg  [10:0] p_count, p_limit, p_freeze_limit;
    reg         p_within;
    reg  [10:0] p_count_inc;
    reg  [8:0]  p_bulk, p_pend_bulk;
    reg  [15:0] p_effect, p_event_at;
    reg  [2:0]  p_event_kind;
    reg  [3:0]  p_looks;
    reg  [15:0] p_cap;
    reg  [10:0] p_tx_wait;
    reg         p_tx_waiting;
    reg  [9:0]  round_last;
    wire        enter_trip_now;

    always @(posedge clk or posedge rst)
        if (rst) begin
            p_first <= 1'b1; p_down <= 1'b0; p_pend <= 1'b0; p_hold <= 1'b1; p_iso_valid <= 1'b0;
            p_clear <= 1'b0; p_restart <= 1'b0; p_snap <= 1'b0; p_start <= 1'b0;
            p_running <= 1'b0; p_on <= 1'b0; p_seq <= MUTE; p_count <= 11'd0; p_bulk <= 9'd9;
            p_pend_bulk <= 9'd9; p_effect <= 16'd0; p_event_at <= 16'd0; p_event_kind <= 3'd0;
            p_looks <= 4'd0; p_cap <= 16'd0; p_tx_wait <= 11'd0; p_tx_waiting <= 1'b0;
            round_last <= 10'd255; p_limit <= 11'd40; p_freeze <= 1'b0; p_tx_snap <= 1'b0;
            p_freeze_limit <= 11'd40; p_short <= 1'b1; p_long <= 1'b0; p_within <= 1'b1;
            p_count_inc <= 11'd1;
        end else if (ph[5]) begin
            p_limit        <= {2'd0, p_bulk} + 11'd31;
            p_freeze_limit <= {1'b0, p_bulk, 1'b0} + FREEZE_LAST;
            // the meter windows and the next count of the next decision,
            // formed here so that no carry chain follows the count's write-back
            p_within       <= p_count <= {2'd0, p_bulk};
            p_count_inc    <= p_count + 11'd1;
        end else if (ph[3]) begin
            p_running    <= st_seq == RUN;
            // the meters of this decision hold sample D_b of FREEZE, the first
            // that an echo can reach, when those of the decision before held
            // the sample before it
            p_freeze     <= st_seq == FREEZE && meter_echo;
            p_short      <= st_bulk[8:5] == 4'd0;
            p_long       <= st_bulk[8:6] != 3'd0;
            p_tx_snap    <= st_tx_wait == 11'd1025;
            p_cap        <= (c_target < gain_cap) ? c_target : gain_cap;
            p_tx_wait    <= st_tx_wait - 11'd1;
            p_tx_waiting <= st_tx_wait != 11'd0;
            round_last   <= ~(10'h3FF << c_rounds);
        end else if (ph[4]) begin
            p_first      <= 1'b0;
            p_down       <= a_down;
            p_pend       <= a_pend;
            p_hold       <= a_hold;
            p_iso_valid  <= a_iso_valid;
            p_clear      <= a_clear;
            p_restart    <= a_start;
            // FREEZE outlasts ten decisions, so its tenth goes on from nine
            p_snap       <= to_run || st_seq == FREEZE && !a_enter && count_nine;
            p_start      <= a_start;
            p_on         <= a_seq != MUTE;
            p_seq        <= a_seq;
            p_count      <= a_count;
            p_bulk       <= a_bulk;
            p_pend_bulk  <= a_pend_bulk;
            p_effect     <= a_effect;
            p_event_at   <= a_event_at;
            p_event_kind <= a_event_kind;
            p_looks      <= a_looks;
        end else if (ph[9] && enter_trip_now)
            p_event_at <= idx_effect;

    // MEASURES AND TESTS, CYCLES 4 TO 7
    reg                e_read_end;      // the readout of this sample is its last
    wire        [15:0] log_ptl_now = st_snapped ? log_pts : log_ptl;
    reg  signed [16:0] rise;
    reg  signed [18:0] excess_tx;
    reg                ptl_nonzero, ramp_up, ramp_down;
    reg  [1:0]         iso_wait;
    reg                consume;
    reg                arm_above;
    reg  [10:0]        rise_threshold;
    reg                gain_at_start;   // no cut since GAIN_START was set
    reg  signed [16:0] rise_max;
    reg  signed [17:0] rho_less_t, share_less_t;
    reg  [24:0]        ramp_sum;
    reg  signed [24:0] ramp_diff;
    reg                tx_trip;
    reg  [3:0]         looks_after;
    reg                corr_reach, corr_snap;
    reg  signed [18:0] excess_corr;
    reg  signed [20:0] excess_iso;
    reg  signed [18:0] excess_limit;  // saturation or transmit-limit excess
    reg                sat_trip;
    reg  [23:0]        ramp_gain;
    reg  signed [20:0] word_corr, word_other, word_iso;
    reg  signed [19:0] floor_corr;
    reg                iso_cut, other_cut, corr_over, other_over;
    reg  signed [18:0] share_y;
    reg  [3:0]         other_cause;
    reg  signed [15:0] iso_lp_new;
    reg                gain_nonzero;

    wire [3:0]         sat_count = {3'd0, sat_hist[0]} + {3'd0, sat_hist[1]} + {3'd0, sat_hist[2]}
                                 + {3'd0, sat_hist[3]} + {3'd0, sat_hist[4]} + {3'd0, sat_hist[5]}
                                 + {3'd0, sat_hist[6]} + {3'd0, sat_hist[7]};
    wire signed [20:0] twice_log_g = {4'd0, log_g, 1'b0};
    // ISOLATION = 2 L(G) - loop - 4096, the constant taken on the top nine bits
    reg  signed [20:0] iso_diff;
    wire signed [20:0] iso_full = {iso_diff[20:12] - 9'd1, iso_diff[11:0]};
    wire signed [20:0] excess_other = iso_cut ? excess_iso
                                    : {{2{excess_limit[18]}}, excess_limit};
    reg  signed [19:0] less_margin;   // -ISO_MARGIN
    wire               cap_less = {p_cap, 8'd0} < gain_acc;

    always @(posedge clk or posedge rst)
        if (rst) begin
            rise <= 17'sd0; excess_tx <= 19'sd0; ptl_nonzero <= 1'b0; ramp_up <= 1'b0;
            ramp_down <= 1'b0; iso_wait <= WAIT_NONE; consume <= 1'b0; arm_above <= 1'b0; rise_threshold <= 11'd0;
            gain_at_start <= 1'b0;
            rise_max <= 17'sd0; rho_less_t <= 18'sd0; share_less_t <= 18'sd0; ramp_sum <= 25'd0;
            ramp_diff <= 25'sd0; tx_trip <= 1'b0; looks_after <= 4'd0; corr_reach <= 1'b0;
            corr_snap <= 1'b0; excess_corr <= 19'sd0; excess_iso <= 21'sd0; excess_limit <= 19'sd0;
            sat_trip <= 1'b0; ramp_gain <= 24'd0; word_corr <= 21'sd0; word_other <= 21'sd0;
            word_iso <= 21'sd0; floor_corr <= 20'sd0; share_y <= 19'sd0; iso_cut <= 1'b0;
            other_cut <= 1'b0; corr_over <= 1'b0; other_over <= 1'b0; other_cause <= 4'd0;
            iso_lp_new <= 16'sd0; iso_diff <= 21'sd0; gain_nonzero <= 1'b0; less_margin <= 20'sd0;
        end else begin
            if (ph[3])
                gain_at_start <= gain_acc[23:8] == c_start;

            if (ph[4]) begin
                rise        <= $signed({1'b0, log_pts}) - $signed({1'b0, log_ptl_now});
                excess_tx   <= $signed({3'd0, log_ptl_now}) - 19'sd8192 + $signed({3'd0, c_limit});
                ptl_nonzero <= log_ptl_now != 16'd0;
                gain_nonzero <= gain_acc[23:8] != 16'd0;
                less_margin <= -$signed({4'd0, c_margin});
                ramp_up     <= gain_acc < {p_cap, 8'd0};
                // The FREEZE threshold falls as the bulk delay lengthens the
                // reference and the first pass. With cleared taps a short bulk
                // delay leaves FREEZE too little of the first pass to clear the
                // envelope of the wanted signal, so the threshold falls below
                // it and stable starts are cut too. That threshold holds only
                // until the first cut, because the two decisions after a cut
                // still meter samples sent before it.
                rise_threshold <= !p_freeze ? c_rise
                                : estimate_empty && gain_at_start ? (p_short ? 11'd0 : p_long ? c_rise_long : c_rise_mid)
                                : p_long ? c_rise : p_short ? c_kept_short : c_kept_mid;
                ramp_down   <= cap_less;
            end

            if (ph[5]) begin
                arm_above    <= (p_running || p_freeze) && c_rise != 11'd0 && p_looks == 4'd0
                             && rise > $signed({6'd0, rise_threshold});
                rise_max     <= (rise > $signed({6'd0, c_cut_min})) ? rise : $signed({6'd0, c_cut_min});
                rho_less_t   <= $signed({9'd0, c_rho}) - $signed({2'd0, log_t});
                share_less_t <= $signed({{4{c_share[13]}}, c_share}) - $signed({2'd0, log_t});
                ramp_sum     <= {1'b0, gain_acc} + {9'd0, c_step};
                ramp_diff    <= $signed({1'b0, gain_acc}) - $signed({9'd0, c_step});
                tx_trip      <= !p_tx_waiting && c_limit != 16'd0 && ptl_nonzero
                             && excess_tx > 19'sd0;
                sat_trip     <= c_sat_count != 4'd0 && sat_count >= c_sat_count;
                // a readout that ends in this sample waits two decisions
                if (p_restart)
                    iso_wait <= WAIT_NONE;
                else if (e_read_end)
                    iso_wait <= p_on ? 2'd1 : 2'd2;
                else if (p_on && (st_iso_wait == 2'd1 || st_iso_wait == 2'd2))
                    iso_wait <= st_iso_wait - 2'd1;
                else if (p_on && st_iso_wait == 2'd0)
                    iso_wait <= WAIT_NONE;
                else
                    iso_wait <= st_iso_wait;
                consume <= p_on && !p_restart && !e_read_end && st_iso_wait == 2'd0;
            end

            if (ph[6]) begin
                looks_after <= arm_above ? 4'd7 : (p_looks != 4'd0) ? p_looks - 4'd1 : 4'd0;
                corr_reach  <= arm_above || p_looks != 4'd0;
                corr_snap   <= arm_above ? 1'b0 : p_looks == 4'd1;
                excess_corr <= {rise_max[16], rise_max[16], rise_max} + $signed({3'd0, c_margin});
                excess_iso  <= {loop_new[19], loop_new} + $signed({5'd0, c_margin});
                excess_limit <= sat_trip ? 19'sd512 + $signed({3'd0, c_margin}) : excess_tx;
                iso_cut     <= consume && gain_nonzero && loop_new > less_margin;
                // a sum past 24 bits is never below the cap
                if (ramp_up)
                    ramp_gain <= (ramp_sum < {1'b0, p_cap, 8'd0}) ? ramp_sum[23:0] : {p_cap, 8'd0};
                else if (ramp_down)
                    ramp_gain <= (ramp_diff > $signed({1'b0, p_cap, 8'd0})) ? ramp_diff[23:0] : {p_cap, 8'd0};
                else
                    ramp_gain <= gain_acc;
            end

            if (ph[7]) begin
                other_cut    <= iso_cut || p_on && (sat_trip || tx_trip);
                word_corr    <= log_g_cut - {{2{excess_corr[18]}}, excess_corr};
                word_iso     <= log_g_cut - excess_iso;
                word_other   <= log_g_cut - excess_other;
                other_over   <= excess_other > $signed({10'd0, c_cut_max});
                other_cause  <= iso_cut ? CAUSE_ISO : sat_trip ? CAUSE_SAT : CAUSE_TX;
                corr_over    <= excess_corr > $signed({8'd0, c_cut_max});
                floor_corr   <= {rho_less_t[17], rho_less_t[17], rho_less_t} - $signed({4'd0, log_y_now});
                share_y      <= {share_less_t[17], share_less_t} + $signed({3'd0, log_y_now});
                iso_diff     <= twice_log_g - {loop_new[19], loop_new};
            end

            if (ph[8])
                iso_lp_new   <= (iso_full[20:15] == {6{iso_full[20]}}) ? iso_full[15:0]
                              : {iso_full[20], {15{!iso_full[20]}}};
        end

    // CORRELATION CHECK AND CUT WORD, CYCLES 8 TO 10
    reg         coherent;
    reg  [13:0] parts_corr, parts_other, parts;
    reg         take_corr;

    // One exponent serves the cut and the isolation cap. When a cut is
    // taken the cap it overwrites is never read, because every cut holds
    // the ramp until the next estimate sets a new cap. Both mantissas are
    // formed in cycle 8, so the check only picks one in cycle 9: the pick
    // in front of the mantissa was the slowest path alone (6.48 ns, seed 3).
    wire        take_corr_now = corr_reach && !iso_cut && (coherent || p_freeze);
    wire [15:0] shifted  = gain_from(parts);
    wire [15:0] cut_gain = shifted;

    always @(posedge clk or posedge rst)
        if (rst) begin
            coherent <= 1'b0; parts <= 14'h2000; parts_corr <= 14'h2000; parts_other <= 14'h2000;
            take_corr <= 1'b0;
        end else begin
            if (ph[8]) begin
                // the share of y in the residual takes L(G^2) here, as pt holds G^2
                coherent    <= log_mag_now != 16'd0 && steady
                            && $signed({{2{share_y[18]}}, share_y}) + twice_log_g >= 21'sd0
                            && $signed({3'd0, log_mag_now, 1'b0}) + $signed({floor_corr[19], floor_corr}) >= 21'sd0;
                parts_corr  <= gain_parts(word_corr, gain_nonzero);
                parts_other <= gain_parts(other_cut ? word_other : word_iso, gain_nonzero || !other_cut);
            end
            if (ph[9]) begin
                take_corr <= take_corr_now;
                parts     <= take_corr_now ? parts_corr : parts_other;
            end
        end

    // COMMIT, CYCLE 10
    // the correlation outcome replaces the other one when the check fires,
    // and the flags of the outcome are registered with the pick in cycle 9
    localparam [1:0] G_KEEP = 2'd0, G_START = 2'd1, G_CUT = 2'd2, G_RAMP = 2'd3;
    reg         any_cut, enter_trip;
    reg  [1:0]  gain_source;
    reg  [23:0] gain_next;

    wire        any_cut_now    = take_corr_now || other_cut;
    // the limit's snap, 32 samples after its cut, in a decision that reaches the limit
    wire        tx_snap        = !take_corr && !iso_cut && !sat_trip && p_tx_waiting && p_tx_snap;
    assign      enter_trip_now = p_on && (take_corr_now ? corr_over : other_cut && other_over);

    always @(posedge clk or posedge rst)
        if (rst) begin
            any_cut     <= 1'b0;
            enter_trip  <= 1'b0;
            gain_source <= G_KEEP;
        end else if (ph[9]) begin
            any_cut     <= p_on && any_cut_now;
            enter_trip  <= enter_trip_now;
            if (!p_on)
                gain_source <= p_start ? G_START : G_KEEP;
            else if (enter_trip_now)
                gain_source <= G_START;
            else if (any_cut_now)
                gain_source <= G_CUT;
            else if (!consume && !p_hold && p_iso_valid)
                gain_source <= G_RAMP;
            else
                gain_source <= p_start ? G_START : G_KEEP;
        end

    wire [1:0]  seq_next = enter_trip ? MUTE : p_seq;
    wire        restart  = p_restart || any_cut;

    always @(*)
        case (gain_source)
            G_START: gain_next = {c_start, 8'd0};
            G_CUT:   gain_next = {cut_gain, 8'd0};
            G_RAMP:  gain_next = ramp_gain;
            default: gain_next = gain_acc;
        endcase

    always @(posedge clk or posedge rst)
        if (rst) begin
            st_first      <= 1'b1;
            st_down       <= 1'b0;
            st_pend       <= 1'b0;
            st_pend_bulk  <= 9'd9;
            st_hold       <= 1'b1;
            st_iso_valid  <= 1'b0;
            st_alarm      <= 1'b0;
            st_snapped    <= 1'b0;
            st_seq        <= MUTE;
            st_iso_wait   <= WAIT_NONE;
            st_count      <= 11'd0;
            st_within     <= 1'b1;
            st_count_inc  <= 11'd1;
            st_limit      <= 11'd40;
            st_compare    <= 9'd9;
            st_bulk       <= 9'd9;
            st_effect     <= 16'd0;
            st_event_at   <= 16'd0;
            st_event_kind <= 3'd0;
            st_cause      <= 4'd0;
            st_looks      <= 4'd0;
            st_tx_wait    <= 11'd0;
            st_iso_lp     <= 16'sd0;
            gain_cap      <= 16'd0;
            gain_acc      <= 24'd0;
            dec_adapt     <= 1'b0;
            dec_clear     <= 1'b0;
            snap_now      <= 1'b0;
            sat_clear_now <= 1'b0;
        end else begin
            snap_now      <= 1'b0;
            sat_clear_now <= 1'b0;
            if (ph[10]) begin
                st_first     <= p_first;
                st_down      <= p_down;
                st_pend      <= p_pend;
                st_pend_bulk <= p_pend_bulk;
                st_bulk      <= p_bulk;
                st_effect    <= p_effect;
                st_seq       <= seq_next;
                st_count     <= enter_trip ? 11'd0 : p_count;
                st_within    <= enter_trip || p_within;
                st_count_inc <= enter_trip ? 11'd1 : p_count_inc;
                st_limit     <= (seq_next == FREEZE) ? p_freeze_limit : p_limit;
                st_compare   <= p_pend ? p_pend_bulk : p_bulk;
                st_event_at  <= p_event_at;
                st_event_kind <= enter_trip ? EV_TRIP : p_event_kind;
                st_iso_wait  <= restart ? WAIT_NONE : iso_wait;
                gain_acc     <= gain_next;
                dec_adapt    <= seq_next == RUN && c_adapt;
                dec_clear    <= p_clear;
                if (p_on && consume) begin
                    st_iso_lp <= iso_lp_new;
                    gain_cap  <= shifted;
                end
                if (!p_on) begin
                    st_hold      <= p_hold;
                    st_iso_valid <= p_iso_valid;
                    st_looks     <= p_looks;
                    st_snapped   <= p_snap;
                    snap_now     <= p_snap;
                end else begin
                    st_hold      <= any_cut || (consume ? 1'b0 : p_hold);
                    st_iso_valid <= !enter_trip && (consume || p_iso_valid);
                    st_looks     <= enter_trip || take_corr ? 4'd0 : iso_cut ? p_looks : looks_after;
                    st_snapped   <= p_snap || take_corr || !iso_cut && corr_snap || tx_snap;
                    snap_now     <= p_snap || take_corr || !iso_cut && corr_snap || tx_snap;
                    sat_clear_now <= !take_corr && !iso_cut && sat_trip;
                    if (any_cut) begin
                        st_alarm <= 1'b1;
                        st_cause <= take_corr ? CAUSE_CORR : other_cause;
                    end else if (consume)
                        st_alarm <= 1'b0;
                    if (!take_corr && !iso_cut && !sat_trip)
                        st_tx_wait <= tx_trip ? 11'd1056 : p_tx_waiting ? p_tx_wait : 11'd0;
                end
            end
        end

    // restart order, seen by the estimate with the next strobe
    reg restart_order;

    always @(posedge clk or posedge rst)
        if (rst)
            restart_order <= 1'b0;
        else
            restart_order <= ph[10] && restart;

    // ISOLATION ESTIMATE CONTROL, CYCLE 3
    reg  [1:0] restart_wait;
    reg        live;
    reg        bank, read_active;
    reg  [4:0] lag, x_pointer;
    reg  [9:0] round;
    reg  [5:0] read_count;
    reg        e_accumulate, e_read, e_first_pass;
    reg  [4:0] e_lag;
    reg        late_accumulate, late_square, late_end;

    wire [1:0] wait_now  = restart_order ? 2'd2 : restart_wait;
    wire       est_drop  = wait_now == 2'd2;
    wire       est_reset = wait_now == 2'd1;
    wire       est_go    = !est_drop && live;
    wire       reading   = est_go && !est_reset && read_active;

    // accumulation, addresses taken in cycle 8
    reg        acc_bank, acc_first, acc_last, acc_end;
    reg  [4:0] acc_lag;

    always @(posedge clk or posedge rst)
        if (rst) begin
            restart_wait   <= 2'd0;
            live           <= 1'b0;
            bank           <= 1'b0;
            read_active    <= 1'b0;
            lag            <= 5'd0;
            x_pointer      <= 5'd0;
            round          <= 10'd0;
            read_count     <= 6'd0;
            e_accumulate   <= 1'b0;
            e_read         <= 1'b0;
            e_first_pass   <= 1'b0;
            e_square       <= 1'b0;
            e_read_end     <= 1'b0;
            e_peak         <= 1'b0;
            e_lag          <= 5'd0;
            late_accumulate <= 1'b0;
            late_square    <= 1'b0;
            late_end       <= 1'b0;
            sum_due        <= 1'b0;
            acc_bank       <= 1'b0;
            acc_first      <= 1'b1;
            acc_last       <= 1'b0;
            acc_end        <= 1'b0;
            acc_lag        <= 5'd0;
        end else begin
            if (ph[2])
                live <= !mute;

            if (ph[3]) begin
                restart_wait <= (wait_now == 2'd0) ? 2'd0 : wait_now - 2'd1;
                e_accumulate <= est_go && !(reading && read_count >= LAGS);
                e_read       <= reading;
                e_first_pass <= reading && read_count < LAGS;
                e_square     <= reading && read_count >= LAGS;
                e_read_end   <= reading && read_count == READ_LAST;
                e_peak       <= reading && read_count == LAGS - 6'd1;
                e_lag        <= (read_count >= LAGS) ? read_count[4:0] - LAGS[4:0] : read_count[4:0];
                if (est_reset) begin
                    bank        <= 1'b0;
                    lag         <= 5'd0;
                    round       <= 10'd0;
                    read_active <= 1'b0;
                    read_count  <= 6'd0;
                end else if (reading) begin
                    read_count <= read_count + 6'd1;
                    if (read_count == READ_LAST)
                        read_active <= 1'b0;
                end
            end else if (restart_order)
                restart_wait <= 2'd2;

            if (ph[7])
                x_pointer <= x_pointer + 5'd1;

            if (ph[8]) begin
                acc_bank  <= bank;
                acc_lag   <= lag;
                acc_first <= round == 10'd0;
                acc_last  <= lag == LAG_LAST;
                acc_end   <= lag == LAG_LAST && round >= round_last;
            end

            // lag, round and bank advance
            if (ph[9] && e_accumulate) begin
                lag <= acc_last ? 5'd0 : lag + 5'd1;
                if (acc_end) begin
                    round       <= 10'd0;
                    bank        <= ~bank;
                    read_active <= 1'b1;
                    read_count  <= 6'd0;
                end else if (acc_last)
                    round <= round + 10'd1;
            end

            if (ph[10] && sum_due)
                sum_due <= 1'b0;
            if (ph[11]) begin
                late_accumulate <= e_accumulate;
                late_square     <= e_square;
                late_end        <= e_read_end;
            end
            if (ph[13] && late_end)
                sum_due <= 1'b1;
        end

    // BLOCK RAM
    // Lag sums of both banks, real and imaginary parts apart, below 128 and
    // the reference history above. Port A reads in cycles 4, 5, 6, 10 and 11,
    // port B writes in cycles 7, 12 and 13.
    (* ram_style = "block", no_rw_check *)
    reg  [34:0] est_mem [0:255];
    reg  [34:0] mem_q;
    reg  [7:0]  read_address, write_address;
    reg         read_enable, write_enable;
    reg  [34:0] write_data;
    reg  signed [34:0] part;

    wire signed [34:0] acc_new = part + {{10{q[24]}}, q};

    always @(*) begin
        read_enable  = 1'b0;
        read_address = {3'b100, x_pointer - lag};
        if ((ph[4] || ph[5]) && e_read) begin
            read_enable  = 1'b1;
            read_address = {1'b0, ~bank, e_lag, ph[5]};
        end else if (ph[6]) begin
            read_enable  = 1'b1;
            read_address = {3'b100, x_pointer - lag};
        end else if ((ph[10] || ph[11]) && e_accumulate) begin
            read_enable  = 1'b1;
            read_address = {1'b0, acc_bank, acc_lag, ph[11]};
        end
    end

    always @(*) begin
        write_enable  = 1'b0;
        write_address = {1'b0, acc_bank, acc_lag, ph[13]};
        write_data    = acc_new;
        if (ph[7]) begin
            write_enable  = 1'b1;
            write_address = {3'b100, x_pointer};
            write_data    = {11'd0, xr, xi};
        end else if ((ph[12] || ph[13]) && late_accumulate)
            write_enable = 1'b1;
    end

    always @(posedge clk)
        if (write_enable)
            est_mem[write_address] <= write_data;

    always @(posedge clk)
        if (read_enable)
            mem_q <= est_mem[read_address];

    // The fabric register after the block RAM serves the readout in cycles
    // 6 and 7 and the lag sums in cycles 12 and 13. A lag sum reads as zero
    // in the first round of a block.
    always @(posedge clk)
        if ((ph[11] || ph[12]) && acc_first)
            part <= 35'sd0;
        else
            part <= mem_q;

    // lag zero takes x(n) itself, which is written after the history read
    always @(posedge clk)
        if (ph[7]) begin
            xk_re <= (lag == 5'd0) ? xr : mem_q[23:12];
            xk_im <= (lag == 5'd0) ? xi : mem_q[11:0];
        end

    // ESTIMATE DATA
    // The readout parts leave the block RAM in cycles 5 and 6 and pass a
    // fabric register first. The first pass ORs their one's-complement bits
    // 34..11, the second takes bits s + 11..s in two steps.
    wire [23:0]        part_peak = part[34:11] ^ {24{part[34]}};
    wire signed [34:0] part_coarse = part >>> {read_shift[4:3], 3'd0};
    reg  signed [18:0] coarse_re, coarse_im;
    wire signed [18:0] fine_re = coarse_re >>> read_shift[2:0];
    wire signed [18:0] fine_im = coarse_im >>> read_shift[2:0];

    reg  [37:0] pxb;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pxb       <= 38'd0;
            read_pxb  <= 38'd0;
            read_max  <= 24'd0;
            read_sum  <= 28'd0;
            coarse_re <= 19'sd0;
            coarse_im <= 19'sd0;
            window_re <= 12'sd0;
            window_im <= 12'sd0;
        end else begin
            if (ph[3] && est_reset) begin
                pxb      <= 38'd0;
                read_pxb <= 38'd0;
                read_max <= 24'd0;
                read_sum <= 28'd0;
            end
            if ((ph[6] || ph[7]) && e_first_pass)
                read_max <= read_max | part_peak;
            if (ph[6] && e_square)
                coarse_re <= part_coarse[18:0];
            if (ph[7] && e_square) begin
                coarse_im <= part_coarse[18:0];
                window_re <= fine_re[11:0];
            end
            if (ph[8] && e_square)
                window_im <= fine_im[11:0];
            if (ph[11] && e_accumulate) begin
                if (acc_end) begin
                    read_pxb <= pxb + {14'd0, q[23:0]};
                    pxb      <= 38'd0;
                    read_max <= 24'd0;
                    read_sum <= 28'd0;
                end else
                    pxb <= pxb + {14'd0, q[23:0]};
            end
            if (ph[13] && late_square)
                read_sum <= read_sum + {4'd0, q[23:0]};
        end

    // OUTPUTS
    reg        shown_first;
    reg  [3:0] cause_shown;
    reg        hold_shown, iso_valid_shown;
    reg  [15:0] iso_lp_shown, event_at_shown;
    reg  [2:0] event_kind_shown;

    always @(posedge clk or posedge rst)
        if (rst) begin
            shown_first      <= 1'b1;
            gain             <= 16'd0;
            mute             <= 1'b1;
            adapt            <= 1'b0;
            clear            <= 1'b0;
            bulk_delay       <= 9'd9;
            alarm_pin        <= 1'b0;
            cause_shown      <= 4'd0;
            hold_shown       <= 1'b1;
            iso_valid_shown  <= 1'b0;
            iso_lp_shown     <= 16'd0;
            event_at_shown   <= 16'd0;
            event_kind_shown <= 3'd0;
        end else if (ph[3]) begin
            shown_first      <= 1'b0;
            gain             <= gain_acc[23:8];
            mute             <= st_seq == MUTE;
            adapt            <= dec_adapt;
            clear            <= dec_clear;
            bulk_delay       <= shown_first ? c_bulk : st_bulk;
            alarm_pin        <= st_alarm;
            cause_shown      <= st_cause;
            hold_shown       <= st_hold;
            iso_valid_shown  <= st_iso_valid;
            iso_lp_shown     <= st_iso_lp;
            event_at_shown   <= st_event_at;
            event_kind_shown <= st_event_kind;
        end else if (shown_first)
            bulk_delay <= bulk_clamped;

    always @(posedge clk or posedge rst)
        if (rst)
            mute_pin <= 1'b1;
        else
            mute_pin <= mute || lost_in;

    assign gain_now    = {16'd0, gain};
    assign status      = {18'd0, iso_valid_shown, hold_shown, cause_shown, 4'd0, adapt, 1'b0,
                          alarm_pin, mute};
    assign isolation   = {15'd0, iso_valid_shown, iso_lp_shown};
    assign event_index = {13'd0, event_kind_shown, event_at_shown};

endmodule
