// GSFAP canceller of one path in clk_cxl, eight cycles per sample.
// Signed operands are widened to the width of their result on purpose.
/* verilator lint_off WIDTHEXPAND */
module canceller #(
    parameter TAPS = 24
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         tick,
    input  wire [31:0]  rx_sample,
    input  wire [8:0]   bulk_delay,
    input  wire [2:0]   mu_shift,
    input  wire         adapt,
    input  wire         mute,
    input  wire [15:0]  gain,
    input  wire         clear,
    output reg          tx_strobe,
    output reg  [31:0]  tx_sample,
    output reg  [35:0]  residual,
    output reg  [31:0]  reference,
    output reg  [15:0]  index,
    output reg          feed_valid,
    output reg  [31:0]  feed_x,
    output reg  [15:0]  feed_index,
    output reg  [15:0]  entry_index,
    input  wire [337:0] entry,
    output reg          tag_error
);

`include "entry.vh"

    localparam K       = 7;             // samples the solver runs ahead
    localparam XLEN    = TAPS + 6;
    localparam CXL_LATENCY = 4;

    // SATURATION AND SHIFTS
    function signed [17:0] sat18(input signed [63:0] v);
        sat18 = (v > 64'sd131071) ? 18'sd131071 :
                (v < -64'sd131072) ? -18'sd131072 : v[17:0];
    endfunction

    function signed [15:0] sat16(input signed [47:0] v);
        sat16 = (v > 48'sd32767) ? 16'sd32767 :
                (v < -48'sd32768) ? -16'sd32768 : v[15:0];
    endfunction

    function signed [6:0] exp_step(input [5:0] a, input [5:0] b);
        reg signed [6:0] d;
        begin
            d = $signed({1'b0, a}) - $signed({1'b0, b});
            exp_step = (d > 7'sd31) ? 7'sd31 : (d < -7'sd31) ? -7'sd31 : d;
        end
    endfunction

    // sat(lsh(v, d), 18)
    function signed [17:0] move18(input signed [17:0] v, input signed [6:0] d);
        reg signed [49:0] t;
        begin
            if (d[6])
                t = v >>> (-d);
            else
                t = v <<< d;
            move18 = sat18(t);
        end
    endfunction

    // PHASE LINE
    // p[k] is the tick delayed by k cycles. Every step of sample n is keyed
    // to the tick of n, so a step that runs past the next tick still fires.
    reg  [22:0] ph;
    wire [23:0] p = {ph, tick};

    always @(posedge clk or posedge rst)
        if (rst)
            ph <= 23'd0;
        else
            ph <= {ph[21:0], tick};

    // SAMPLE COUNT AND SETTINGS
    wire [8:0] delay_in = (bulk_delay < 9'd8) ? 9'd8 : (bulk_delay > 9'd480) ? 9'd480 : bulk_delay;

    reg [15:0] n_next, n_cur;
    reg [9:0]  fill, fill_next;     // n + 1 - first valid ring index, held at 512
    reg [2:0]  warm;                // min(n + 1, 7)
    reg [8:0]  delay_ahead;         // D_b of sample n + 2
    reg [8:0]  delay_feed;          // D_b of sample n + 1
    reg [2:0]  k_ahead;             // k_mu of sample n + 1
    reg [2:0]  k_now;               // k_mu of sample n
    reg        adapt_n, mute_n, clear_n, clear_prev;

    always @(posedge clk or posedge rst)
        if (rst) begin
            n_next      <= 16'd0;
            n_cur       <= 16'd0;
            fill        <= 10'd0;
            fill_next   <= 10'd1;
            warm        <= 3'd0;
            delay_ahead <= 9'd8;
            delay_feed  <= 9'd8;
            k_ahead     <= 3'd0;
            k_now       <= 3'd0;
            adapt_n     <= 1'b0;
            mute_n      <= 1'b1;
            clear_n     <= 1'b0;
            clear_prev  <= 1'b0;
        end else if (tick) begin
            n_cur    <= n_next;
            n_next   <= n_next + 16'd1;
            fill      <= clear ? 10'd0 : fill_next;
            fill_next <= clear ? 10'd1 : fill_next[9] ? fill_next : fill_next + 10'd1;
            warm     <= (warm == 3'd7) ? 3'd7 : warm + 3'd1;

            // The first tick after a reset also stands for the samples before it.
            delay_ahead <= delay_in;
            delay_feed  <= (warm == 3'd0) ? delay_in : delay_ahead;
            k_ahead     <= mu_shift;
            k_now       <= (warm == 3'd0) ? mu_shift : k_ahead;

            adapt_n    <= adapt;
            mute_n     <= mute;
            clear_prev <= clear_n;
            clear_n    <= clear;
        end

    // REGRESSOR RING
    // Read at phase 0 for x(n+2) and at phase 1 for the solver feed x(n+8).
    // A clear with the tick of n empties the ring for sample n+1 on, so a
    // read below index n+1 returns zero through the fill count.
    reg [31:0] ring [0:511];
    reg [31:0] ring_q;
    reg [31:0] tx_reg;

    wire [8:0] ring_raddr = p[0] ? n_next[8:0] + 9'd2 - delay_in
                                 : n_cur[8:0] + 9'd8 - delay_feed;

    always @(posedge clk) begin
        if (p[3])
            ring[n_cur[8:0]] <= tx_reg;
        ring_q <= ring[ring_raddr];
    end

    wire x_valid    = {1'b0, delay_ahead} <= fill + 10'd1;
    wire feed_known = {1'b0, delay_feed} <= fill + 10'd7;

    // REGRESSOR LINE
    reg [32*XLEN-1:0] xline;

    always @(posedge clk or posedge rst)
        if (rst)
            xline <= {32*XLEN{1'b0}};
        else if (p[3] && clear_n)
            xline <= {32*XLEN{1'b0}};
        else if (p[1])
            xline <= {xline[32*(XLEN-1)-1:0], x_valid ? ring_q : 32'd0};

    // HANDOFF ENTRY
    // The entry of sample n+2 is read in sample n. Entries of samples below
    // K were never produced and are taken as zero.
    wire        entry_real  = (warm >= 3'd6);
    wire        entry_match = (entry[E_TAG +: 8] == entry_index[7:0]);
    wire        entry_use   = entry_real && entry_match;
    wire [5:0]  entry_E     = entry_use ? entry[E_EXP +: 6] : 6'd0;

    reg  [5:0]        cap_E, next_E, cur_E, prev_E;
    reg  [4*36-1:0]   cap_pi, next_pi, cur_pi;
    reg  [4*36-1:0]   cap_rh;           // rh_2..rh_5
    reg  [35:0]       cap_g;
    reg  signed [6:0] d1, d2;

    always @(posedge clk or posedge rst)
        if (rst) begin
            entry_index <= 16'd0;
            tag_error   <= 1'b0;
            cap_E   <= 6'd0;
            next_E  <= 6'd0;
            cur_E   <= 6'd0;
            prev_E  <= 6'd0;
            cap_pi  <= {4*36{1'b0}};
            next_pi <= {4*36{1'b0}};
            cur_pi  <= {4*36{1'b0}};
            cap_rh  <= {4*36{1'b0}};
            cap_g   <= 36'd0;
            d1      <= 7'sd0;
            d2      <= 7'sd0;
        end else begin
            if (p[2])
                entry_index <= n_cur + 16'd2;
            if (p[4]) begin
                if (entry_real && !entry_match)
                    tag_error <= 1'b1;
                cap_E  <= entry_E;
                cap_pi <= entry_use ? entry[E_PI0 +: 4*36] : {4*36{1'b0}};
                cap_rh <= entry_use ? entry[E_RH2 +: 4*36] : {4*36{1'b0}};
                cap_g  <= entry_use ? entry[E_G +: 36] : 36'd0;
                d2     <= exp_step(entry_E, cur_E);
            end
            if (p[7]) begin
                cur_pi  <= next_pi;
                cur_E   <= next_E;
                prev_E  <= cur_E;
                next_pi <= cap_pi;
                next_E  <= cap_E;
            end
            if (p[0])
                d1 <= exp_step(cur_E, prev_E);
        end

    wire signed [17:0] f_re, f_im;

    // SUBTRACT AND REGENERATE
    // e(n) leaves phase 0 straight into the gain multipliers, so tx(n) is
    // ready at phase 2 and leaves at phase CXL_LATENCY.
    reg  signed [18:0] fc_re, fc_im;
    wire signed [15:0] d_re = rx_sample[31:16];
    wire signed [15:0] d_im = rx_sample[15:0];
    wire signed [17:0] e_new_re = sat18(d_re - fc_re);
    wire signed [17:0] e_new_im = sat18(d_im - fc_im);

    reg signed [17:0] e_re, e_im;

    always @(posedge clk or posedge rst)
        if (rst) begin
            e_re <= 18'sd0;
            e_im <= 18'sd0;
        end else if (p[0]) begin
            e_re <= e_new_re;
            e_im <= e_new_im;
        end

    wire signed [17:0] ea_re = adapt_n ? e_re : 18'sd0;
    wire signed [17:0] ea_im = adapt_n ? e_im : 18'sd0;

    // ERROR LOOP STATE
    reg signed [17:0] eta_re [0:3];
    reg signed [17:0] eta_im [0:3];
    reg signed [17:0] et_re, et_im;         // eta_j(n) moved by d2, for c(n+2)
    reg signed [17:0] prev_re, prev_im;     // eta_(j-1)(n-1) moved by d1

    // loop multipliers, three for complex products and two for the gain
    reg signed [17:0] ra_a, ra_b, rb_a, rb_b;
    reg signed [35:0] ra_p, rb_p;

    always @(posedge clk) begin
        ra_p <= ra_a * ra_b;
        rb_p <= rb_a * rb_b;
    end

    // x(K) of sample 0 has no sample before it to carry it, so it is sent
    // once after the reset. It is zero because the ring is empty.
    reg boot_feed, booted;

    always @(posedge clk or posedge rst)
        if (rst) begin
            boot_feed <= 1'b0;
            booted    <= 1'b0;
        end else begin
            boot_feed <= !booted;
            booted    <= 1'b1;
        end

    // GAIN
    wire signed [35:0] gain_re = (ra_p + 36'sd128) >>> 8;
    wire signed [35:0] gain_im = (rb_p + 36'sd128) >>> 8;
    wire [31:0] tx_next = mute_n ? 32'd0 : {sat16(gain_re), sat16(gain_im)};

    always @(posedge clk or posedge rst)
        if (rst) begin
            tx_reg     <= 32'd0;
            tx_strobe  <= 1'b0;
            tx_sample  <= 32'd0;
            residual   <= 36'd0;
            reference  <= 32'd0;
            index      <= 16'd0;
            feed_valid <= 1'b0;
            feed_x     <= 32'd0;
            feed_index <= 16'd0;
        end else begin
            if (p[2])
                tx_reg <= tx_next;
            tx_strobe <= p[CXL_LATENCY - 1];
            if (p[CXL_LATENCY - 1]) begin
                tx_sample <= tx_reg;
                residual  <= {e_re, e_im};
                reference <= xline[32*2 +: 32];
                index     <= n_cur;
            end

            // solver feed x(n+1+K), with tx(n) itself at the minimum bulk delay
            feed_valid <= p[2] || boot_feed;
            if (p[2]) begin
                feed_x     <= !feed_known ? 32'd0 : (delay_feed == 9'd8) ? tx_next : ring_q;
                feed_index <= n_cur + 16'd1 + K;
            end else if (boot_feed) begin
                feed_x     <= 32'd0;
                feed_index <= K;
            end
        end

    // COMPLEX PRODUCT OPERANDS
    // Phase of the operands: 1 e pi_3, 2 e g(n+1), 3 e pi_0, 4 e pi_1,
    // 5 e pi_2, 6 et_3 rh_5, 7 et_0 rh_2, 8 et_1 rh_3. et_2 rh_4 goes to the
    // gain multipliers at phases 9 and 10.
    reg signed [17:0] cd_re, cd_im;

    always @(posedge clk)
        case (1'b1)
            p[0]: {cd_re, cd_im} <= cur_pi[3*36 +: 36];
            p[1]: {cd_re, cd_im} <= cap_g;
            p[2]: {cd_re, cd_im} <= cur_pi[0*36 +: 36];
            p[3]: {cd_re, cd_im} <= cur_pi[1*36 +: 36];
            p[4]: {cd_re, cd_im} <= cur_pi[2*36 +: 36];
            p[5]: {cd_re, cd_im} <= cap_rh[3*36 +: 36];
            p[6]: {cd_re, cd_im} <= cap_rh[0*36 +: 36];
            default: {cd_re, cd_im} <= cap_rh[1*36 +: 36];
        endcase

    wire               use_et = p[6] | p[7] | p[8];
    wire signed [17:0] ab_re  = use_et ? et_re : ea_re;
    wire signed [17:0] ab_im  = use_et ? et_im : ea_im;

    // (A + jB)(C + jD) in three products. Each sum needs 19 bits, so the
    // multiplier takes it halved and the dropped bit is added back in corr.
    wire signed [18:0] sum_ab = ab_re + ab_im;
    wire signed [18:0] dif_dc = cd_im - cd_re;
    wire signed [18:0] sum_cd = cd_re + cd_im;
    wire               odd_ab = sum_ab[0];
    wire               odd_cd = sum_cd[0];

    reg signed [17:0] ku_c, ku_h1, ku_a, ku_h2, ku_b, ku_h3;
    reg signed [19:0] corr_re, corr_im;
    reg signed [35:0] ku_m1, ku_m2, ku_m3;

    always @(posedge clk) begin
        ku_c    <= cd_re;
        ku_h1   <= sum_ab[18:1];
        ku_a    <= ab_re;
        ku_h2   <= dif_dc[18:1];
        ku_b    <= ab_im;
        ku_h3   <= sum_cd[18:1];
        corr_re <= (odd_ab ? cd_re : 18'sd0) - (odd_cd ? ab_im : 18'sd0);
        corr_im <= (odd_ab ? cd_re : 18'sd0) + (odd_cd ? ab_re : 18'sd0);

        ku_m1 <= ku_c * ku_h1;
        ku_m2 <= ku_a * ku_h2;
        ku_m3 <= ku_b * ku_h3;
    end

    // COMBINE
    // For an eta step the addend also carries the rounding and the moved
    // state, so one adder gives eta_j = sat(moved + rnd(e pi_j, 12)).
    wire eta_step = p[2] | p[4] | p[5] | p[6];
    wire eta_moved = p[2] | p[5] | p[6];

    reg signed [41:0] add_re, add_im;
    reg signed [41:0] ku_re, ku_im;

    always @(posedge clk) begin
        add_re <= corr_re + (eta_step ? 42'sd2048 : 42'sd0) + (eta_moved ? prev_re <<< 12 : 42'sd0);
        add_im <= corr_im + (eta_step ? 42'sd2048 : 42'sd0) + (eta_moved ? prev_im <<< 12 : 42'sd0);
    end

    wire signed [41:0] ks_re = 2 * (ku_m1 - ku_m3) + add_re;
    wire signed [41:0] ks_im = 2 * (ku_m1 + ku_m2) + add_im;

    always @(posedge clk) begin
        ku_re <= ks_re;
        ku_im <= ks_im;
    end

    integer j;

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (j = 0; j < 4; j = j + 1) begin
                eta_re[j] <= 18'sd0;
                eta_im[j] <= 18'sd0;
            end
        end else begin
            if (p[3]) begin
                eta_re[3] <= sat18(ks_re >>> 12);
                eta_im[3] <= sat18(ks_im >>> 12);
            end
            if (p[5]) begin
                eta_re[0] <= sat18(ks_re >>> 12);
                eta_im[0] <= sat18(ks_im >>> 12);
            end
            if (p[6]) begin
                eta_re[1] <= sat18(ks_re >>> 12);
                eta_im[1] <= sat18(ks_im >>> 12);
            end
            if (p[7]) begin
                eta_re[2] <= sat18(ks_re >>> 12);
                eta_im[2] <= sat18(ks_im >>> 12);
            end
        end

    // MOVED STATE
    // prev: eta_2 at phase 1, eta_0 at 4, eta_1 at 5, each before it is
    // overwritten. et: eta_3 at 5, eta_0 at 6, eta_1 at 7, eta_2 at 8.
    always @(posedge clk or posedge rst)
        if (rst) begin
            prev_re <= 18'sd0;
            prev_im <= 18'sd0;
            et_re   <= 18'sd0;
            et_im   <= 18'sd0;
        end else begin
            if (p[1] | p[4] | p[5]) begin
                prev_re <= clear_prev ? 18'sd0 : move18(p[1] ? eta_re[2] : p[4] ? eta_re[0] : eta_re[1], d1);
                prev_im <= clear_prev ? 18'sd0 : move18(p[1] ? eta_im[2] : p[4] ? eta_im[0] : eta_im[1], d1);
            end
            if (p[5] | p[6] | p[7] | p[8]) begin
                et_re <= move18(p[5] ? eta_re[3] : p[6] ? eta_re[0] : p[7] ? eta_re[1] : eta_re[2], d2);
                et_im <= move18(p[5] ? eta_im[3] : p[6] ? eta_im[0] : p[7] ? eta_im[1] : eta_im[2], d2);
            end
        end

    // GAIN MULTIPLIER OPERANDS
    // Phase 0 takes G e(n). Phases 9 and 10 take et_2 rh_4 in three products.
    wire signed [17:0] rh4_re = cap_rh[2*36 + 18 +: 18];
    wire signed [17:0] rh4_im = cap_rh[2*36 +: 18];
    wire signed [18:0] sum_et  = et_re + et_im;
    wire signed [18:0] dif_rh4 = rh4_im - rh4_re;
    wire signed [18:0] sum_rh4 = rh4_re + rh4_im;
    reg  signed [19:0] rcorr_re, rcorr_im;

    always @(posedge clk) begin
        if (p[0]) begin
            ra_a <= e_new_re;
            ra_b <= {2'b00, gain};
            rb_a <= e_new_im;
            rb_b <= {2'b00, gain};
        end else if (p[9]) begin
            ra_a     <= rh4_re;
            ra_b     <= sum_et[18:1];
            rb_a     <= et_re;
            rb_b     <= dif_rh4[18:1];
            rcorr_re <= (sum_et[0] ? rh4_re : 18'sd0) - (sum_rh4[0] ? et_im : 18'sd0);
            rcorr_im <= (sum_et[0] ? rh4_re : 18'sd0) + (sum_rh4[0] ? et_re : 18'sd0);
        end else begin
            ra_a <= et_im;
            ra_b <= sum_rh4[18:1];
        end
    end

    // CORRECTION
    // C(n+2) gathers et_3 rh_5, et_0 rh_2 and et_1 rh_3 at phases 9 to 11 and
    // et_2 rh_4 at 11 and 12. The product on e(n+1) g(n+2) joins at phase 13,
    // which is phase 5 of sample n+1.
    reg signed [43:0] c_acc, r_acc_re, r_acc_im, c_sum_re, c_sum_im;
    reg signed [43:0] c_acc_im;
    reg signed [17:0] c_re, c_im;
    wire signed [43:0] c_round = 44'sd1 <<< (13 + k_ahead);

    always @(posedge clk or posedge rst)
        if (rst) begin
            c_acc    <= 44'sd0;
            c_acc_im <= 44'sd0;
            r_acc_re <= 44'sd0;
            r_acc_im <= 44'sd0;
            c_sum_re <= 44'sd0;
            c_sum_im <= 44'sd0;
            c_re     <= 18'sd0;
            c_im     <= 18'sd0;
            fc_re    <= 19'sd0;
            fc_im    <= 19'sd0;
        end else begin
            if (p[9]) begin
                c_acc    <= ku_re + c_round;
                c_acc_im <= ku_im + c_round;
            end else if (p[10] | p[11]) begin
                c_acc    <= c_acc + ku_re;
                c_acc_im <= c_acc_im + ku_im;
            end
            if (p[11]) begin
                r_acc_re <= 2 * ra_p + rcorr_re;
                r_acc_im <= 2 * (ra_p + rb_p) + rcorr_im;
            end else if (p[12]) begin
                r_acc_re <= r_acc_re - 2 * ra_p;
            end
            if (p[5]) begin
                c_sum_re <= 4 * ku_re + (clear_prev ? c_round : c_acc + r_acc_re);
                c_sum_im <= 4 * ku_im + (clear_prev ? c_round : c_acc_im + r_acc_im);
            end
            if (p[6]) begin
                c_re <= clear_n ? 18'sd0 : sat18(c_sum_re >>> (14 + k_ahead));
                c_im <= clear_n ? 18'sd0 : sat18(c_sum_im >>> (14 + k_ahead));
            end
            if (p[7]) begin
                fc_re <= f_re + c_re;
                fc_im <= f_im + c_im;
            end
        end

    // TAPS
    reg  [6:0]         update_shift;

    always @(posedge clk)
        if (p[4])
            update_shift <= cur_E + k_now;

    canceller_taps #(
        .TAPS(TAPS)
    ) taps (
        .clk    (clk),
        .rst    (rst),
        .phase  (p),
        .xline  (xline),
        .eta_re (eta_re[3]),
        .eta_im (eta_im[3]),
        .shift  (update_shift),
        .wipe   (clear_n),
        .fzero  (clear_n | clear_prev),
        .f_re   (f_re),
        .f_im   (f_im)
    );

endmodule
