// Gain, isolation estimate and oscillation guard of one canceller path.
module guard (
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
    localparam [3:0] LOOKS = 4'd8;

    // ARITHMETIC FUNCTIONS
    // rounding adds bit 3 to the top twelve bits, except at the positive limit
    function signed [11:0] q12(input [15:0] v);
        q12 = v[15:4] + {11'd0, v[3] && v[15:4] != 12'h7FF};
    endfunction

    // shift s in -3..13 taken as 8 v floor-shifted right by s + 3, so one
    // right shifter serves both directions, then 12-bit saturation
    function signed [11:0] scale12(input signed [18:0] v, input [4:0] amount);
        reg signed [21:0] w;
        begin
            w = {v, 3'b000};
            w = w >>> amount;
            scale12 = (w[21:11] == {11{w[21]}}) ? w[11:0] : {w[21], {11{!w[21]}}};
        end
    endfunction

    // bits s+11..s of v, largest step first so every stage is only as wide as it must be
    function [11:0] window12(input signed [34:0] v, input [4:0] amount);
        reg signed [26:0] w16;
        reg signed [18:0] w8;
        reg signed [14:0] w4;
        reg signed [12:0] w2;
        begin
            w16 = amount[4] ? {{8{v[34]}}, v[34:16]} : v[26:0];
            w8  = amount[3] ? w16[26:8] : w16[18:0];
            w4  = amount[2] ? w8[18:4] : w8[14:0];
            w2  = amount[1] ? w4[14:2] : w4[12:0];
            window12 = amount[0] ? w2[12:1] : w2[11:0];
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

    // log value y in 1/256 steps clamped to 12 bits, with a zero flag on top
    // for a negative y or a zero gain
    function [12:0] gain_word(input signed [20:0] y, input gain_nonzero);
        gain_word = {y[20] || !gain_nonzero, (!y[20] && |y[19:12]) ? 12'hFFF : y[11:0]};
    endfunction

    function [15:0] gain_for(input [12:0] word);
        reg [24:0] m;
        begin
            m = {16'd0, {1'b1, word[7:0]} - {4'd0, exp_correction(word[7:4])}} << word[11:8];
            gain_for = word[12] ? 16'd0 : m[23:8];
        end
    endfunction

    // the same split in a mantissa, a shift and a zero flag, for a shift one cycle later
    function [13:0] gain_parts(input signed [20:0] y, input gain_nonzero);
        reg [11:0] yc;
        begin
            yc = (!y[20] && |y[19:12]) ? 12'hFFF : y[11:0];
            gain_parts = {y[20] || !gain_nonzero, yc[11:8], {1'b1, yc[7:0]} - {4'd0, exp_correction(yc[7:4])}};
        end
    endfunction

    // PATH STATE
    reg         first, path_down, hold, iso_valid, alarm;
    reg  [1:0]  seq;
    reg  [8:0]  count;
    reg  [8:0]  bulk_now, pend_value;
    reg         pend;
    reg  [15:0] effect;
    reg  [23:0] gain_acc;
    reg  [3:0]  cause, looks;
    reg  [15:0] event_at;
    reg  [2:0]  event_kind;
    reg  signed [15:0] iso_lp;
    reg  [15:0] gain_cap;
    reg  [10:0] tx_wait;

    // PHASES
    // ph[k] is high k cycles after tx_strobe, independent of the next strobe
    reg  [12:0] stage;
    wire [13:0] ph = {stage, tx_strobe};

    always @(posedge clk or posedge rst)
        if (rst)
            stage <= 13'd0;
        else
            stage <= {stage[11:0], tx_strobe};

    // Two more copies drive the meters and the estimate, so that no phase net
    // reaches every section. One is inverted and one has a synchronous reset,
    // which keeps synthesis from merging them with the first.
    reg  [12:0] stage_m_n, stage_e;
    wire [13:0] ph_m = {~stage_m_n, tx_strobe};
    wire [13:0] ph_e = {stage_e, tx_strobe};

    always @(posedge clk or posedge rst)
        if (rst)
            stage_m_n <= 13'h1FFF;
        else
            stage_m_n <= {stage_m_n[11:0], !tx_strobe};

    always @(posedge clk)
        if (rst)
            stage_e <= 13'd0;
        else
            stage_e <= {stage_e[11:0], tx_strobe};

    // SETTINGS AND EVENTS AT TX_STROBE
    wire [31:0] w_ctrl   = cfg[0*32 +: 32];
    wire [31:0] w_bulk   = cfg[1*32 +: 32];
    wire [31:0] w_target = cfg[4*32 +: 32];
    wire [31:0] w_start  = cfg[5*32 +: 32];
    wire [31:0] w_step   = cfg[6*32 +: 32];
    wire [31:0] w_margin = cfg[7*32 +: 32];
    wire [31:0] w_txlim  = cfg[8*32 +: 32];
    wire [31:0] w_trip   = cfg[9*32 +: 32];

    wire [8:0] cfg_bulk = (w_bulk[8:3] == 6'd0) ? 9'd8
                        : (w_bulk[8:5] == 4'hF && w_bulk[4:0] != 5'd0) ? 9'd480 : w_bulk[8:0];

    reg        s_adapt, s_host_mute;
    reg [8:0]  s_bulk;
    reg [15:0] s_target, s_start, s_step;
    reg [15:0] s_txlim_lp, s_rise_lp, s_rho_lp, s_share_lp, s_cut_max_lp, s_cut_min_lp;
    reg [3:0]  s_rounds, s_sat_count;
    reg [15:0] idx, idx_next, idx_effect;
    reg        bulk_differs, bulk_due;
    reg        ev_ready, ev_slip, ev_lost;
    reg        slip_seen, lost_seen;
    reg [31:0] d_held;

    always @(posedge clk)
        if (tick)
            d_held <= rx_sample;

    always @(posedge clk or posedge rst)
        if (rst) begin
            slip_seen <= 1'b0;
            lost_seen <= 1'b0;
        end else if (tx_strobe) begin
            slip_seen <= 1'b0;
            lost_seen <= 1'b0;
        end else begin
            slip_seen <= slip_seen | slip;
            lost_seen <= lost_seen | clock_lost;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            s_adapt      <= 1'b0;
            s_host_mute  <= 1'b0;
            s_bulk       <= 9'd8;
            s_target     <= 16'd0;
            s_start      <= 16'd0;
            s_step       <= 16'd0;
            s_txlim_lp   <= 16'd0;
            s_rise_lp    <= 16'd0;
            s_rho_lp     <= 16'd0;
            s_share_lp   <= 16'd0;
            s_cut_max_lp <= 16'd0;
            s_rounds     <= 4'd2;
            s_sat_count  <= 4'd0;
            s_cut_min_lp <= 16'd0;
            idx          <= 16'd0;
            idx_next     <= 16'd0;
            idx_effect   <= 16'd0;
            bulk_differs <= 1'b0;
            bulk_due     <= 1'b0;
            ev_ready     <= 1'b0;
            ev_slip      <= 1'b0;
            ev_lost      <= 1'b0;
        end else if (tx_strobe) begin
            s_adapt      <= w_ctrl[1];
            s_host_mute  <= w_ctrl[2];
            s_bulk       <= cfg_bulk;
            s_target     <= w_target[15:0];
            s_start      <= w_start[15:0];
            s_step       <= w_step[15:0];
            s_txlim_lp   <= w_txlim[15:0];
            s_rise_lp    <= {5'd0, w_trip[5:0], 5'd0};
            s_rho_lp     <= {7'd0, w_trip[10:6], 4'd0};
            s_share_lp   <= {5'd0, w_trip[15:11], 6'd0};
            s_rounds     <= (w_trip[19:16] < 4'd2) ? 4'd2 : (w_trip[19:16] > 4'd10) ? 4'd10 : w_trip[19:16];
            s_cut_max_lp <= {5'd0, w_trip[23:20], 7'd0};
            s_sat_count  <= w_trip[27:24];
            s_cut_min_lp <= {5'd0, w_trip[31:28], 7'd0};
            idx          <= index;
            idx_next     <= index + 16'd1;
            idx_effect   <= index + 16'd8;
            bulk_differs <= cfg_bulk != (pend ? pend_value : bulk_now);
            bulk_due     <= pend && index + 16'd1 == effect;
            ev_ready     <= rx_ready;
            ev_slip      <= slip_seen | slip;
            ev_lost      <= lost_seen | clock_lost;
        end

    // OPERANDS
    // the scale shift follows GAIN_TARGET one cycle late, so a new target must be
    // in place a cycle before tx_strobe
    wire [5:0]         target_msb;
    wire               target_nz;
    reg  [4:0]         shift_now;   // scale shift plus 3

    guard_msb target_search (.value({24'd0, w_target[15:0]}), .msb(target_msb), .nonzero(target_nz));

    // held in the strobe cycle, so the second pair is scaled by the same shift
    always @(posedge clk or posedge rst)
        if (rst)
            shift_now <= 5'd16;
        else if (!tx_strobe)
            shift_now <= target_nz ? 5'd15 - {1'b0, target_msb[3:0]} : 5'd16;
    wire signed [17:0] e_re = residual[35:18];
    wire signed [17:0] e_im = residual[17:0];
    wire signed [15:0] d_re = d_held[31:16];
    wire signed [15:0] d_im = d_held[15:0];
    wire signed [18:0] y_re = $signed({{3{d_re[15]}}, d_re}) - e_re;
    wire signed [18:0] y_im = $signed({{3{d_im[15]}}, d_im}) - e_im;

    // two shifters, the residual at tx_strobe and the estimate a cycle later
    reg  signed [18:0] yr_raw, yi_raw;
    wire signed [11:0] scaled_r = scale12(tx_strobe ? {e_re[17], e_re} : yr_raw, shift_now);
    wire signed [11:0] scaled_i = scale12(tx_strobe ? {e_im[17], e_im} : yi_raw, shift_now);
    wire signed [11:0] tr_now = q12(tx_sample[31:16]);
    wire signed [11:0] ti_now = q12(tx_sample[15:0]);
    wire signed [11:0] xr_now = q12(reference[31:16]);
    wire signed [11:0] xi_now = q12(reference[15:0]);
    wire sat_now = tx_sample[31:16] == 16'h7FFF || tx_sample[31:16] == 16'h8000
                || tx_sample[15:0] == 16'h7FFF || tx_sample[15:0] == 16'h8000;

    reg signed [11:0] er, ei, yr, yi, tr, ti, xr, xi;
    reg               sat_flag;

    always @(posedge clk) begin
        if (tx_strobe) begin
            er     <= scaled_r;
            ei     <= scaled_i;
            yr_raw <= y_re;
            yi_raw <= y_im;
            tr <= tr_now;
            ti <= ti_now;
            xr <= xr_now;
            xi <= xi_now;
            sat_flag <= sat_now;
        end
        if (ph_m[1]) begin
            yr <= scaled_r;
            yi <= scaled_i;
        end
    end

    // REFERENCE HISTORY
    reg [4:0]  x_ptr;
    reg [4:0]  lag;
    reg [23:0] x_lagged;
    wire signed [11:0] xkr = x_lagged[23:12];
    wire signed [11:0] xki = x_lagged[11:0];

    always @(posedge clk or posedge rst)
        if (rst)
            x_ptr <= 5'd0;
        else if (tx_strobe)
            x_ptr <= x_ptr + 5'd1;

    // MULTIPLIER SLOTS
    reg                est_active;
    reg                read_active;
    reg  [5:0]         read_count;
    reg  [23:0]        read_word;      // both windows of the second pass
    reg  [23:0]        read_max;       // bits 34..11 of the peak, the low bits never set a shift
    reg  [27:0]        read_sum;
    reg  [37:0]        read_pxb;
    reg                iso_pend, iso_count;
    reg  signed [19:0] loop_new;
    reg                read_square_pending, read_last;
    wire [5:0]         read_msb;
    wire               read_nz;
    reg  [5:0]         read_msb_held;
    reg                read_nz_held;

    // only the bit length of the peak is used, so the parts are ORed, not compared
    guard_msb read_search (.value({16'd0, read_max}), .msb(read_msb), .nonzero(read_nz));
    reg  [5:0]         read_shift;
    wire signed [11:0] read_re = read_word[23:12];
    wire signed [11:0] read_im = read_word[11:0];
    wire               read_squares = est_active && read_active && read_count >= 6'd24;

    wire signed [25:0] pa, pb;

    // ph_m[0] to ph_m[7] are one-hot, so each operand is an AND-OR of its slots.
    // B takes only 12-bit operands, the readout part fits 12 bits after its shift.
    wire signed [12:0] er_ei = er + ei;
    wire signed [12:0] yr_yi = yr + yi;
    wire signed [12:0] tr_ti = tr + ti;
    wire signed [12:0] xk_sum = xkr + xki;
    wire               slot_5 = ph_m[5] && est_active;
    wire               slot_6 = ph_m[6] && est_active;
    wire               slot_7 = ph_m[7] && read_squares;

    wire signed [12:0] mul_a_x = {13{ph_m[0]}} & {ti_now[11], ti_now} | {13{ph_m[1]}} & {xr[11], xr} | {13{ph_m[2]}} & er_ei
                               | {13{ph_m[3]}} & {ei[11], ei} | {13{ph_m[4]}} & {yr[11], yr} | {13{slot_5}} & tr_ti
                               | {13{slot_6}} & {ti[11], ti} | {13{slot_7}} & {read_re[11], read_re};
    wire signed [12:0] mul_a_y = {13{ph_m[0]}} & {ti_now[11], ti_now} | {13{ph_m[1]}} & {xr[11], xr} | {13{ph_m[2]}} & yr_yi
                               | {13{ph_m[3]}} & {yr[11], yr} | {13{ph_m[4]}} & {yr[11], yr} | {13{slot_5}} & xk_sum
                               | {13{slot_6}} & {xkr[11], xkr} | {13{slot_7}} & {read_re[11], read_re};
    wire signed [11:0] mul_b_x = {12{ph_m[0]}} & tr_now | {12{ph_m[1]}} & er | {12{ph_m[2]}} & er
                               | {12{ph_m[3]}} & ei | {12{ph_m[4]}} & yi | {12{ph_m[5]}} & xi
                               | {12{slot_6}} & tr | {12{slot_7}} & read_im;
    wire signed [11:0] mul_b_y = {12{ph_m[0]}} & tr_now | {12{ph_m[1]}} & er | {12{ph_m[2]}} & yi
                               | {12{ph_m[3]}} & ei | {12{ph_m[4]}} & yi | {12{ph_m[5]}} & xi
                               | {12{slot_6}} & xki | {12{slot_7}} & read_im;

    guard_dsp mul_a (.clk(clk), .a(mul_a_x), .b(mul_a_y), .p(pa));
    guard_mul mul_b (.clk(clk), .a(mul_b_x), .b(mul_b_y), .p(pb));

    // FAST METERS
    // every running sum takes its old value less the leak, formed a sample
    // ahead, and the first product one cycle before the last product arrives,
    // so no update chains more than two adders
    reg [23:0]         er2_hold, xr2_hold;
    reg                steady, snap_hold;
    reg signed [25:0]  k2_hold, k12_hold;
    reg [23:0]         pe_fifo [0:3];
    reg [23:0]         py_fifo [0:3];
    reg signed [24:0]  zr_fifo [0:3];
    reg signed [24:0]  zi_fifo [0:3];
    reg [25:0]         sum_e, sum_y, base_e, base_y;
    reg signed [26:0]  sum_cr, sum_ci, base_cr, base_ci;
    reg [24:0]         pt;          // tr^2 + ti^2
    reg [26:0]         pts;
    reg [33:0]         ptl, pyl, leak_y;
    reg [7:0]          sat_hist;
    reg [26:0]         leak_ts;
    reg [33:0]         leak_tl, leak_snap;
    reg [25:0]         drop_e;
    reg [27:0]         mag;

    wire [23:0]        pe_new = er2_hold + pb[23:0];
    wire [23:0]        py_new = pa[23:0] + pb[23:0];
    wire signed [24:0] zr_new = k12_hold[24:0] - pa[24:0];
    wire signed [24:0] zi_new = pa[24:0] - k2_hold[24:0];

    // parts negated in one's complement, so no carry chain precedes the compare
    wire [26:0] cr_abs = sum_cr ^ {27{sum_cr[26]}};
    wire [26:0] ci_abs = sum_ci ^ {27{sum_ci[26]}};
    reg  [26:0] peak_part, minor_part;
    // a - a/8 + b/2 exceeds a by b/2 - a/8, which is added only when positive
    wire signed [26:0] mag_gain = {1'b0, minor_part[26:1]} - {3'd0, peak_part[26:3]};
    wire [27:0] mag_new = {1'b0, peak_part} + (mag_gain[26] ? 28'd0 : {1'b0, mag_gain});

    wire v_snap, v_sat_clear;
    integer k;

    always @(posedge clk or posedge rst)
        if (rst) begin
            er2_hold     <= 24'd0;
            xr2_hold     <= 24'd0;
            steady       <= 1'b0;
            snap_hold    <= 1'b0;
            k2_hold      <= 26'sd0;
            k12_hold     <= 26'sd0;
            for (k = 0; k < 4; k = k + 1) begin
                pe_fifo[k] <= 24'd0;
                py_fifo[k] <= 24'd0;
                zr_fifo[k] <= 25'sd0;
                zi_fifo[k] <= 25'sd0;
            end
            sum_e        <= 26'd0;
            sum_y        <= 26'd0;
            base_e       <= 26'd0;
            base_y       <= 26'd0;
            sum_cr       <= 27'sd0;
            sum_ci       <= 27'sd0;
            base_cr      <= 27'sd0;
            base_ci      <= 27'sd0;
            pt           <= 25'd0;
            pts          <= 27'd0;
            ptl          <= 34'd0;
            pyl          <= 34'd0;
            leak_y       <= 34'd0;
            sat_hist     <= 8'd0;
            mag          <= 28'd0;
            leak_ts      <= 27'd0;
            leak_tl      <= 34'd0;
            leak_snap    <= 34'd0;
            drop_e       <= 26'd0;
            peak_part    <= 27'd0;
            minor_part   <= 27'd0;
        end else begin
            // transmit power, both squares arrive in cycle 3
            if (ph_m[3]) begin
                pt        <= {1'b0, pa[23:0]} + {1'b0, pb[23:0]};
                snap_hold <= v_snap;
                if (v_sat_clear)
                    sat_hist <= 8'd0;
            end
            if (ph_m[4]) begin
                xr2_hold <= pa[23:0];
                pts      <= leak_ts + {2'd0, pt};
                ptl      <= (snap_hold ? leak_snap : leak_tl) + {9'd0, pt};
                sat_hist <= {sat_hist[6:0], sat_flag};
                er2_hold <= pb[23:0];
                base_e   <= drop_e + {2'd0, pb[23:0]};
            end

            // residual power and correlation
            if (ph_m[5]) begin
                leak_ts   <= pts - (pts >> 3);
                leak_tl   <= ptl - (ptl >> 10);
                leak_snap <= {pts, 7'd0} - ({7'd0, pts} >> 3);
                k2_hold  <= pb;
                k12_hold <= pa - pb;
                base_cr  <= sum_cr - $signed({{2{zr_fifo[3][24]}}, zr_fifo[3]});
                base_ci  <= sum_ci - $signed({{2{zi_fifo[3][24]}}, zi_fifo[3]});
            end
            if (ph_m[6]) begin
                zr_fifo[0] <= zr_new;
                zi_fifo[0] <= zi_new;
                pe_fifo[0] <= pe_new;
                for (k = 1; k < 4; k = k + 1) begin
                    zr_fifo[k] <= zr_fifo[k-1];
                    zi_fifo[k] <= zi_fifo[k-1];
                    pe_fifo[k] <= pe_fifo[k-1];
                end
                sum_cr <= base_cr + $signed({{2{zr_new[24]}}, zr_new});
                sum_ci <= base_ci + $signed({{2{zi_new[24]}}, zi_new});
                sum_e  <= base_e + {2'd0, pb[23:0]};
                base_y <= sum_y - {2'd0, py_fifo[3]};
                leak_y <= pyl - (pyl >> 10);
            end

            // estimate power
            if (ph_m[7]) begin
                drop_e     <= sum_e - {2'd0, pe_fifo[3]};
                py_fifo[0] <= py_new;
                for (k = 1; k < 4; k = k + 1)
                    py_fifo[k] <= py_fifo[k-1];
                sum_y <= base_y + {2'd0, py_new};
                pyl   <= leak_y + {10'd0, py_new};
                peak_part  <= (cr_abs > ci_abs) ? cr_abs : ci_abs;
                minor_part <= (cr_abs > ci_abs) ? ci_abs : cr_abs;
            end
            if (ph_m[8])
                mag <= mag_new;
            if (ph_m[8])
                steady <= {8'd0, sum_y} <= {6'd0, pyl[33:8], 2'd0};
        end

    // LOGARITHMS
    // one unit, one value per cycle from cycle 4 to cycle 11
    wire [39:0] log_in = {40{ph_e[4]}}  & {24'd0, gain}
                       | {40{ph_e[5]}}  & {13'd0, pts}
                       | {40{ph_e[6]}}  & {6'd0, ptl}
                       | {40{ph_e[7]}}  & {14'd0, sum_e}
                       | {40{ph_e[8]}}  & {14'd0, sum_y}
                       | {40{ph_e[9]}}  & {12'd0, mag}
                       | {40{ph_e[10]}} & {2'd0, read_pxb}
                       | {40{ph_e[11]}} & {12'd0, read_sum};
    wire [15:0] log_v;
    reg  signed [19:0] loop_base;   // 512 s + L(576) - 2 L(P)
    reg  [15:0] gain_log, log_e, log_y;
    reg  signed [19:0] log_e_rho, log_e_share;   // L(e) less rho and less the share
    reg  [15:0] log_pts_up;         // L(pts) + 1792

    guard_log log_unit (.clk(clk), .value(log_in), .result(log_v));

    always @(posedge clk)
        if (ph_e[12])
            loop_base <= $signed({5'd0, read_shift + 6'd4, 9'd302}) - $signed({3'd0, log_v, 1'b0});

    always @(posedge clk or posedge rst)
        if (rst) begin
            gain_log <= 16'd0;
            log_e    <= 16'd0;
            log_y    <= 16'd0;
            log_pts_up <= 16'd0;
        end else begin
            if (ph_e[6])  gain_log <= log_v;
            if (ph_e[7])  log_pts_up <= log_v + 16'd1792;
            if (ph_e[9])  log_e    <= log_v;
            if (ph_e[10]) log_y    <= log_v;
        end

    // When a gap in the strobes puts L(e) and L(y) ahead of this strobe's
    // settings, the same sums are formed again in cycles 1 and 2 from the held logs.
    wire [15:0] log_e_now = ph_e[9] ? log_v : log_e;
    wire [15:0] log_y_now = ph_e[10] ? log_v : log_y;

    always @(posedge clk)
        if (ph_e[9] || ph_e[1]) begin
            log_e_rho   <= $signed({4'd0, log_e_now}) - $signed({4'd0, s_rho_lp});
            log_e_share <= $signed({4'd0, log_e_now}) - $signed({4'd0, s_share_lp});
        end

    // settings-free parts of the trip measures, kept until the next decision
    reg  signed [19:0] rise, tx_level;
    reg  [15:0]        log_mag_held;
    reg  signed [19:0] corr_floor;
    reg                share_ok;

    always @(posedge clk or posedge rst)
        if (rst) begin
            rise       <= 20'sd0;
            tx_level   <= 20'sd0;
            log_mag_held <= 16'd0;
            corr_floor <= 20'sd0;
            share_ok   <= 1'b0;
        end else begin
            if (ph_e[8]) begin
                rise     <= $signed({4'd0, log_pts_up}) - $signed({4'd0, log_v});
                tx_level <= $signed({4'd0, log_v}) - 20'sd8192;
            end
            if (ph_e[2]) begin
                corr_floor <= log_e_rho + $signed({4'd0, log_y_now});
                share_ok   <= $signed({4'd0, log_y_now}) >= log_e_share;
            end
            if (ph_e[11])
                log_mag_held <= log_v;
        end

    // MEASURE, PHASES 1 AND 2
    reg  signed [19:0] tx_excess, iso_excess, sat_excess;
    reg  signed [20:0] gain_margin, gain_txlim;
    reg  [12:0]        cut_word, iso_word, cap_word;
    reg                pick_iso, pick_sat, pick_tx;   // the pick of cycle 1, kept for the unit testbench
    reg                iso_cut, iso_over, sat_over;   // phase-2 tests formed in phase 1
    reg  signed [20:0] corr_num, corr_top;   // 2 L(G) - margin - max(rise, CUT_MIN), 2 L(G) - CUT_MAX
    reg  signed [20:0] iso_calc;
    reg  signed [15:0] iso_lp_new;
    reg  [23:0]        ramp_cap;
    reg  [24:0]        ramp_up;
    reg  signed [24:0] ramp_down;
    reg                ptl_nonzero, sat_high, mag_nonzero, rise_high;
    reg  [15:0]        cut_gain;
    reg  [13:0]        corr_parts;
    reg  [3:0]         sat_pop;
    integer b;

    wire signed [19:0] gain_log_s = {4'd0, gain_log};
    wire signed [19:0] cut_max_s  = {4'd0, s_cut_max_lp};
    wire signed [19:0] cut_min_s  = {4'd0, s_cut_min_lp};
    wire signed [20:0] gain_log_2 = {4'd0, gain_log, 1'b0};
    wire               tx_high    = ptl_nonzero && s_txlim_lp != 16'd0 && !tx_excess[19] && tx_excess != 20'sd0;
    wire               gain_nz    = gain_acc[23:8] != 16'd0;
    wire               sat_due    = s_sat_count != 4'd0 && sat_pop >= s_sat_count;

    // One exponent serves the cut in cycle 2 and the ramp cap in cycle 4.
    // The cut word is picked in cycle 1: the isolation cut needs a pending
    // estimate that has waited its step, which a readout ending in cycle 2
    // cannot change, and the saturation trip comes before the transmit limit.
    wire               iso_high    = gain_nz && !iso_excess[19] && iso_excess != 20'sd0;
    wire               pick_iso_now = iso_pend && !iso_count && iso_high;
    wire               pick_sat_now = !pick_iso_now && sat_due;
    wire [12:0]        iso_word_now = gain_word((gain_margin - loop_new) >>> 1, gain_nz);
    wire [12:0]        sat_word_now = gain_word((gain_margin - 21'sd512) >>> 1, gain_nz);
    wire [12:0]        tx_word_now  = gain_word((gain_txlim - tx_level) >>> 1, gain_nz);
    wire [12:0]        gain_in  = ph[4] ? cap_word : cut_word;
    wire [15:0]        gain_out = gain_for(gain_in);
    wire [24:0]        ramp_sum   = {1'b0, gain_acc} + {9'd0, s_step};

    always @(posedge clk)
        if (ph[0])
            gain_txlim <= gain_log_2 - $signed({5'd0, w_txlim[15:0]});

    always @(*) begin
        sat_pop = 4'd0;
        for (b = 0; b < 8; b = b + 1)
            sat_pop = sat_pop + {3'd0, sat_hist[b]};
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            tx_excess   <= 20'sd0;
            iso_excess  <= 20'sd0;
            sat_excess  <= 20'sd0;
            corr_top    <= 21'sd0;
            iso_lp_new  <= 16'sd0;
            iso_calc    <= 21'sd0;
            cut_word    <= 13'h1000;
            iso_word    <= 13'h1000;
            pick_iso    <= 1'b0;
            iso_cut     <= 1'b0;
            iso_over    <= 1'b0;
            sat_over    <= 1'b0;
            pick_sat    <= 1'b0;
            pick_tx     <= 1'b0;
            gain_margin <= 21'sd0;
            corr_num    <= 21'sd0;
            ramp_cap    <= 24'd0;
            ramp_up         <= 25'd0;
            ramp_down       <= 25'sd0;
            ptl_nonzero <= 1'b0;
            sat_high    <= 1'b0;
            mag_nonzero <= 1'b0;
            rise_high   <= 1'b0;
            corr_parts  <= 14'd0;
            cut_gain    <= 16'd0;
            gain_cap    <= 16'd0;
        end else begin
            // a cut to L(G) - ceil(X/2) is taken as floor((2 L(G) - X)/2)
            // the margin and limit are taken from the settings words as they are latched
            if (ph[0]) begin
                iso_calc    <= $signed({gain_log_s, 1'b0}) - 21'sd4096 - loop_new;
                gain_margin <= gain_log_2 - $signed({5'd0, w_margin[15:0]});
                iso_excess  <= loop_new + $signed({4'd0, w_margin[15:0]});
                sat_excess  <= 20'sd512 + $signed({4'd0, w_margin[15:0]});
                corr_top    <= gain_log_2 - $signed({10'd0, w_trip[23:20], 7'd0});
            end
            if (ph[1]) begin
                tx_excess   <= tx_level + $signed({4'd0, s_txlim_lp});
                iso_cut     <= iso_high;
                iso_over    <= iso_excess > cut_max_s;
                sat_over    <= sat_excess > cut_max_s;
                iso_word    <= iso_word_now;
                cut_word    <= pick_iso_now ? iso_word_now : pick_sat_now ? sat_word_now : tx_word_now;
                pick_iso    <= pick_iso_now;
                pick_sat    <= pick_sat_now;
                pick_tx     <= !pick_iso_now && !sat_due;
                corr_num    <= (rise > cut_min_s) ? gain_margin - rise : gain_margin - cut_min_s;
                iso_lp_new  <= (iso_calc[20:15] == {6{iso_calc[20]}}) ? iso_calc[15:0]
                             : {iso_calc[20], {15{!iso_calc[20]}}};
                ptl_nonzero <= ptl != 34'd0;
                sat_high    <= sat_due;
                mag_nonzero <= mag != 28'd0;
                rise_high   <= s_rise_lp != 16'd0 && rise > $signed({4'd0, s_rise_lp});
                ramp_cap        <= {((s_target < gain_cap) ? s_target : gain_cap), 8'd0};
                ramp_up         <= ramp_sum;   // a sum past 24 bits is never below the cap
                ramp_down       <= $signed({1'b0, gain_acc}) - $signed({9'd0, s_step});
            end
            if (!ph[1]) begin
                pick_iso <= 1'b0;
                pick_sat <= 1'b0;
                pick_tx  <= 1'b0;
            end
            if (ph[2]) begin
                corr_parts <= gain_parts(corr_num >>> 1, gain_nz);
                cut_gain   <= gain_out;
            end
            if (ph[4])
                gain_cap <= gain_out;
        end

    // the log of the correlation arrives in the decision cycle when strobes are regular
    wire [15:0] log_mag_now = ph[11] ? log_v : log_mag_held;
    wire coherent = mag_nonzero && steady && share_ok
                 && $signed({3'd0, log_mag_now, 1'b0}) >= corr_floor;

    // PATH SEQUENCE, PHASE 1
    localparam [2:0] G_KEEP = 3'd0, G_START = 3'd1, G_CUT = 3'd2, G_RAMP = 3'd3;

    reg         a_first, a_path_down, a_hold, a_iso_valid, a_pend, a_clear, a_restart, a_snap;
    reg  [1:0]  a_seq;
    reg  [8:0]  a_count, a_bulk_now, a_pend_value;
    reg  [15:0] a_effect, a_event_at;
    reg  [2:0]  a_event_kind;
    reg  [3:0]  a_looks;
    reg         a_start, a_enter;
    reg         down;
    reg  [15:0] next_index;

    always @(*) begin
        a_first      = first;
        a_path_down  = path_down;
        a_hold       = hold;
        a_iso_valid  = iso_valid;
        a_pend       = pend;
        a_pend_value = pend_value;
        a_seq        = seq;
        a_count      = count;
        a_bulk_now   = bulk_now;
        a_effect     = effect;
        a_event_at   = event_at;
        a_event_kind = event_kind;
        a_looks      = looks;
        a_clear      = 1'b0;
        a_restart    = 1'b0;
        a_snap       = 1'b0;
        a_start      = 1'b0;
        a_enter      = 1'b0;
        next_index   = idx_next;
        down         = !ev_ready || ev_lost || s_host_mute;

        // advance
        if (!first && seq != RUN) begin
            if (count != 9'd0)
                a_count = count - 9'd1;
            else if (seq == MUTE) begin
                a_seq     = FREEZE;
                a_count   = bulk_now + 9'd31;
                a_start   = 1'b1;
                a_restart = 1'b1;
            end else begin
                a_seq  = RUN;
                a_snap = 1'b1;
            end
        end

        // events
        if (first) begin
            a_first      = 1'b0;
            a_bulk_now   = s_bulk;
            a_pend       = 1'b0;
            a_enter      = 1'b1;
            a_event_kind = EV_RESET;
            a_event_at   = next_index;
            a_clear      = 1'b1;
        end
        if (down) begin
            a_enter     = 1'b1;
            a_path_down = 1'b1;
        end else if (a_path_down) begin
            a_path_down  = 1'b0;
            a_enter      = 1'b1;
            a_event_kind = EV_REJOIN;
            a_event_at   = next_index;
        end else if (ev_slip) begin
            a_enter      = 1'b1;
            a_event_kind = EV_SLIP;
            a_event_at   = next_index;
        end
        // compared at tx_strobe; after a reset the bulk delay in effect is the setting
        if (!first && bulk_differs) begin
            a_pend       = 1'b1;
            a_pend_value = s_bulk;
            a_effect     = idx_effect;
        end else if (!first && bulk_due) begin
            a_bulk_now   = a_pend_value;
            a_pend       = 1'b0;
            a_enter      = 1'b1;
            a_event_kind = EV_BULK;
            a_event_at   = next_index;
            a_clear      = 1'b1;
        end
        if (a_enter) begin
            a_seq       = MUTE;
            a_count     = a_bulk_now + 9'd31;
            a_start     = 1'b1;
            a_hold      = 1'b1;
            a_iso_valid = 1'b0;
            a_looks     = 4'd0;
            a_restart   = 1'b1;
        end
    end

    reg         p1_first, p1_path_down, p1_hold, p1_iso_valid, p1_pend, p1_clear, p1_restart, p1_snap;
    reg         p1_start, p1_running;
    reg  [1:0]  p1_seq;
    reg  [8:0]  p1_count, p1_bulk_now, p1_pend_value;
    reg  [15:0] p1_effect, p1_event_at, p1_index;
    reg  [2:0]  p1_event_kind;
    reg  [3:0]  p1_looks;

    always @(posedge clk or posedge rst)
        if (rst) begin
            p1_first      <= 1'b1;
            p1_path_down  <= 1'b0;
            p1_hold       <= 1'b1;
            p1_iso_valid  <= 1'b0;
            p1_pend       <= 1'b0;
            p1_clear      <= 1'b0;
            p1_restart    <= 1'b0;
            p1_snap       <= 1'b0;
            p1_start      <= 1'b0;
            p1_running    <= 1'b0;
            p1_seq        <= MUTE;
            p1_count      <= 9'd0;
            p1_bulk_now   <= 9'd8;
            p1_pend_value <= 9'd8;
            p1_effect     <= 16'd0;
            p1_event_at   <= 16'd0;
            p1_index      <= 16'd0;
            p1_event_kind <= 3'd0;
            p1_looks      <= 4'd0;
        end else if (ph[1]) begin
            p1_first      <= a_first;
            p1_path_down  <= a_path_down;
            p1_hold       <= a_hold;
            p1_iso_valid  <= a_iso_valid;
            p1_pend       <= a_pend;
            p1_clear      <= a_clear;
            p1_restart    <= a_restart;
            p1_snap       <= a_snap;
            p1_start      <= a_start;
            p1_running    <= seq == RUN;
            p1_seq        <= a_seq;
            p1_count      <= a_count;
            p1_bulk_now   <= a_bulk_now;
            p1_pend_value <= a_pend_value;
            p1_effect     <= a_effect;
            p1_event_at   <= a_event_at;
            p1_index      <= next_index;
            p1_event_kind <= a_event_kind;
            p1_looks      <= a_looks;
        end

    // DECIDE, PHASE 2
    // n_ is the outcome when the correlation check fails or is not reached, c_ when it fires
    reg         n_hold, n_iso_valid, n_alarm, n_restart, n_snap, n_sat_clear, n_iso_pend, n_iso_count;
    reg         n_cap_load, n_consumed, n_enter;
    reg  [1:0]  n_seq;
    reg  [8:0]  n_count;
    reg  [15:0] n_event_at;
    reg  [2:0]  n_event_kind, n_gain_src;
    reg  [3:0]  n_cause, n_looks;
    reg  [10:0] n_tx_wait;
    reg  signed [15:0] n_iso_lp;
    reg         c_hold, c_iso_valid, c_restart, c_iso_pend, c_iso_count;
    reg  [1:0]  c_seq;
    reg  [8:0]  c_count;
    reg  [15:0] c_event_at;
    reg  [2:0]  c_event_kind, c_gain_src;
    reg         corr_reach, done;
    // a readout that ends in this cycle counts for this step's decrement
    wire        iso_set_now = ph[10] && read_square_pending && read_last;
    reg  [23:0] ramp_gain;

    always @(*) begin
        n_hold       = p1_hold;
        n_iso_valid  = p1_iso_valid;
        n_alarm      = alarm;
        n_restart    = p1_restart;
        n_snap       = p1_snap;
        n_sat_clear  = 1'b0;
        n_iso_pend   = iso_pend || iso_set_now;
        n_iso_count  = iso_count || iso_set_now;
        n_cap_load   = 1'b0;
        n_consumed   = 1'b0;
        n_enter      = 1'b0;
        n_seq        = p1_seq;
        n_count      = p1_count;
        n_event_at   = p1_event_at;
        n_event_kind = p1_event_kind;
        n_gain_src   = p1_start ? G_START : G_KEEP;
        n_cause      = cause;
        n_looks      = p1_looks;
        n_tx_wait    = tx_wait;
        n_iso_lp     = iso_lp;
        corr_reach   = 1'b0;
        done         = 1'b0;

        // ramp towards the target under the cap of the last estimate; a step that
        // loads the start gain also holds it, so the ramp can start from gain_acc
        // and a gain already at the cap stays there through the upward branch
        if (gain_acc > ramp_cap)
            ramp_gain = (ramp_down > $signed({1'b0, ramp_cap})) ? ramp_down[23:0] : ramp_cap;
        else
            ramp_gain = (ramp_up < {1'b0, ramp_cap}) ? ramp_up[23:0] : ramp_cap;

        if (p1_seq != MUTE) begin
            // isolation estimate
            if (n_iso_pend && n_iso_count)
                n_iso_count = 1'b0;
            else if (n_iso_pend) begin
                n_iso_pend  = 1'b0;
                n_consumed  = 1'b1;
                n_iso_lp    = iso_lp_new;
                n_iso_valid = 1'b1;
                n_hold      = 1'b0;
                n_cap_load  = 1'b1;
                if (iso_cut) begin
                    done       = 1'b1;
                    n_alarm    = 1'b1;
                    n_cause    = CAUSE_ISO;
                    if (iso_over)
                        n_enter = 1'b1;
                    else begin
                        n_gain_src = G_CUT;
                        n_hold     = 1'b1;
                        n_restart  = 1'b1;
                    end
                end else
                    n_alarm = 1'b0;
            end

            // correlation trip, both outcomes
            if (!done) begin
                if (p1_running && rise_high && n_looks == 4'd0)
                    n_looks = LOOKS;
                if (n_looks != 4'd0) begin
                    n_looks    = n_looks - 4'd1;
                    corr_reach = 1'b1;
                    if (n_looks == 4'd0)
                        n_snap = 1'b1;
                end
            end

            // saturated transmit samples
            if (!done && sat_high) begin
                n_sat_clear = 1'b1;
                done        = 1'b1;
                n_alarm     = 1'b1;
                n_cause     = CAUSE_SAT;
                if (sat_over)
                    n_enter = 1'b1;
                else begin
                    n_gain_src = G_CUT;
                    n_hold     = 1'b1;
                    n_restart  = 1'b1;
                end
            end

            // transmit power limit
            if (!done) begin
                if (n_tx_wait != 11'd0)
                    n_tx_wait = n_tx_wait - 11'd1;
                else if (tx_high) begin
                    n_tx_wait = 11'd1024;
                    done      = 1'b1;
                    n_alarm   = 1'b1;
                    n_cause   = CAUSE_TX;
                    if (tx_excess > cut_max_s)
                        n_enter = 1'b1;
                    else begin
                        n_gain_src = G_CUT;
                        n_hold     = 1'b1;
                        n_restart  = 1'b1;
                    end
                end
            end

            if (!done && !n_consumed && !n_hold && n_iso_valid)
                n_gain_src = G_RAMP;
        end

        // the correlation outcome, taken from the state after the isolation step,
        // which leaves the estimate values and the cap load as they are
        c_seq        = p1_seq;
        c_count      = p1_count;
        c_event_at   = p1_event_at;
        c_event_kind = p1_event_kind;
        c_hold       = 1'b1;
        c_iso_valid  = n_iso_valid;
        c_restart    = 1'b1;
        c_iso_pend   = n_iso_pend;
        c_iso_count  = n_iso_count;
        c_gain_src   = G_CUT;
        // the excess max(rise, CUT_MIN) + margin is 2 L(G) - corr_num
        if (corr_num < corr_top) begin
            c_seq        = MUTE;
            c_count      = p1_bulk_now + 9'd31;
            c_event_at   = p1_index;
            c_event_kind = EV_TRIP;
            c_iso_valid  = 1'b0;
            c_gain_src   = G_START;
        end

        // mute trip of the other causes
        if (n_enter) begin
            n_seq        = MUTE;
            n_count      = p1_bulk_now + 9'd31;
            n_event_at   = p1_index;
            n_event_kind = EV_TRIP;
            n_hold       = 1'b1;
            n_iso_valid  = 1'b0;
            n_looks      = 4'd0;
            n_restart    = 1'b1;
            n_gain_src   = G_START;
        end
        if (n_restart) begin
            n_iso_pend  = 1'b0;
            n_iso_count = 1'b0;
        end
        if (c_restart) begin
            c_iso_pend  = 1'b0;
            c_iso_count = 1'b0;
        end
    end

    reg         q_hold, q_iso_valid, q_alarm, q_restart, q_snap, q_sat_clear, q_iso_pend, q_iso_count;
    reg         q_cap_load;
    reg  [1:0]  q_seq;
    reg  [8:0]  q_count;
    reg  [15:0] q_event_at;
    reg  [2:0]  q_event_kind, q_gain_src;
    reg  [3:0]  q_cause, q_looks;
    reg  [10:0] q_tx_wait;
    reg  signed [15:0] q_iso_lp;
    reg         r_hold, r_iso_valid, r_restart, r_iso_pend, r_iso_count;
    reg  [1:0]  r_seq;
    reg  [8:0]  r_count;
    reg  [15:0] r_event_at;
    reg  [2:0]  r_event_kind, r_gain_src;
    reg         q_corr_reach;
    reg  [23:0] q_ramp_gain;

    always @(posedge clk or posedge rst)
        if (rst) begin
            q_hold <= 1'b1; q_iso_valid <= 1'b0; q_alarm <= 1'b0; q_restart <= 1'b0;
            q_snap <= 1'b0; q_sat_clear <= 1'b0; q_iso_pend <= 1'b0; q_iso_count <= 1'b0;
            q_cap_load <= 1'b0; q_seq <= MUTE; q_count <= 9'd0; q_event_at <= 16'd0;
            q_event_kind <= 3'd0; q_gain_src <= G_KEEP; q_cause <= 4'd0; q_looks <= 4'd0;
            q_tx_wait <= 11'd0; q_iso_lp <= 16'sd0;
            r_hold <= 1'b1; r_iso_valid <= 1'b0; r_restart <= 1'b0; r_iso_pend <= 1'b0;
            r_iso_count <= 1'b0; r_seq <= MUTE; r_count <= 9'd0;
            r_event_at <= 16'd0; r_event_kind <= 3'd0; r_gain_src <= G_KEEP;
            q_corr_reach <= 1'b0; q_ramp_gain <= 24'd0;
        end else if (ph[2]) begin
            q_hold <= n_hold; q_iso_valid <= n_iso_valid; q_alarm <= n_alarm; q_restart <= n_restart;
            q_snap <= n_snap; q_sat_clear <= n_sat_clear; q_iso_pend <= n_iso_pend;
            q_iso_count <= n_iso_count; q_cap_load <= n_cap_load; q_seq <= n_seq;
            q_count <= n_count; q_event_at <= n_event_at; q_event_kind <= n_event_kind;
            q_gain_src <= n_gain_src; q_cause <= n_cause; q_looks <= n_looks;
            q_tx_wait <= n_tx_wait; q_iso_lp <= n_iso_lp;
            r_hold <= c_hold; r_iso_valid <= c_iso_valid; r_restart <= c_restart;
            r_iso_pend <= c_iso_pend; r_iso_count <= c_iso_count;
            r_seq <= c_seq; r_count <= c_count; r_event_at <= c_event_at;
            r_event_kind <= c_event_kind; r_gain_src <= c_gain_src;
            q_corr_reach <= corr_reach; q_ramp_gain <= ramp_gain;
        end

    // COMMIT, PHASE 3
    wire        take_corr = q_corr_reach && coherent;
    wire [1:0]  seq_next  = take_corr ? r_seq : q_seq;
    reg  [23:0] gain_other;

    // both outcomes are ready before the correlation check, which only picks one
    always @(*)
        case (q_gain_src)
            G_START: gain_other = {s_start, 8'd0};
            G_CUT:   gain_other = {cut_gain, 8'd0};
            G_RAMP:  gain_other = q_ramp_gain;
            default: gain_other = gain_acc;   // a start never keeps the gain
        endcase

    // the correlation cut is shifted here, beside the check
    wire [24:0] corr_scaled = {16'd0, corr_parts[8:0]} << corr_parts[12:9];
    wire [15:0] corr_gain   = corr_parts[13] ? 16'd0 : corr_scaled[23:8];
    wire [23:0] gain_corr   = (r_gain_src == G_START) ? {s_start, 8'd0} : {corr_gain, 8'd0};
    wire [23:0] gain_next = take_corr ? gain_corr : gain_other;

    // meter side effects of the decision
    assign v_snap      = take_corr || q_snap;
    assign v_sat_clear = !take_corr && q_sat_clear;
    wire v_restart   = take_corr ? r_restart : q_restart;
    wire v_iso_pend  = take_corr ? r_iso_pend : q_iso_pend;
    wire v_iso_count = take_corr ? r_iso_count : q_iso_count;
    wire v_alarm     = take_corr || q_alarm;
    wire [1:0] v_seq = seq_next;

    always @(posedge clk or posedge rst)
        if (rst) begin
            first      <= 1'b1;
            path_down  <= 1'b0;
            hold       <= 1'b1;
            iso_valid  <= 1'b0;
            alarm      <= 1'b0;
            pend       <= 1'b0;
            pend_value <= 9'd8;
            seq        <= MUTE;
            count      <= 9'd0;
            bulk_now   <= 9'd8;
            effect     <= 16'd0;
            event_at   <= 16'd0;
            event_kind <= 3'd0;
            cap_word   <= 13'h1000;
            gain_acc   <= 24'd0;
            cause      <= 4'd0;
            looks      <= 4'd0;
            iso_lp     <= 16'sd0;
            tx_wait    <= 11'd0;
            gain       <= 16'd0;
            mute       <= 1'b1;
            adapt      <= 1'b0;
            clear      <= 1'b0;
            bulk_delay <= 9'd8;
        end else begin
            if (first && !ph[3])
                bulk_delay <= cfg_bulk;
            if (ph[3]) begin
                first      <= p1_first;
                path_down  <= p1_path_down;
                pend       <= p1_pend;
                pend_value <= p1_pend_value;
                bulk_now   <= p1_bulk_now;
                effect     <= p1_effect;
                hold       <= take_corr ? r_hold : q_hold;
                iso_valid  <= take_corr ? r_iso_valid : q_iso_valid;
                alarm      <= v_alarm;
                seq        <= seq_next;
                count      <= take_corr ? r_count : q_count;
                event_at   <= take_corr ? r_event_at : q_event_at;
                event_kind <= take_corr ? r_event_kind : q_event_kind;
                if (q_cap_load)
                    cap_word <= iso_word;
                gain_acc   <= gain_next;
                cause      <= take_corr ? CAUSE_CORR : q_cause;
                looks      <= take_corr ? 4'd0 : q_looks;
                iso_lp     <= q_iso_lp;
                tx_wait    <= take_corr ? tx_wait : q_tx_wait;
                gain       <= gain_next[23:8];
                mute       <= seq_next == MUTE;
                adapt      <= seq_next == RUN && s_adapt;
                clear      <= p1_clear;
                bulk_delay <= p1_bulk_now;
            end
        end

    // ISOLATION ESTIMATE
    reg         bank;
    reg  [9:0]  round;
    reg  [9:0]  round_last;      // 2^ROUNDS - 1
    reg  [37:0] pxb;
    reg  [23:0] px_hold;
    reg         restart_due;

    always @(posedge clk or posedge rst)
        if (rst)
            restart_due <= 1'b0;
        else if (ph_e[3])
            restart_due <= v_restart;

    wire [4:0]  read_lag   = (read_count >= 6'd24) ? read_count[4:0] - 5'd24 : read_count[4:0];

    reg  signed [34:0] acc_base_re, acc_base_im;

    // every shifted part fits 12 bits, so the second pass selects a 12-bit
    // window; the shift is at most 25, the bit length of a 36-bit peak less 11
    reg  [69:0] read_raw;
    wire signed [34:0] raw_re = read_raw[69:35];
    wire signed [34:0] raw_im = read_raw[34:0];
    wire [11:0] acc_window_re = window12(raw_re, read_shift[4:0]);
    wire [11:0] acc_window_im = window12(raw_im, read_shift[4:0]);
    // every lag is written in the first round of a block, so a lag sum is
    // unwritten exactly in round 0 and a finished bank is always complete
    wire        acc_valid  = round != 10'd0;

    reg  [69:0]        est_q;
    // the lag sum read in cycle 6 stays on the block RAM output until cycle 8
    wire signed [34:0] acc_re = est_q[69:35];
    wire signed [34:0] acc_im = est_q[34:0];
    wire signed [34:0] pa_wide    = {{9{pa[25]}}, pa};
    wire signed [34:0] pb_wide    = {{9{pb[25]}}, pb};
    reg  signed [26:0] lag_sum, lag_diff;        // P2 + P3 and P2 - P3
    reg  [5:0]         acc_wr;
    reg                acc_we;
    wire signed [34:0] acc_re_new = acc_base_re - {{8{lag_sum[26]}}, lag_sum};
    wire signed [34:0] acc_im_new = acc_base_im + {{8{lag_diff[26]}}, lag_diff};
    wire [37:0] pxb_new    = pxb + {14'd0, px_hold};
    reg         lag_last, block_end;   // formed in cycle 8 for cycle 9

    always @(posedge clk)
        if (ph_e[8]) begin
            lag_last  <= lag == 5'd23;
            block_end <= lag == 5'd23 && round == round_last;
        end
    wire [23:0] read_re_abs = raw_re[34:11] ^ {24{raw_re[34]}};
    wire [23:0] read_im_abs = raw_im[34:11] ^ {24{raw_im[34]}};
    wire [27:0] read_sum_new = read_sum + {4'd0, pa[23:0]} + {4'd0, pb[23:0]};

    // BLOCK RAM
    // lag sums of both banks at 0..63 and the reference history at 64..95.
    // Reads are in cycles 3, 4 and 6 and writes in cycles 5 and 10, so no two
    // accesses meet even when strobes are further apart than eight cycles.
    (* ram_style = "block", no_rw_check *)
    reg  [69:0] est_mem [0:127];
    reg  [6:0]  est_rd;

    always @(*)
        if (ph_e[3])
            est_rd = {2'b10, x_ptr - lag};
        else if (ph_e[4])
            est_rd = {1'b0, ~bank, read_lag};
        else
            est_rd = {1'b0, bank, lag};

    // reads and writes never share a cycle, which the unit testbench asserts
    wire est_read = ph_e[3] || ph_e[4] || ph_e[6];

    // a lag sum is read as zero in the first round, by the output register's reset
    always @(posedge clk)
        if (ph_e[6] && !acc_valid)
            est_q <= 70'd0;
        else if (est_read)
            est_q <= est_mem[est_rd];

    always @(posedge clk)
        if (ph_e[5])
            est_mem[{2'b10, x_ptr}] <= {acc_re_new, acc_im_new[34:24], xr, xi};   // only bits 23..0 are read
        else if (ph_e[10] && acc_we)
            est_mem[{1'b0, acc_wr}] <= {acc_re_new, acc_im_new};

    // x(n) is written after its read and taken from its register, also when
    // a restart in cycle 4 sets the lag to zero after the history was read
    always @(posedge clk)
        if (ph_e[4])
            x_lagged <= (restart_due || lag == 5'd0) ? {xr, xi} : est_q[23:0];

    // the two products of the lag are summed before the lag sum, which is
    // written a cycle later
    always @(posedge clk)
        if (ph_e[9]) begin
            lag_sum  <= {pa[25], pa} + {pb[25], pb};
            lag_diff <= {pa[25], pa} - {pb[25], pb};
            acc_wr   <= {bank, lag};
            acc_we   <= est_active;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            est_active  <= 1'b0;
            round_last  <= 10'd3;
            bank        <= 1'b0;
            lag         <= 5'd0;
            round       <= 10'd0;
            read_active <= 1'b0;
            read_count  <= 6'd0;
            read_square_pending <= 1'b0;
            read_last   <= 1'b0;
            iso_pend    <= 1'b0;
            iso_count   <= 1'b0;
        end else begin
            if (ph_e[3]) begin
                est_active <= v_seq != MUTE;
                round_last <= ~(10'h3FF << s_rounds);
                iso_pend   <= v_iso_pend;
                iso_count  <= v_iso_count;
            end

            // the restart of the estimate is applied a cycle after the decision,
            // which keeps its fanout off the phase-3 check; nothing of the
            // estimate is read or written in between
            if (ph_e[4] && restart_due) begin
                bank        <= 1'b0;
                lag         <= 5'd0;
                round       <= 10'd0;
                read_active <= 1'b0;
                read_count  <= 6'd0;
                read_square_pending <= 1'b0;
                read_last   <= 1'b0;
            end

            // readout of the finished bank, two passes of 24
            if (ph_e[7]) begin
                read_square_pending <= 1'b0;
                read_last <= 1'b0;
                if (est_active && read_active) begin
                    if (read_count >= 6'd24)
                        read_square_pending <= 1'b1;
                    read_count <= read_count + 6'd1;
                    if (read_count == 6'd47) begin
                        read_active <= 1'b0;
                        read_last   <= 1'b1;
                    end
                end
            end
            if (ph_e[10] && read_square_pending && read_last) begin
                iso_pend  <= 1'b1;
                iso_count <= 1'b1;
            end

            // accumulate one lag
            if (ph_e[9] && est_active) begin
                lag <= lag_last ? 5'd0 : lag + 5'd1;
                if (lag_last)
                    round <= block_end ? 10'd0 : round + 10'd1;
                if (block_end) begin
                    bank <= ~bank;
                    read_active <= 1'b1;
                    read_count  <= 6'd0;
                end
            end
        end

    // ESTIMATE DATA
    // These registers have no path reset, so their clears can use the
    // flip-flops' own reset. The restart of the first sample clears them
    // before any of them is read.
    always @(posedge clk) begin
        if (ph_e[4] && restart_due) begin
            pxb      <= 38'd0;
            read_max <= 24'd0;
            read_sum <= 28'd0;
            read_pxb <= 38'd0;
            loop_new <= 20'sd0;
        end

        // the second pass reads its words already shifted to 12 bits
        // the search is registered before the shift is formed, a sample ahead of its use
        read_msb_held <= read_msb;
        read_nz_held  <= read_nz;
        read_shift    <= read_nz_held ? read_msb_held + 6'd1 : 6'd0;
        // the word arrives in cycle 5 and is shifted in cycle 6
        if (ph_e[5] && est_active && read_active)
            read_raw <= est_q;
        if (ph_e[6] && est_active && read_active)
            read_word <= {acc_window_re, acc_window_im};
        if (ph_e[6] && est_active && read_active && read_count < 6'd24)
            read_max <= read_max | read_re_abs | read_im_abs;
        if (ph_e[10] && read_square_pending)
            read_sum <= read_sum_new;
        if (ph_e[13] && iso_pend)
            loop_new <= (read_sum == 28'd0 || read_pxb == 38'd0) ? -20'sd32768
                      : $signed({4'd0, log_v}) + loop_base;

        if (ph_e[8]) begin
            acc_base_re <= acc_re + pa_wide;
            acc_base_im <= acc_im;
            px_hold     <= xr2_hold + pb[23:0];
        end
        if (ph_e[9] && est_active) begin
            pxb <= pxb_new;
            if (block_end) begin
                read_pxb <= pxb_new;
                pxb      <= 38'd0;
                read_max <= 24'd0;
                read_sum <= 28'd0;
            end
        end
    end

    // PINS
    always @(posedge clk or posedge rst)
        if (rst) begin
            mute_pin  <= 1'b1;
            alarm_pin <= 1'b0;
        end else begin
            mute_pin <= mute || clock_lost;
            if (ph[3])
                alarm_pin <= v_alarm;
        end

    // STATUS WORDS

    assign gain_now    = {16'd0, gain};
    assign status      = {18'd0, iso_valid, hold, cause, 4'd0, adapt, 1'b0, alarm, mute};
    assign isolation   = {15'd0, iso_valid, iso_lp};
    assign event_index = {13'd0, event_kind, event_at};

endmodule
