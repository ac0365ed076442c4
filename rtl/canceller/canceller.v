// GSFAP canceller of one path in clk_cxl, eight cycles per sample.

// Signed operands are widened to the width of their result on purpose.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off SYMRSVDWORD */
module canceller #(
    parameter TAPS = 24
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         tick,
    input  wire [31:0]  rx_sample,
    input  wire [8:0]   bulk_delay,
    input  wire [3:0]   mu_shift,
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
    output wire [31:0]  feed_x,
    output reg  [15:0]  feed_index,
    output reg  [15:0]  entry_index,
    input  wire [337:0] entry,
    output reg          tag_error
);

`include "entry.vh"

    localparam K       = 7;             // samples the solver runs ahead
    localparam CXL_LATENCY = 4;

    // SATURATION AND SHIFTS
    // The fit test looks at the top bits only, which maps to a few LUTs
    // instead of a comparator chain.
    function signed [17:0] sat18(input signed [63:0] v);
        sat18 = (&v[63:17] || !(|v[63:17])) ? v[17:0] : v[63] ? -18'sd131072 : 18'sd131071;
    endfunction


    // 31 - d clamped to 0..62, from r = 31 + E - E' in -32..94. The limits
    // are bit tests, so that they map to LUTs instead of compare chains.
    function [5:0] right_clamp(input signed [7:0] r);
        right_clamp = r[7] ? 6'd0 : (r[6] || &r[5:0]) ? 6'd62 : r[5:0];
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

    wire [8:0] delay_clamped = (bulk_delay < 9'd9) ? 9'd9 : (bulk_delay > 9'd480) ? 9'd480 : bulk_delay;

    // The guard writes bulk_delay on the edge that starts the tick cycle and
    // holds it for eight cycles, so a copy one cycle old is the same word at
    // phase 7. The copy puts the clamp and the route from the guard in a
    // cycle of their own, ahead of the ring address. Before the first tick
    // the guard passes the host setting through, and the copy follows it one
    // cycle late.
    reg  [8:0] delay_in;

    always @(posedge clk or posedge rst)
        if (rst)
            delay_in <= 9'd9;
        else
            delay_in <= delay_clamped;

    reg  [8:0] delay_pre;           // D_b of sample n + 3 until the tick of n + 1

    reg [15:0] n_next, n_cur;
    reg [9:0]  fill, fill_next;     // n + 1 - first valid ring index, held at 512
    reg [2:0]  warm;                // min(n + 1, 7)
    reg        cold;                // warm == 0, no tick since reset
    reg [8:0]  delay_ahead;         // D_b of sample n + 2
    reg [8:0]  delay_feed;          // D_b of sample n + 1
    reg [3:0]  k_ahead;             // k_mu of sample n + 1
    reg [3:0]  k_now;               // k_mu of sample n
    reg [28:0] c_round;             // 2^(13 + k_mu) of sample n + 1
    reg [8:0]  c_top;               // bits 31..39 of C that must equal the sign
    reg        adapt_n, clear_n, clear_prev;

    always @(posedge clk or posedge rst)
        if (rst) begin
            n_next      <= 16'd0;
            n_cur       <= 16'd0;
            fill        <= 10'd0;
            fill_next   <= 10'd1;
            warm        <= 3'd0;
            cold        <= 1'b1;
            delay_ahead <= 9'd9;
            delay_feed  <= 9'd9;
            k_ahead     <= 4'd0;
            k_now       <= 4'd0;
            adapt_n     <= 1'b0;
            clear_n     <= 1'b0;
            clear_prev  <= 1'b0;
        end else if (tick) begin
            n_cur    <= n_next;
            n_next   <= n_next + 16'd1;
            fill      <= clear ? 10'd0 : fill_next;
            fill_next <= clear ? 10'd1 : fill_next[9] ? fill_next : fill_next + 10'd1;
            warm     <= (warm == 3'd7) ? 3'd7 : warm + 3'd1;
            cold     <= 1'b0;

            // The first tick after a reset also stands for the samples before it.
            delay_ahead <= delay_pre;
            delay_feed  <= cold ? delay_pre : delay_ahead;
            k_ahead     <= mu_shift;
            k_now       <= cold ? mu_shift : k_ahead;

            adapt_n    <= adapt;
            clear_prev <= clear_n;
            clear_n    <= clear;
        end

    // The schedule can change the step size with every tick, so its rounding
    // constant and overflow mask are formed a cycle after the tick from
    // k_ahead, beside their users. c_round is first read at phase 10 and
    // c_top at phase 15 of sample n, which are phases 2 and 7 of the sample
    // whose tick took k_ahead.
    always @(posedge clk or posedge rst)
        if (rst) begin
            c_round <= 29'd8192;
            c_top   <= 9'h1FF;
        end else if (p[1]) begin
            c_round <= 29'd8192 << k_ahead;
            c_top   <= 9'h1FF << k_ahead;
        end

    // bulk_delay is taken in the cycle before the tick, so the ring can be
    // addressed from a register at phase 0.
    always @(posedge clk or posedge rst)
        if (rst)
            delay_pre <= 9'd9;
        else if (p[7] || cold)
            delay_pre <= delay_in;

    // REGRESSOR RING
    // Read at phase 0 for the solver feed x(n+8) and at phase 1 for x(n+2).
    // A clear with the tick of n empties the ring for sample n+1 on, so a
    // read below index n+1 returns zero through the fill count.
    (* no_rw_check *) reg [31:0] ring [0:511];
    reg [31:0] ring_q;
    reg [31:0] tx_reg;
    wire [31:0] tx_word;            // tx(n), read at phase 3

    // The EBR output is slow, so both reads land in plain registers first.
    // The read address is set a cycle ahead: x(n+2) in the cycle before the
    // tick, the feed at the tick.
    // A read in the cycle of the write (phase 3) is never used, so yosys is
    // told to leave out its collision logic, which would put a LUT behind
    // the EBR output.
    reg [8:0] ring_raddr;

    always @(posedge clk)
        if (p[0])
            ring_raddr <= n_next[8:0] + 9'd8 - (cold ? delay_pre : delay_ahead);
        else if (p[7] || cold)
            ring_raddr <= n_next[8:0] + 9'd2 - delay_in;

    always @(posedge clk) begin
        if (p[3])
            ring[n_cur[8:0]] <= tx_word;
        ring_q <= ring[ring_raddr];
    end

    reg [31:0] x_raw, feed_raw;
    reg        x_known, feed_known;

    wire [10:0] x_room    = {1'b0, fill} + 11'd1 - {2'b00, delay_ahead};
    wire [10:0] feed_room = {1'b0, fill} + 11'd7 - {2'b00, delay_feed};

    always @(posedge clk) begin
        if (p[1]) begin
            x_raw       <= ring_q;
            x_known     <= !x_room[10];
            feed_known  <= !feed_room[10];
        end
        if (p[2])
            feed_raw <= ring_q;
    end

    wire [31:0] x_next = x_known ? x_raw : 32'd0;       // x(n+2), valid at phase 2

    // REFERENCE WORDS
    // x(n+2), x(n+1) and x(n) from phase 3, for the reference output. The
    // filter and update keep their own line in the taps.
    reg [31:0] x_ahead, x_soon, x_now;

    always @(posedge clk)
        if (rst || (p[3] && clear_n)) begin
            x_ahead <= 32'd0;
            x_soon  <= 32'd0;
            x_now   <= 32'd0;
        end else if (p[2]) begin
            x_ahead <= x_next;
            x_soon  <= x_ahead;
            x_now   <= x_soon;
        end

    // HANDOFF ENTRY
    // The entry of sample n+2 is read in sample n. Entries of samples below
    // K were never produced and are taken as zero.
    // The entry is captured as read at phase 4 and zeroed at phase 5 if it
    // is not to be used, so the tag compare is not on the capture path.
    wire        entry_real  = (warm >= 3'd6);
    wire        entry_match = (entry[E_TAG +: 8] == entry_index[7:0]);
    reg         real_q, match_q;
    reg         keep_q, keep_rh_q;  // the entry is used, and so are its rh words

    reg  [5:0]        cap_E, next_E, cur_E;
    reg  [4*36-1:0]   cap_pi, next_pi, cur_pi;
    reg  [4*36-1:0]   cap_rh;           // rh_2..rh_5
    reg  [35:0]       cap_g;
    reg  [5:0]        right_move;       // shift of the eta shifter
    reg  [5:0]        right_other;      // the other one of 31 - d2 and 31 - d1
    reg  [6:0]        base_et;          // 31 + E(n)
    wire signed [7:0] right_raw = $signed({1'b0, base_et}) - $signed({2'b00, entry[E_EXP +: 6]});
    wire signed [7:0] right_step = $signed({1'b0, base_et}) - $signed({2'b00, next_E});

    // The zeroing of some 330 capture flops takes a single LUT after keep_q
    // and keep_rh_q, which the placer keeps near those flops.
    always @(posedge clk)
        if (rst || (p[5] && !keep_q)) begin
            cap_E  <= 6'd0;
            cap_pi <= {4*36{1'b0}};
            cap_g  <= 36'd0;
        end else if (p[4]) begin
            cap_E  <= entry[E_EXP +: 6];
            cap_pi <= entry[E_PI0 +: 4*36];
            cap_g  <= entry[E_G +: 36];
        end

    // A clear with the tick of n drops the et rh terms of C(n+2), so their
    // rh words are zeroed with the entry.
    always @(posedge clk)
        if (rst || (p[5] && !keep_rh_q))
            cap_rh <= {4*36{1'b0}};
        else if (p[4])
            cap_rh <= entry[E_RH2 +: 4*36];

    // clear_n changes only with the tick, so its value at phase 4 is that
    // of phase 5.
    always @(posedge clk)
        if (p[4]) begin
            real_q    <= entry_real;
            match_q   <= entry_match;
            keep_q    <= entry_real && entry_match;
            keep_rh_q <= entry_real && entry_match && !clear_n;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            entry_index <= 16'd0;
            tag_error   <= 1'b0;
            next_E     <= 6'd0;
            cur_E      <= 6'd0;
            next_pi    <= {4*36{1'b0}};
            cur_pi     <= {4*36{1'b0}};
            right_move  <= 6'd31;
            right_other <= 6'd31;
            base_et    <= 7'd31;
        end else begin
            if (p[2])
                entry_index <= n_cur + 16'd2;
            // The shifter takes 31 - d2 of sample n+2 at phases 5 to 7 and 9,
            // and 31 - d1 of sample n+1 at 8, 10 and 11. Both come from one
            // register, so its shift has no select in front of it.
            // An unused entry has zero rh, so its et needs no exact shift.
            if (p[4])
                right_move <= right_clamp(right_raw);
            else if (p[7] | p[8] | p[9])
                right_move <= right_other;
            if (p[5] && real_q && !match_q)
                tag_error <= 1'b1;
            if (p[5])
                right_other <= right_clamp(right_step);
            else if (p[7] | p[8] | p[9])
                right_other <= right_move;
            if (p[7]) begin
                cur_pi  <= next_pi;
                cur_E   <= next_E;
                base_et <= 7'd31 + next_E;
                next_pi <= cap_pi;
                next_E  <= cap_E;
            end
        end

    wire signed [17:0] f_re, f_im;
    reg  signed [17:0] c_re, c_im;

    // SUBTRACT AND REGENERATE
    // e(n) leaves phase 0 straight into the gain multipliers, so tx(n) is
    // ready at phase 2 and leaves at phase CXL_LATENCY.
    // d - f - c in carry-save form, then one carry chain. The multipliers
    // take the difference unsaturated, and the saturation is applied to
    // tx(n) instead (see GAIN), which keeps it off the route to the DSP.
    function [19:0] subtract2(input [15:0] d, input [17:0] f, input [17:0] c);
        reg [19:0] x, y, z, sum, carry;
        begin
            x = {{4{d[15]}}, d};
            y = ~{{2{f[17]}}, f};
            z = ~{{2{c[17]}}, c};
            sum   = x ^ y ^ z;
            carry = {(x[18:0] & y[18:0]) | (x[18:0] & z[18:0]) | (y[18:0] & z[18:0]), 1'b1};
            subtract2 = sum + carry + 20'd1;
        end
    endfunction

    wire [19:0] e_diff_re = subtract2(rx_sample[31:16], f_re, c_re);
    wire [19:0] e_diff_im = subtract2(rx_sample[15:0], f_im, c_im);

    reg signed [17:0] e_re, e_im;

    // gain multipliers, operands picked below
    wire signed [17:0] ra_a, ra_b, rb_a, rb_b;
    wire signed [35:0] ra_p, rb_p;

    canceller_mult #(.OUTREG(1)) gain_a (.clk(clk), .ce_a(1'b1), .a(ra_a), .ce_b(1'b1), .b(ra_b), .p(ra_p));
    canceller_mult #(.OUTREG(1)) gain_b (.clk(clk), .ce_a(1'b1), .a(rb_a), .ce_b(1'b1), .b(rb_b), .p(rb_p));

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

    reg         feed_zero;
    assign feed_x = feed_zero ? 32'd0 : feed_raw;

    // GAIN
    // rnd(G e, 8) saturates when G e + 128 leaves 24 bits. The test reads
    // the product bits, so it runs beside the rounding adder.
    function [15:0] gain_round(input signed [35:0] p);
        reg signed [35:0] r;
        reg               high, low;
        begin
            r    = p + 36'sd128;
            high = (!p[35] && |p[34:23]) || (!(|p[35:23]) && &p[22:7]);
            low  = p[35] && !(&p[34:23]) && !(p[35:23] == 13'h1FFE && &p[22:7]);
            gain_round = high ? 16'h7FFF : low ? 16'h8000 : r[23:8];
        end
    endfunction

    // When e(n) saturates, the product of the unsaturated difference is
    // replaced by sat(rnd(G e, 8), 16) of the saturated e, which is the
    // saturated word itself for G of 64 or more and +-G 2^9 below.
    function [15:0] gain_limit(input [15:0] g, input negative);
        begin
            if (|g[15:6])
                gain_limit = negative ? 16'h8000 : 16'h7FFF;
            else
                gain_limit = negative ? -{g[5:0], 9'd0} : {1'b0, g[5:0], 9'd0};
        end
    endfunction

    // word in place of the product, set with the tick
    reg  [15:0] other_re, other_im;
    reg         take_other_re, take_other_im;

    wire e_fit_re = &e_diff_re[19:17] || !(|e_diff_re[19:17]);
    wire e_fit_im = &e_diff_im[19:17] || !(|e_diff_im[19:17]);

    always @(posedge clk or posedge rst)
        if (rst) begin
            take_other_re <= 1'b0;
            take_other_im <= 1'b0;
        end else if (p[0]) begin
            take_other_re <= mute || !e_fit_re;
            take_other_im <= mute || !e_fit_im;
        end

    always @(posedge clk)
        if (p[0]) begin
            other_re <= mute ? 16'd0 : gain_limit(gain, e_diff_re[19]);
            other_im <= mute ? 16'd0 : gain_limit(gain, e_diff_im[19]);
        end

    // The word in place of the product is selected behind tx_reg, which
    // leaves the product's saturation test its own cycle. The flags hold
    // from phase 1 to the next tick, past every read of tx_word at phase 3.
    wire [31:0] tx_next = {gain_round(ra_p), gain_round(rb_p)};
    assign tx_word = {take_other_re ? other_re : tx_reg[31:16],
                      take_other_im ? other_im : tx_reg[15:0]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            tx_reg     <= 32'd0;
            tx_strobe  <= 1'b0;
            tx_sample  <= 32'd0;
            residual   <= 36'd0;
            reference  <= 32'd0;
            index      <= 16'd0;
            feed_valid <= 1'b0;
            feed_zero  <= 1'b1;
            feed_index <= 16'd0;
        end else begin
            if (p[2])
                tx_reg <= tx_next;
            tx_strobe <= p[CXL_LATENCY - 1];
            if (p[CXL_LATENCY - 1]) begin
                tx_sample <= tx_word;
                residual  <= {e_re, e_im};
                reference <= x_now;
                index     <= n_cur;
            end

            // solver feed x(n+1+K)
            feed_valid <= p[2] || boot_feed;
            if (p[2]) begin
                feed_zero  <= !feed_known;
                feed_index <= n_cur + 16'd1 + K;
            end else if (boot_feed) begin
                feed_zero  <= 1'b1;
                feed_index <= K;
            end
        end

    // COMPLEX PRODUCT OPERANDS
    // Phase of the operands: 1 e pi_3, 2 e g(n+1), 3 e pi_0, 4 e pi_1,
    // 5 e pi_2, 7 et_3 rh_5, 8 et_0 rh_2. et_1 rh_3 and et_2 rh_4 go to the
    // gain multipliers at phases 9 to 11.
    // The adapt flag zeroes pi and g instead of e, so e(n) reaches the loop
    // multipliers without a gate. adapt is read from the port with the
    // tick and from adapt_n after it.
    reg signed [17:0] cd_re, cd_im;
    reg               odd_cd;                    // cd_re[0] ^ cd_im[0]
    wire              live = p[0] ? adapt : adapt_n;
    wire [35:0]       cd_next = ({36{live}} & (({36{p[0]}} & cur_pi[3*36 +: 36]) | ({36{p[1]}} & cap_g)
                                             | ({36{p[2]}} & cur_pi[0*36 +: 36]) | ({36{p[3]}} & cur_pi[1*36 +: 36])
                                             | ({36{p[4]}} & cur_pi[2*36 +: 36])))
                              | ({36{p[6]}} & cap_rh[3*36 +: 36]) | ({36{p[7]}} & cap_rh[0*36 +: 36]);

    always @(posedge clk) begin
        {cd_re, cd_im} <= cd_next;
        odd_cd         <= cd_next[18] ^ cd_next[0];
    end

    wire signed [17:0] et_re, et_im;        // eta_j(n) moved by d2, for c(n+2)
    wire               et_odd;              // et_re[0] ^ et_im[0]
    reg                e_odd;               // e_re[0] ^ e_im[0]
    (* keep *) reg     use_et;                 // phases 7 and 8

    always @(posedge clk)
        use_et <= p[6] | p[7];

    wire signed [17:0] ab_re  = use_et ? et_re : e_re;
    wire signed [17:0] ab_im  = use_et ? et_im : e_im;

    // (A + jB)(C + jD) in three products. Each sum needs 19 bits, so the
    // multiplier takes it halved and the dropped bit is added back in corr.
    // A + B is taken after the select, which is one LUT level as e(n) has
    // no gate, and keeps the chain out of the eta shifter.
    wire signed [18:0] sum_ab = ab_re + ab_im;
    wire signed [18:0] dif_dc = cd_im - cd_re;
    wire signed [18:0] sum_cd = cd_re + cd_im;
    wire               odd_ab = use_et ? et_odd : e_odd;

    reg signed [19:0] corr_re, corr_im;
    wire signed [35:0] ku_p1, ku_p2, ku_p3;

    canceller_mult ku1 (.clk(clk), .ce_a(1'b1), .a(cd_re), .ce_b(1'b1), .b(sum_ab[18:1]), .p(ku_p1));
    canceller_mult ku2 (.clk(clk), .ce_a(1'b1), .a(ab_re), .ce_b(1'b1), .b(dif_dc[18:1]), .p(ku_p2));
    canceller_mult ku3 (.clk(clk), .ce_a(1'b1), .a(ab_im), .ce_b(1'b1), .b(sum_cd[18:1]), .p(ku_p3));

    always @(posedge clk) begin
        corr_re <= (odd_ab ? cd_re : 18'sd0) - (odd_cd ? ab_im : 18'sd0);
        corr_im <= (odd_ab ? cd_re : 18'sd0) + (odd_cd ? ab_re : 18'sd0);
    end

    // COMBINE
    // For an eta step the addend also carries the rounding and the moved
    // state, so one adder gives eta_j = sat(moved + rnd(e pi_j, 12)). The
    // moved state was made in the sample before: eta_2 for eta_3 at phase 3,
    // none for eta_0 at 5, eta_0 for eta_1 at 6 and eta_1 for eta_2 at 7.
    // The addend is (moved + 2^17) 2^12 + 2^11, which is moved 2^12 plus
    // the rounding half plus a bias of 2^29, written without an adder.
    localparam [37:0] UNMOVED = {8'd0, 18'h20000, 1'b1, 11'd0};

    reg signed [37:0] ku_re, ku_im;
    wire signed [17:0] moved_out_re, moved_out_im;

    // Every addend except moved eta_2 is set a cycle ahead, so the phase
    // decode stays off the adder path. Moved eta_0 and eta_1 are taken as
    // they leave the shifter. e g, which enters C four times, carries a
    // quarter of the rounding of C.
    reg  [37:0] addend_re, addend_im;
    (* keep *) reg move_live;                    // phase 2

    always @(posedge clk) begin
        move_live <= p[1] && !clear_prev;
        if ((p[4] | p[5]) && !clear_prev) begin
            addend_re <= {8'd0, ~moved_out_re[17], moved_out_re[16:0], 1'b1, 11'd0};
            addend_im <= {8'd0, ~moved_out_im[17], moved_out_im[16:0], 1'b1, 11'd0};
        end else if (p[1] | p[3] | p[4] | p[5]) begin
            addend_re <= UNMOVED;
            addend_im <= UNMOVED;
        end else if (p[10]) begin
            addend_re <= {11'd0, c_round[28:2]};
            addend_im <= {11'd0, c_round[28:2]};
        end else begin
            addend_re <= 38'd0;
            addend_im <= 38'd0;
        end
    end

    wire [37:0] bias_re = move_live ? {8'd0, ~moved_out_re[17], moved_out_re[16:0], 1'b1, 11'd0} : addend_re;
    wire [37:0] bias_im = move_live ? {8'd0, ~moved_out_im[17], moved_out_im[16:0], 1'b1, 11'd0} : addend_im;
    wire signed [37:0] add_re = corr_re + $signed(bias_re);
    wire signed [37:0] add_im = corr_im + $signed(bias_im);

    // Three-operand sums: the carry-save level sits behind the multipliers,
    // the carry chain in the next cycle. Every sum is below 2^37 in
    // magnitude, so 38 bits carry it.
    wire [37:0] x_m1  = 2 * ku_p1;
    wire [37:0] y_re  = ~(2 * ku_p3);
    wire [37:0] y_im  = 2 * ku_p2;
    wire [37:0] z_re  = add_re;
    wire [37:0] z_im  = add_im;
    reg  [37:0] s_re, s_im, k_re, k_im;

    always @(posedge clk) begin
        s_re <= x_m1 ^ y_re ^ z_re;
        s_im <= x_m1 ^ y_im ^ z_im;
        k_re <= {(x_m1[36:0] & y_re[36:0]) | (x_m1[36:0] & z_re[36:0]) | (y_re[36:0] & z_re[36:0]), 1'b1};
        k_im <= {(x_m1[36:0] & y_im[36:0]) | (x_m1[36:0] & z_im[36:0]) | (y_im[36:0] & z_im[36:0]), 1'b0};
    end

    // An eta step also adds 2^29, so the sum fits 18 bits after >> 12
    // exactly when its bits 37..30 are zero, and bit 29 comes out inverted.
    // The eta path takes bits 29..12 and the carry into bit 30 from a
    // 30-bit chain. The top byte is added apart for ku.
    wire [30:0] low_re = {1'b0, s_re[29:0]} + {1'b0, k_re[29:0]};
    wire [30:0] low_im = {1'b0, s_im[29:0]} + {1'b0, k_im[29:0]};
    wire [7:0]  top_re = s_re[37:30] + k_re[37:30];
    wire [7:0]  top_im = s_im[37:30] + k_im[37:30];
    wire signed [37:0] ks_re = {top_re + {7'd0, low_re[30]}, low_re[29:0]};
    wire signed [37:0] ks_im = {top_im + {7'd0, low_im[30]}, low_im[29:0]};

    // Whether the top byte is all ones or zero is read off s and k without
    // a chain, so the fit waits only for the carry into bit 30. a + b is all
    // ones exactly when a ^ b is, and zero exactly when every bit of a ^ b
    // equals a | b of the bit below it (zero below bit 30).
    wire [7:0] top_xor_re = s_re[37:30] ^ k_re[37:30];
    wire [7:0] top_xor_im = s_im[37:30] ^ k_im[37:30];
    wire [7:0] top_or_re  = s_re[37:30] | k_re[37:30];
    wire [7:0] top_or_im  = s_im[37:30] | k_im[37:30];

    (* keep *) wire ones_re = &top_xor_re;
    (* keep *) wire ones_im = &top_xor_im;
    (* keep *) wire zero_re = (top_xor_re == {top_or_re[6:0], 1'b0});
    (* keep *) wire zero_im = (top_xor_im == {top_or_im[6:0], 1'b0});
    (* keep *) wire eta_fit_re = low_re[30] ? ones_re : zero_re;
    (* keep *) wire eta_fit_im = low_im[30] ? ones_im : zero_im;

    // A sum that does not fit saturates by bit 7 of the top byte before the
    // carry. An eta sum stays below 2^35 + 2^30 in magnitude, so the carry
    // changes that bit only for an all-ones byte, and the sum then fits.
    // Taking bit 37 of ks instead would hang the select on the full chain.
    wire signed [17:0] eta_next_re = eta_fit_re ? {~low_re[29], low_re[28:12]}
                                   : top_re[7] ? -18'sd131072 : 18'sd131071;
    wire signed [17:0] eta_next_im = eta_fit_im ? {~low_im[29], low_im[28:12]}
                                   : top_im[7] ? -18'sd131072 : 18'sd131071;

    always @(posedge clk) begin
        ku_re <= ks_re;
        ku_im <= ks_im;
    end

    // eta_j(n), the newest one written; eta_3 at phase 3, eta_0, eta_1 and
    // eta_2 at 5, 6 and 7
    reg signed [17:0] eta_re, eta_im;

    always @(posedge clk or posedge rst)
        if (rst) begin
            eta_re <= 18'sd0;
            eta_im <= 18'sd0;
        end else if (p[3] | p[5] | p[6] | p[7]) begin
            eta_re <= eta_next_re;
            eta_im <= eta_next_im;
        end

    // MOVED STATE
    // One shifter serves both moves, one word per cycle. It takes eta_3,
    // eta_0 and eta_1 by d2 at phases 5 to 7, eta_2 by d1 at 8, eta_2 by d2
    // at 9, and eta_0 and eta_1 by d1 at 10 and 11, from held copies. Each
    // comes out two cycles later and is used there.
    // A two-word shift register holds eta_0 and eta_1. It steps at phases
    // 6, 7 and 10, so its output word is eta_0 at phase 10 and eta_1 at 11.
    reg  signed [17:0] held_re, held_im, held_next_re, held_next_im;
    (* keep *) reg     move_held;                // phases 10-11

    always @(posedge clk) begin
        if (p[6] | p[7] | p[10]) begin
            held_next_re <= eta_re;
            held_next_im <= eta_im;
            held_re      <= held_next_re;
            held_im      <= held_next_im;
        end
        move_held <= p[9] | p[10];
    end

    canceller_move move (
        .clk(clk),
        .v_re(move_held ? held_re : eta_re), .v_im(move_held ? held_im : eta_im),
        .right(right_move),
        .q_re(moved_out_re), .q_im(moved_out_im), .q_odd(et_odd)
    );

    assign et_re = moved_out_re;
    assign et_im = moved_out_im;

    // GAIN MULTIPLIER OPERANDS
    // Phase 0 takes G e(n). et_1 rh_3 and et_2 rh_4 take four real
    // products each, with et_re at phases 9 and 11 and et_im at 10 and 12:
    // gain_a forms the real part and gain_b the imaginary part. et_1 leaves
    // the shifter after phase 9 and et_2 after phase 11, so their imaginary
    // parts are held for phases 10 and 12.
    reg signed [17:0] et1_im, et2_im;
    reg signed [17:0] rh_a, rh_b;
    (* keep *) reg    at_et1_im, at_et2_im;        // phases 10 and 12

    always @(posedge clk) begin
        if (p[9])
            et1_im <= et_im;
        if (p[11])
            et2_im <= et_im;
        at_et1_im <= p[9];
        at_et2_im <= p[11];
        // rh_3 at phase 8 and rh_4 at 10, swapped between the two
        // multipliers on the cycle after each
        if (p[8]) begin
            rh_a <= cap_rh[1*36 + 18 +: 18];
            rh_b <= cap_rh[1*36 +: 18];
        end else if (p[10]) begin
            rh_a <= cap_rh[2*36 + 18 +: 18];
            rh_b <= cap_rh[2*36 +: 18];
        end else if (p[9] | p[11]) begin
            rh_a <= rh_b;
            rh_b <= rh_a;
        end
    end

    wire signed [17:0] et_part = at_et1_im ? et1_im : at_et2_im ? et2_im : et_re;

    // d - f - c reaches the gain multipliers through one select after the
    // carry chain. e(n) = sat(d - f - c, 18) is kept for the loop and the
    // residual.
    assign ra_a = p[0] ? e_diff_re[17:0] : et_part;
    assign rb_a = p[0] ? e_diff_im[17:0] : et_part;

    // The parities of e, et and cd for the Karatsuba correction are kept
    // in registers of their own. Read off A + B or C + D, they would put
    // the sum's chain in front of the correction adder.
    always @(posedge clk or posedge rst)
        if (rst) begin
            e_re  <= 18'sd0;
            e_im  <= 18'sd0;
            e_odd <= 1'b0;
        end else if (p[0]) begin
            e_re  <= e_fit_re ? e_diff_re[17:0] : {e_diff_re[19], {17{!e_diff_re[19]}}};
            e_im  <= e_fit_im ? e_diff_im[17:0] : {e_diff_im[19], {17{!e_diff_im[19]}}};
            e_odd <= (e_fit_re ? e_diff_re[0] : !e_diff_re[19]) ^ (e_fit_im ? e_diff_im[0] : !e_diff_im[19]);
        end

    assign ra_b = p[0] ? $signed({2'b00, gain}) : rh_a;
    assign rb_b = p[0] ? $signed({2'b00, gain}) : rh_b;

    // CORRECTION
    // C(n+2) gathers et_3 rh_5 and et_0 rh_2 from the loop at phases 10 and
    // 11 and the gain products at 11 to 14, where e(n+1) g(n+2) joins with
    // the rounding. That is phase 6 of sample n+1, and c(n+2) is ready at
    // its phase 7. |C| stays below 2^39, so the sums are taken modulo 2^40.
    reg signed [37:0] eg_re, eg_im;
    reg signed [39:0] c_acc_re, c_acc_im, c_sum_re, c_sum_im;
    wire signed [39:0] c_shifted_re = (c_sum_re >>> 14) >>> k_ahead;
    wire signed [39:0] c_shifted_im = (c_sum_im >>> 14) >>> k_ahead;
    wire [8:0] c_differ_re = c_sum_re[39:31] ^ {9{c_sum_re[39]}};
    wire [8:0] c_differ_im = c_sum_im[39:31] ^ {9{c_sum_im[39]}};
    // From k_mu = 9 on c_top is zero, since any C below 2^39 then fits.
    wire c_over_re = |(c_differ_re & c_top);
    wire c_over_im = |(c_differ_im & c_top);

    always @(posedge clk)
        if (p[13]) begin
            eg_re <= ku_re;
            eg_im <= ku_im;
        end

    // The loop terms pass a register that is cleared outside phases 11 and
    // 12, so the sum takes one loop and one gain term per cycle without a
    // gate. Both sums are written before they are read in every sample, so
    // they take a synchronous clear and no reset.
    reg signed [37:0] loop_re, loop_im;
    reg               minus_gain;                // phase 12

    always @(posedge clk) begin
        if (p[10] | p[11]) begin
            loop_re <= ku_re;
            loop_im <= ku_im;
        end else begin
            loop_re <= 38'sd0;
            loop_im <= 38'sd0;
        end
        minus_gain <= p[11];
    end

    // Every sum of three terms is built as two carry chains. The sliced
    // first sum (its LSB is a constant one) stops yosys from merging them
    // into a carry-save level, which costs two LUTs per bit against one.
    wire signed [40:0] acc_loop_re = {c_acc_re, 1'b1} + {{2{loop_re[37]}}, loop_re, 1'b0};
    wire signed [40:0] acc_loop_im = {c_acc_im, 1'b1} + {{2{loop_im[37]}}, loop_im, 1'b0};
    wire signed [40:0] acc_eg_re   = {c_acc_re, 1'b1} + {eg_re, 2'b00, 1'b0};
    wire signed [40:0] acc_eg_im   = {c_acc_im, 1'b1} + {eg_im, 2'b00, 1'b0};

    // Subtract as an inverted addend and a carry in, so add and subtract
    // share one carry chain.
    wire signed [35:0] gain_term_re = ra_p ^ {36{minus_gain}};

    always @(posedge clk) begin
        if (p[10]) begin
            c_acc_re <= 40'sd0;
            c_acc_im <= 40'sd0;
        end else begin
            c_acc_re <= $signed(acc_loop_re[40:1]) + gain_term_re + $signed({1'b0, minus_gain});
            c_acc_im <= $signed(acc_loop_im[40:1]) + rb_p;
        end

        // A clear with the tick of n+1 empties c(n+2). One with the tick
        // of n has zeroed rh at the capture, which leaves e g.
        if (p[14] && clear_n) begin
            c_sum_re <= 40'sd0;
            c_sum_im <= 40'sd0;
        end else if (p[14]) begin
            c_sum_re <= $signed(acc_eg_re[40:1]) - ra_p;
            c_sum_im <= $signed(acc_eg_im[40:1]) + rb_p;
        end
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            c_re <= 18'sd0;
            c_im <= 18'sd0;
        end else if (p[15]) begin
            c_re <= c_over_re ? (c_sum_re[39] ? -18'sd131072 : 18'sd131071) : c_shifted_re[17:0];
            c_im <= c_over_im ? (c_sum_im[39] ? -18'sd131072 : 18'sd131071) : c_shifted_im[17:0];
        end

    // TAPS
    reg  [6:0]         update_shift;

    always @(posedge clk)
        if (p[1])
            update_shift <= cur_E + k_now;

    canceller_taps #(
        .TAPS(TAPS)
    ) taps (
        .clk    (clk),
        .rst    (rst),
        .phase  (p),
        .xnext  (x_next),
        .line_clear (p[3] && clear_n),
        .eta_re (eta_re),
        .eta_im (eta_im),
        .shift  (update_shift),
        .wipe   (clear_prev),
        .fzero  (clear_n | clear_prev),
        .f_re   (f_re),
        .f_im   (f_im)
    );

endmodule
