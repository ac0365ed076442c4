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

    // ARITHMETIC HELPERS
    function [15:0] db16_to_lp(input [11:0] v);
        reg [23:0] p;
        begin
            p = ({12'd0, v} << 11) + ({12'd0, v} << 9) + ({12'd0, v} << 7)
              + ({12'd0, v} << 5) + {12'd0, v};
            db16_to_lp = p[24-1:9];
        end
    endfunction

    function signed [11:0] sat12(input signed [23:0] v);
        sat12 = (v > 24'sd2047) ? 12'sd2047 : (v < -24'sd2048) ? -12'sd2048 : v[11:0];
    endfunction

    function signed [11:0] q12(input [15:0] v);
        reg signed [23:0] w;
        begin
            w = ($signed({{8{v[15]}}, v}) + 24'sd8) >>> 4;
            q12 = sat12(w);
        end
    endfunction

    // rnd by shift when shift > 0, left shift when shift < 0, then 12-bit saturation
    function signed [11:0] scale12(input signed [18:0] v, input signed [4:0] shift);
        reg signed [31:0] w;
        begin
            w = {{13{v[18]}}, v};
            if (shift < 0)
                w = w <<< (-shift);
            else if (shift > 0)
                w = (w + (32'sd1 <<< (shift - 1))) >>> shift;
            scale12 = (w > 32'sd2047) ? 12'sd2047 : (w < -32'sd2048) ? -12'sd2048 : w[11:0];
        end
    endfunction

    function [4:0] bit_length16(input [15:0] v);
        integer i;
        begin
            bit_length16 = 5'd0;
            for (i = 0; i < 16; i = i + 1)
                if (v[i])
                    bit_length16 = i[4:0] + 5'd1;
        end
    endfunction

    function [5:0] bit_length36(input [35:0] v);
        integer i;
        begin
            bit_length36 = 6'd0;
            for (i = 0; i < 36; i = i + 1)
                if (v[i])
                    bit_length36 = i[5:0] + 6'd1;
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

    // gain for log value y in 1/256 steps, zero when y is negative or the gain is zero
    function [15:0] gain_for(input signed [19:0] y, input gain_nonzero);
        reg signed [19:0] yc;
        reg [24:0] m;
        begin
            yc = (y > 20'sd4095) ? 20'sd4095 : y;
            m = {16'd0, 9'd256 + yc[7:0] - exp_correction(yc[7:4])} << yc[11:8];
            gain_for = (yc < 0 || !gain_nonzero) ? 16'd0 : m[23:8];
        end
    endfunction

    // PHASES
    // ph[k] is high k cycles after tx_strobe, independent of the next strobe
    reg  [12:0] stage;
    wire [13:0] ph = {stage, tx_strobe};

    always @(posedge clk or posedge rst)
        if (rst)
            stage <= 13'd0;
        else
            stage <= {stage[11:0], tx_strobe};

    // SETTINGS AND EVENTS AT TX_STROBE
    wire [31:0] w_ctrl   = cfg[0*32 +: 32];
    wire [31:0] w_bulk   = cfg[1*32 +: 32];
    wire [31:0] w_target = cfg[4*32 +: 32];
    wire [31:0] w_start  = cfg[5*32 +: 32];
    wire [31:0] w_step   = cfg[6*32 +: 32];
    wire [31:0] w_margin = cfg[7*32 +: 32];
    wire [31:0] w_txlim  = cfg[8*32 +: 32];
    wire [31:0] w_trip   = cfg[9*32 +: 32];

    wire [8:0] cfg_bulk = (w_bulk[8:0] < 9'd8) ? 9'd8 : (w_bulk[8:0] > 9'd480) ? 9'd480 : w_bulk[8:0];

    reg        s_adapt, s_host_mute;
    reg [8:0]  s_bulk;
    reg [15:0] s_target, s_start, s_step;
    reg [15:0] s_margin_lp, s_txlim_lp, s_rise_lp, s_rho_lp, s_share_lp, s_cut_max_lp;
    reg [11:0] s_txlim;
    reg [3:0]  s_rounds, s_sat_count;
    reg [15:0] idx;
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
            s_margin_lp  <= 16'd0;
            s_txlim      <= 12'd0;
            s_txlim_lp   <= 16'd0;
            s_rise_lp    <= 16'd0;
            s_rho_lp     <= 16'd0;
            s_share_lp   <= 16'd0;
            s_cut_max_lp <= 16'd0;
            s_rounds     <= 4'd2;
            s_sat_count  <= 4'd0;
            idx          <= 16'd0;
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
            s_margin_lp  <= db16_to_lp(w_margin[11:0]);
            s_txlim      <= w_txlim[11:0];
            s_txlim_lp   <= db16_to_lp(w_txlim[11:0]);
            s_rise_lp    <= db16_to_lp({3'd0, w_trip[5:0], 3'd0});
            s_rho_lp     <= db16_to_lp({4'd0, w_trip[10:6], 3'd0});
            s_share_lp   <= db16_to_lp({3'd0, w_trip[15:11], 4'd0});
            s_rounds     <= (w_trip[19:16] < 4'd2) ? 4'd2 : (w_trip[19:16] > 4'd10) ? 4'd10 : w_trip[19:16];
            s_cut_max_lp <= db16_to_lp({w_trip[23:20], 5'd0} + {w_trip[23:20], 4'd0});
            s_sat_count  <= w_trip[27:24];
            idx          <= index;
            ev_ready     <= rx_ready;
            ev_slip      <= slip_seen | slip;
            ev_lost      <= lost_seen | clock_lost;
        end

    // OPERANDS
    wire signed [4:0]  shift_now = 5'sd13 - $signed({1'b0, bit_length16(w_target[15:0])});
    wire signed [17:0] e_re = residual[35:18];
    wire signed [17:0] e_im = residual[17:0];
    wire signed [15:0] d_re = d_held[31:16];
    wire signed [15:0] d_im = d_held[15:0];
    wire signed [18:0] y_re = d_re - e_re;
    wire signed [18:0] y_im = d_im - e_im;

    wire signed [11:0] er_now = scale12({e_re[17], e_re}, shift_now);
    wire signed [11:0] ei_now = scale12({e_im[17], e_im}, shift_now);
    wire signed [11:0] yr_now = scale12(y_re, shift_now);
    wire signed [11:0] yi_now = scale12(y_im, shift_now);
    wire signed [11:0] tr_now = q12(tx_sample[31:16]);
    wire signed [11:0] ti_now = q12(tx_sample[15:0]);
    wire signed [11:0] xr_now = q12(reference[31:16]);
    wire signed [11:0] xi_now = q12(reference[15:0]);
    wire sat_now = tx_sample[31:16] == 16'h7FFF || tx_sample[31:16] == 16'h8000
                || tx_sample[15:0] == 16'h7FFF || tx_sample[15:0] == 16'h8000;

    reg signed [11:0] er, ei, yr, yi, tr, ti, xr, xi;
    reg               sat_flag;

    always @(posedge clk)
        if (tx_strobe) begin
            er <= er_now;
            ei <= ei_now;
            yr <= yr_now;
            yi <= yi_now;
            tr <= tr_now;
            ti <= ti_now;
            xr <= xr_now;
            xi <= xi_now;
            sat_flag <= sat_now;
        end

    // REFERENCE HISTORY
    reg [23:0] x_mem [0:31];
    reg [4:0]  x_ptr;
    reg [4:0]  lag;
    wire [23:0] x_lagged = x_mem[x_ptr - lag];
    wire signed [11:0] xkr = x_lagged[23:12];
    wire signed [11:0] xki = x_lagged[11:0];

    always @(posedge clk)
        if (tx_strobe)
            x_mem[x_ptr + 5'd1] <= {xr_now, xi_now};

    always @(posedge clk or posedge rst)
        if (rst)
            x_ptr <= 5'd0;
        else if (tx_strobe)
            x_ptr <= x_ptr + 5'd1;

    // MULTIPLIER SLOTS
    reg                est_active;
    reg                read_active;
    reg  [5:0]         read_count;
    reg  [69:0]        read_word;
    reg  [35:0]        read_max;
    reg  [27:0]        read_sum;
    reg  [37:0]        read_pxb;
    reg                iso_pend, iso_count;
    reg  signed [19:0] loop_new;
    wire [5:0]         read_bits = bit_length36(read_max);
    wire [5:0]         read_shift = (read_bits > 6'd11) ? read_bits - 6'd11 : 6'd0;
    wire signed [34:0] read_re = read_word[69:35];
    wire signed [34:0] read_im = read_word[34:0];
    wire signed [34:0] read_re_shifted = read_re >>> read_shift;
    wire signed [34:0] read_im_shifted = read_im >>> read_shift;
    wire               read_squares = est_active && read_active && read_count >= 6'd24;

    reg  signed [12:0] mul_a_x, mul_a_y, mul_b_x, mul_b_y;
    wire signed [25:0] pa, pb;

    always @(*) begin
        mul_a_x = 13'sd0;
        mul_a_y = 13'sd0;
        mul_b_x = 13'sd0;
        mul_b_y = 13'sd0;
        if (ph[0]) begin
            mul_a_x = er_now + ei_now;
            mul_a_y = yr_now + yi_now;
            mul_b_x = tr_now;
            mul_b_y = tr_now;
        end
        if (ph[1]) begin
            mul_a_x = er;
            mul_a_y = yi;
            mul_b_x = ti;
            mul_b_y = ti;
        end
        if (ph[2]) begin
            mul_a_x = ei;
            mul_a_y = yr;
            mul_b_x = er;
            mul_b_y = er;
        end
        if (ph[3]) begin
            mul_a_x = yr;
            mul_a_y = yr;
            mul_b_x = ei;
            mul_b_y = ei;
        end
        if (ph[4]) begin
            mul_a_x = yi;
            mul_a_y = yi;
            if (est_active) begin
                mul_b_x = tr + ti;
                mul_b_y = xkr + xki;
            end
        end
        if (ph[5]) begin
            mul_a_x = xr;
            mul_a_y = xr;
            if (est_active) begin
                mul_b_x = tr;
                mul_b_y = xki;
            end
        end
        if (ph[6]) begin
            mul_a_x = xi;
            mul_a_y = xi;
            if (est_active) begin
                mul_b_x = ti;
                mul_b_y = xkr;
            end
        end
        if (ph[7] && read_squares) begin
            mul_a_x = read_re_shifted[12:0];
            mul_a_y = read_re_shifted[12:0];
            mul_b_x = read_im_shifted[12:0];
            mul_b_y = read_im_shifted[12:0];
        end
    end

    guard_mul mul_a (.clk(clk), .a(mul_a_x), .b(mul_a_y), .p(pa));
    guard_mul mul_b (.clk(clk), .a(mul_b_x), .b(mul_b_y), .p(pb));

    // FAST METERS
    reg [23:0]         er2_hold, tr2_hold, yr2_hold;
    reg signed [25:0]  p1_hold, p2_hold;
    reg [23:0]         pe_fifo [0:3];
    reg [23:0]         py_fifo [0:3];
    reg signed [24:0]  zr_fifo [0:3];
    reg signed [24:0]  zi_fifo [0:3];
    reg [25:0]         sum_e, sum_y;
    reg signed [26:0]  sum_cr, sum_ci;
    reg [26:0]         pts;
    reg [33:0]         ptl, pyl;
    reg [7:0]          sat_hist;
    reg [27:0]         mag;

    wire [23:0]        pt_new = tr2_hold + pb[23:0];
    wire [23:0]        pe_new = er2_hold + pb[23:0];
    wire [23:0]        py_new = yr2_hold + pa[23:0];
    wire signed [24:0] zr_new = p1_hold - p2_hold - pa;
    wire signed [24:0] zi_new = pa - p2_hold;

    wire [26:0] cr_abs = sum_cr[26] ? -sum_cr : sum_cr;
    wire [26:0] ci_abs = sum_ci[26] ? -sum_ci : sum_ci;
    wire [26:0] peak_part    = (cr_abs > ci_abs) ? cr_abs : ci_abs;
    wire [26:0] minor_part  = (cr_abs > ci_abs) ? ci_abs : cr_abs;
    wire [27:0] mag_blend = {1'b0, peak_part} - {4'd0, peak_part[26:3]} + {2'd0, minor_part[26:1]};

    // decision outputs that touch the meters
    reg v_snap, v_sat_clear;
    integer k;

    always @(posedge clk or posedge rst)
        if (rst) begin
            er2_hold <= 24'd0;
            tr2_hold <= 24'd0;
            yr2_hold <= 24'd0;
            p1_hold  <= 26'sd0;
            p2_hold  <= 26'sd0;
            for (k = 0; k < 4; k = k + 1) begin
                pe_fifo[k] <= 24'd0;
                py_fifo[k] <= 24'd0;
                zr_fifo[k] <= 25'sd0;
                zi_fifo[k] <= 25'sd0;
            end
            sum_e    <= 26'd0;
            sum_y    <= 26'd0;
            sum_cr   <= 27'sd0;
            sum_ci   <= 27'sd0;
            pts      <= 27'd0;
            ptl      <= 34'd0;
            pyl      <= 34'd0;
            sat_hist <= 8'd0;
            mag      <= 28'd0;
        end else begin
            if (ph[3]) begin
                p1_hold  <= pa;
                tr2_hold <= pb[23:0];
                if (v_snap)
                    ptl <= {pts, 7'd0};
                if (v_sat_clear)
                    sat_hist <= 8'd0;
            end
            if (ph[4]) begin
                p2_hold  <= pa;
                pts      <= pts + pt_new - (pts >> 3);
                ptl      <= ptl + pt_new - (ptl >> 10);
                sat_hist <= {sat_hist[6:0], sat_flag};
            end
            if (ph[5]) begin
                er2_hold <= pb[23:0];
                zr_fifo[0] <= zr_new;
                zi_fifo[0] <= zi_new;
                for (k = 1; k < 4; k = k + 1) begin
                    zr_fifo[k] <= zr_fifo[k-1];
                    zi_fifo[k] <= zi_fifo[k-1];
                end
                sum_cr <= sum_cr + zr_new - zr_fifo[3];
                sum_ci <= sum_ci + zi_new - zi_fifo[3];
            end
            if (ph[6]) begin
                yr2_hold   <= pa[23:0];
                pe_fifo[0] <= pe_new;
                for (k = 1; k < 4; k = k + 1)
                    pe_fifo[k] <= pe_fifo[k-1];
                sum_e <= sum_e + pe_new - pe_fifo[3];
                mag   <= (mag_blend > {1'b0, peak_part}) ? mag_blend : {1'b0, peak_part};
            end
            if (ph[7]) begin
                py_fifo[0] <= py_new;
                for (k = 1; k < 4; k = k + 1)
                    py_fifo[k] <= py_fifo[k-1];
                sum_y <= sum_y + py_new - py_fifo[3];
                pyl   <= pyl + py_new - (pyl >> 10);
            end
        end

    // LOGARITHMS
    reg  [39:0] log_a_in, log_b_in;
    wire [15:0] log_a, log_b;
    reg  [15:0] gain_log, log_e, log_y, log_pyl, log_pts, log_ptl, log_mag;

    always @(*) begin
        log_a_in = 40'd0;
        log_b_in = 40'd0;
        if (ph[4])  log_a_in = {24'd0, gain};
        if (ph[7])  log_a_in = {12'd0, mag};
        if (ph[8])  log_a_in = {14'd0, sum_y};
        if (ph[11]) log_a_in = {12'd0, read_sum};
        if (ph[5])  log_b_in = {13'd0, pts};
        if (ph[6])  log_b_in = {6'd0, ptl};
        if (ph[7])  log_b_in = {14'd0, sum_e};
        if (ph[8])  log_b_in = {14'd0, pyl[33:8]};
        if (ph[11]) log_b_in = {2'd0, read_pxb};
    end

    guard_log log_unit_a (.clk(clk), .value(log_a_in), .result(log_a));
    guard_log log_unit_b (.clk(clk), .value(log_b_in), .result(log_b));

    always @(posedge clk or posedge rst)
        if (rst) begin
            gain_log <= 16'd0;
            log_e    <= 16'd0;
            log_y    <= 16'd0;
            log_pyl  <= 16'd0;
            log_pts  <= 16'd0;
            log_ptl  <= 16'd0;
            log_mag  <= 16'd0;
        end else begin
            if (ph[6])  gain_log <= log_a;
            if (ph[7])  log_pts  <= log_b;
            if (ph[8])  log_ptl  <= log_b;
            if (ph[9])  log_mag  <= log_a;
            if (ph[9])  log_e    <= log_b;
            if (ph[10]) log_y    <= log_a;
            if (ph[10]) log_pyl  <= log_b;
        end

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
    reg  signed [15:0] iso_lp, loop_lp;
    reg  [15:0] gain_cap;
    reg  [10:0] tx_wait;

    // MEASURE, PHASES 0 TO 2
    reg  signed [19:0] rise, tx_excess, corr_excess, sat_excess, iso_excess;
    reg  signed [19:0] corr_y, sat_y, tx_y, iso_y;
    reg                ptl_nonzero, rise_high, sat_high, tx_high, mag_nonzero;
    reg  [3:0]         sat_pop;
    integer b;

    wire signed [19:0] gain_log_s = {4'd0, gain_log};
    wire signed [19:0] margin_s   = {4'd0, s_margin_lp};
    wire               gain_nz    = gain_acc[23:8] != 16'd0;

    always @(*) begin
        sat_pop = 4'd0;
        for (b = 0; b < 8; b = b + 1)
            sat_pop = sat_pop + {3'd0, sat_hist[b]};
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            rise        <= 20'sd0;
            tx_excess   <= 20'sd0;
            corr_excess <= 20'sd0;
            sat_excess  <= 20'sd0;
            iso_excess  <= 20'sd0;
            corr_y      <= 20'sd0;
            sat_y       <= 20'sd0;
            tx_y        <= 20'sd0;
            iso_y       <= 20'sd0;
            ptl_nonzero <= 1'b0;
            rise_high   <= 1'b0;
            sat_high    <= 1'b0;
            tx_high     <= 1'b0;
            mag_nonzero <= 1'b0;
        end else begin
            if (ph[1]) begin
                rise        <= $signed({4'd0, log_pts}) + 20'sd1792 - $signed({4'd0, log_ptl});
                ptl_nonzero <= ptl != 34'd0;
                tx_excess   <= $signed({4'd0, log_ptl}) - 20'sd8192 + $signed({4'd0, s_txlim_lp});
                mag_nonzero <= mag != 28'd0;
                sat_high    <= s_sat_count != 4'd0 && sat_pop >= s_sat_count;
                sat_excess  <= 20'sd512 + margin_s;
                iso_excess  <= loop_new + margin_s;
            end
            if (ph[2]) begin
                rise_high   <= s_rise_lp != 16'd0 && rise > $signed({4'd0, s_rise_lp});
                corr_excess <= ((rise > 0) ? rise : 20'sd0) + margin_s;
                corr_y      <= gain_log_s - ((((rise > 0) ? rise : 20'sd0) + margin_s + 20'sd1) >>> 1);
                tx_high     <= ptl_nonzero && s_txlim != 12'd0 && tx_excess > 0;
                sat_y       <= gain_log_s - ((sat_excess + 20'sd1) >>> 1);
                tx_y        <= gain_log_s - ((tx_excess + 20'sd1) >>> 1);
                iso_y       <= gain_log_s - ((iso_excess + 20'sd1) >>> 1);
            end
        end

    wire [15:0] corr_gain_now = gain_for(corr_y, gain_nz);
    wire [15:0] sat_gain_now  = gain_for(sat_y, gain_nz);
    wire [15:0] tx_gain_now   = gain_for(tx_y, gain_nz);
    wire [15:0] iso_gain_now  = gain_for(iso_y, gain_nz);

    wire signed [19:0] log_e_s = {4'd0, log_e};
    wire signed [19:0] log_y_s = {4'd0, log_y};
    wire coherent = mag_nonzero
                 && log_y_s - log_e_s >= -$signed({4'd0, s_share_lp})
                 && log_y <= log_pyl + 16'd512
                 && $signed({3'd0, log_mag, 1'b0}) >= log_e_s + log_y_s - $signed({4'd0, s_rho_lp});

    // DECISION, PHASE 3
    reg         v_first, v_path_down, v_hold, v_iso_valid, v_alarm, v_pend, v_clear;
    reg  [1:0]  v_seq;
    reg  [8:0]  v_count, v_bulk_now, v_pend_value;
    reg  [15:0] v_effect, v_event_at, v_gain_cap;
    reg  [23:0] v_gain_acc, v_cap;
    reg  [3:0]  v_cause, v_looks;
    reg  [2:0]  v_event_kind;
    reg  signed [15:0] v_iso_lp, v_loop_lp;
    reg  [10:0] v_tx_wait;
    reg         v_iso_pend, v_iso_count;
    reg         v_restart, v_enter_mute, done;
    reg         down;
    reg  [15:0] next_index;
    reg  [24:0] ramp_up;
    reg  signed [20:0] iso_calc;

    always @(*) begin
        v_first      = first;
        v_path_down  = path_down;
        v_hold       = hold;
        v_iso_valid  = iso_valid;
        v_alarm      = alarm;
        v_pend       = pend;
        v_pend_value = pend_value;
        v_seq        = seq;
        v_count      = count;
        v_bulk_now   = bulk_now;
        v_effect     = effect;
        v_event_at   = event_at;
        v_event_kind = event_kind;
        v_gain_cap   = gain_cap;
        v_gain_acc   = gain_acc;
        v_cause      = cause;
        v_looks      = looks;
        v_iso_lp     = iso_lp;
        v_loop_lp    = loop_lp;
        v_tx_wait    = tx_wait;
        v_iso_pend   = iso_pend;
        v_iso_count  = iso_count;
        v_restart    = 1'b0;
        v_snap       = 1'b0;
        v_sat_clear  = 1'b0;
        v_clear      = 1'b0;
        v_enter_mute = 1'b0;
        v_cap        = 24'd0;
        done         = 1'b0;
        ramp_up      = 25'd0;
        iso_calc     = 21'sd0;
        next_index   = idx + 16'd1;
        down         = !ev_ready || ev_lost || s_host_mute;

        // advance
        if (!first && seq != RUN) begin
            if (count != 9'd0)
                v_count = count - 9'd1;
            else if (seq == MUTE) begin
                v_seq      = FREEZE;
                v_count    = bulk_now + 9'd31;
                v_gain_acc = {s_start, 8'd0};
                v_restart  = 1'b1;
            end else begin
                v_seq  = RUN;
                v_snap = 1'b1;
            end
        end

        // sequence
        if (first) begin
            v_first      = 1'b0;
            v_bulk_now   = s_bulk;
            v_pend       = 1'b0;
            v_enter_mute = 1'b1;
            v_event_kind = EV_RESET;
            v_event_at   = next_index;
            v_clear      = 1'b1;
        end
        if (down) begin
            v_enter_mute = 1'b1;
            v_path_down  = 1'b1;
        end else if (v_path_down) begin
            v_path_down  = 1'b0;
            v_enter_mute = 1'b1;
            v_event_kind = EV_REJOIN;
            v_event_at   = next_index;
        end else if (ev_slip) begin
            v_enter_mute = 1'b1;
            v_event_kind = EV_SLIP;
            v_event_at   = next_index;
        end
        if (s_bulk != (v_pend ? v_pend_value : v_bulk_now)) begin
            v_pend       = 1'b1;
            v_pend_value = s_bulk;
            v_effect     = idx + 16'd8;
        end
        if (v_pend && next_index == v_effect) begin
            v_bulk_now   = v_pend_value;
            v_pend       = 1'b0;
            v_enter_mute = 1'b1;
            v_event_kind = EV_BULK;
            v_event_at   = next_index;
            v_clear      = 1'b1;
        end
        if (v_enter_mute) begin
            v_seq       = MUTE;
            v_count     = v_bulk_now + 9'd31;
            v_gain_acc  = {s_start, 8'd0};
            v_hold      = 1'b1;
            v_iso_valid = 1'b0;
            v_looks     = 4'd0;
            v_restart   = 1'b1;
        end

        // decide
        if (v_seq != MUTE) begin
            // isolation estimate
            if (v_iso_pend && v_iso_count)
                v_iso_count = 1'b0;
            else if (v_iso_pend) begin
                v_iso_pend  = 1'b0;
                v_loop_lp   = loop_new[15:0];
                iso_calc    = $signed({gain_log_s, 1'b0}) - 21'sd4096 - loop_new;
                v_iso_lp    = (iso_calc > 21'sd32767) ? 16'sh7FFF
                            : (iso_calc < -21'sd32768) ? 16'sh8000 : iso_calc[15:0];
                v_iso_valid = 1'b1;
                v_hold      = 1'b0;
                v_gain_cap  = iso_gain_now;
                if (gain_nz && iso_excess > 0) begin
                    done    = 1'b1;
                    v_alarm = 1'b1;
                    v_cause = CAUSE_ISO;
                    if (iso_excess > $signed({4'd0, s_cut_max_lp})) begin
                        v_enter_mute = 1'b1;
                        v_event_kind = EV_TRIP;
                        v_event_at   = next_index;
                    end else begin
                        v_gain_acc = {iso_gain_now, 8'd0};
                        v_hold     = 1'b1;
                        v_restart  = 1'b1;
                    end
                end else
                    v_alarm = 1'b0;
            end

            // correlation trip
            if (!done) begin
                if (seq == RUN && rise_high && v_looks == 4'd0)
                    v_looks = LOOKS;
                if (v_looks != 4'd0) begin
                    v_looks = v_looks - 4'd1;
                    if (coherent) begin
                        v_looks = 4'd0;
                        v_snap  = 1'b1;
                        done    = 1'b1;
                        v_alarm = 1'b1;
                        v_cause = CAUSE_CORR;
                        if (corr_excess > $signed({4'd0, s_cut_max_lp})) begin
                            v_enter_mute = 1'b1;
                            v_event_kind = EV_TRIP;
                            v_event_at   = next_index;
                        end else begin
                            v_gain_acc = {corr_gain_now, 8'd0};
                            v_hold     = 1'b1;
                            v_restart  = 1'b1;
                        end
                    end else if (v_looks == 4'd0)
                        v_snap = 1'b1;
                end
            end

            // saturated transmit samples
            if (!done && sat_high) begin
                v_sat_clear = 1'b1;
                done        = 1'b1;
                v_alarm     = 1'b1;
                v_cause     = CAUSE_SAT;
                if (sat_excess > $signed({4'd0, s_cut_max_lp})) begin
                    v_enter_mute = 1'b1;
                    v_event_kind = EV_TRIP;
                    v_event_at   = next_index;
                end else begin
                    v_gain_acc = {sat_gain_now, 8'd0};
                    v_hold     = 1'b1;
                    v_restart  = 1'b1;
                end
            end

            // transmit power limit
            if (!done) begin
                if (v_tx_wait != 11'd0)
                    v_tx_wait = v_tx_wait - 11'd1;
                else if (tx_high) begin
                    v_tx_wait = 11'd1024;
                    done      = 1'b1;
                    v_alarm   = 1'b1;
                    v_cause   = CAUSE_TX;
                    if (tx_excess > $signed({4'd0, s_cut_max_lp})) begin
                        v_enter_mute = 1'b1;
                        v_event_kind = EV_TRIP;
                        v_event_at   = next_index;
                    end else begin
                        v_gain_acc = {tx_gain_now, 8'd0};
                        v_hold     = 1'b1;
                        v_restart  = 1'b1;
                    end
                end
            end

            // mute trip
            if (v_enter_mute) begin
                v_seq       = MUTE;
                v_count     = v_bulk_now + 9'd31;
                v_gain_acc  = {s_start, 8'd0};
                v_hold      = 1'b1;
                v_iso_valid = 1'b0;
                v_looks     = 4'd0;
                v_restart   = 1'b1;
            end

            // ramp
            if (!done && !v_hold && v_iso_valid) begin
                v_cap   = {((s_target < v_gain_cap) ? s_target : v_gain_cap), 8'd0};
                ramp_up = {1'b0, v_gain_acc} + {9'd0, s_step};
                if (v_gain_acc < v_cap)
                    v_gain_acc = (ramp_up < {1'b0, v_cap}) ? ramp_up[23:0] : v_cap;
                else if (v_gain_acc > v_cap)
                    v_gain_acc = (v_gain_acc - v_cap > {8'd0, s_step}) ? v_gain_acc - {8'd0, s_step} : v_cap;
            end
        end
        if (v_restart) begin
            v_iso_pend  = 1'b0;
            v_iso_count = 1'b0;
        end
    end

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
            gain_cap   <= 16'd0;
            gain_acc   <= 24'd0;
            cause      <= 4'd0;
            looks      <= 4'd0;
            iso_lp     <= 16'sd0;
            loop_lp    <= 16'sd0;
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
                first      <= v_first;
                path_down  <= v_path_down;
                hold       <= v_hold;
                iso_valid  <= v_iso_valid;
                alarm      <= v_alarm;
                pend       <= v_pend;
                pend_value <= v_pend_value;
                seq        <= v_seq;
                count      <= v_count;
                bulk_now   <= v_bulk_now;
                effect     <= v_effect;
                event_at   <= v_event_at;
                event_kind <= v_event_kind;
                gain_cap   <= v_gain_cap;
                gain_acc   <= v_gain_acc;
                cause      <= v_cause;
                looks      <= v_looks;
                iso_lp     <= v_iso_lp;
                loop_lp    <= v_loop_lp;
                tx_wait    <= v_tx_wait;
                gain       <= v_gain_acc[23:8];
                mute       <= v_seq == MUTE;
                adapt      <= v_seq == RUN && s_adapt;
                clear      <= v_clear;
                bulk_delay <= v_bulk_now;
            end
        end

    // ISOLATION ESTIMATE
    reg  [69:0] acc_mem [0:63];
    reg  [23:0] valid_0, valid_1;
    reg         bank;
    reg  [9:0]  round;
    reg  [3:0]  est_rounds;
    reg  [37:0] pxb;
    reg  [23:0] px_hold;
    reg  signed [25:0] ip1_hold, ip2_hold;
    reg         read_square_pending, read_last;
    reg         est_restart;

    wire [4:0]  read_lag   = (read_count >= 6'd24) ? read_count[4:0] - 5'd24 : read_count[4:0];
    wire [5:0]  acc_addr   = ph[6] ? {~bank, read_lag} : {bank, lag};
    wire [69:0] acc_word   = acc_mem[acc_addr];
    wire        read_valid = bank ? valid_0[read_lag] : valid_1[read_lag];
    wire        acc_valid  = bank ? valid_1[lag] : valid_0[lag];

    wire signed [24:0] iso_re = ip1_hold - ip2_hold - pb;
    wire signed [24:0] iso_im = pb - ip2_hold;
    wire signed [34:0] acc_re = acc_valid ? $signed(acc_word[69:35]) : 35'sd0;
    wire signed [34:0] acc_im = acc_valid ? $signed(acc_word[34:0]) : 35'sd0;
    wire signed [34:0] acc_re_new = acc_re + iso_re;
    wire signed [34:0] acc_im_new = acc_im + iso_im;
    wire [37:0] pxb_new    = pxb + {14'd0, px_hold} + {14'd0, pa[23:0]};
    wire        block_end  = lag == 5'd23 && round == ((10'd1 << est_rounds) - 10'd1);
    wire [34:0] read_re_abs = read_re[34] ? -read_re : read_re;
    wire [34:0] read_im_abs = read_im[34] ? -read_im : read_im;
    wire [35:0] read_peak   = (read_re_abs > read_im_abs) ? {1'b0, read_re_abs} : {1'b0, read_im_abs};
    wire [27:0] read_sum_new = read_sum + pa[23:0] + pb[23:0];

    always @(posedge clk)
        if (ph[9] && est_active)
            acc_mem[{bank, lag}] <= {acc_re_new, acc_im_new};

    always @(posedge clk or posedge rst)
        if (rst) begin
            est_active  <= 1'b0;
            est_rounds  <= 4'd2;
            bank        <= 1'b0;
            valid_0     <= 24'd0;
            valid_1     <= 24'd0;
            lag         <= 5'd0;
            round       <= 10'd0;
            pxb         <= 38'd0;
            px_hold     <= 24'd0;
            ip1_hold    <= 26'sd0;
            ip2_hold    <= 26'sd0;
            read_active <= 1'b0;
            read_count  <= 6'd0;
            read_word   <= 70'd0;
            read_max    <= 36'd0;
            read_sum    <= 28'd0;
            read_pxb    <= 38'd0;
            read_square_pending <= 1'b0;
            read_last   <= 1'b0;
            iso_pend    <= 1'b0;
            iso_count   <= 1'b0;
            loop_new    <= 20'sd0;
        end else begin
            if (ph[3]) begin
                est_active <= v_seq != MUTE;
                est_rounds <= s_rounds;
                iso_pend   <= v_iso_pend;
                iso_count  <= v_iso_count;
                if (v_restart) begin
                    bank        <= 1'b0;
                    valid_0     <= 24'd0;
                    valid_1     <= 24'd0;
                    lag         <= 5'd0;
                    round       <= 10'd0;
                    pxb         <= 38'd0;
                    read_active <= 1'b0;
                    read_count  <= 6'd0;
                    read_max    <= 36'd0;
                    read_sum    <= 28'd0;
                    read_pxb    <= 38'd0;
                    read_square_pending <= 1'b0;
                    read_last   <= 1'b0;
                    loop_new    <= 20'sd0;
                end
            end

            // readout of the finished bank, two passes of 24
            if (ph[6] && est_active && read_active)
                read_word <= read_valid ? acc_word : 70'd0;
            if (ph[7]) begin
                read_square_pending <= 1'b0;
                read_last <= 1'b0;
                if (est_active && read_active) begin
                    if (read_count < 6'd24) begin
                        if (read_peak > read_max)
                            read_max <= read_peak;
                    end else
                        read_square_pending <= 1'b1;
                    read_count <= read_count + 6'd1;
                    if (read_count == 6'd47) begin
                        read_active <= 1'b0;
                        read_last   <= 1'b1;
                    end
                end
            end
            if (ph[10] && read_square_pending) begin
                read_sum <= read_sum_new;
                if (read_last) begin
                    iso_pend  <= 1'b1;
                    iso_count <= 1'b1;
                end
            end
            if (ph[13] && iso_pend)
                loop_new <= (read_sum == 28'd0 || read_pxb == 38'd0) ? -20'sd32768
                          : $signed({4'd0, log_a}) + $signed({5'd0, read_shift, 9'd0}) + 20'sd2350
                          - $signed({3'd0, log_b, 1'b0});

            // accumulate one lag
            if (ph[7])
                ip1_hold <= pb;
            if (ph[8]) begin
                ip2_hold <= pb;
                px_hold  <= pa[23:0];
            end
            if (ph[9] && est_active) begin
                if (bank)
                    valid_1[lag] <= 1'b1;
                else
                    valid_0[lag] <= 1'b1;
                pxb <= pxb_new;
                lag <= (lag == 5'd23) ? 5'd0 : lag + 5'd1;
                if (lag == 5'd23)
                    round <= block_end ? 10'd0 : round + 10'd1;
                if (block_end) begin
                    bank <= ~bank;
                    if (bank)
                        valid_0 <= 24'd0;
                    else
                        valid_1 <= 24'd0;
                    read_pxb    <= pxb_new;
                    pxb         <= 38'd0;
                    read_active <= 1'b1;
                    read_count  <= 6'd0;
                    read_max    <= 36'd0;
                    read_sum    <= 28'd0;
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
    wire signed [31:0] iso_wide   = {{16{iso_lp[15]}}, iso_lp};
    wire signed [31:0] iso_scaled = (iso_wide <<< 9) + (iso_wide <<< 8) + (iso_wide <<< 1) + iso_wide;

    assign gain_now    = {16'd0, gain};
    assign status      = {18'd0, iso_valid, hold, cause, 4'd0, adapt, 1'b0, alarm, mute};
    assign isolation   = {15'd0, iso_valid, iso_scaled[27:12]};
    assign event_index = {13'd0, event_kind, event_at};

endmodule
