// Projection solver of one path with the serial Gauss-Seidel sweep, one row per step.
module solver_serial #(
    parameter TAPS      = 24,
    parameter SCALE_DSP = (TAPS <= 24)  // normalization products on MULT18X18D
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [31:0]  delta,
    input  wire         in_valid,
    input  wire [31:0]  in_x,
    input  wire [15:0]  in_index,
    output wire         in_pop,
    output reg          out_we,
    output reg  [3:0]   out_addr,
    output reg  [337:0] out_entry
);

    // PARAMETER RANGE
    // The product store has 32 slots and its counter compares with
    // TAPS[4:0], and the projection needs at least four samples, so other
    // values stop the elaboration on a module that does not exist.
    generate
        if (TAPS < 4 || TAPS > 31) begin : taps_outside_4_to_31
            solver_taps_outside_4_to_31 stop ();
        end
    endgenerate

    // SAMPLE TOKENS
    // tok[t] marks the cycle t after a sample was taken. Samples are taken at
    // least six cycles apart, and every unit below is used by one sample in a
    // window of at most six offsets, so samples never collide.
    localparam LAST = 24;

    reg [LAST:0] tok;

    assign in_pop = in_valid && !(|tok[4:0]);

    always @(posedge clk or posedge rst)
        if (rst)
            tok <= 0;
        else
            tok <= {tok[LAST-1:0], in_pop};

    // INPUT AND HISTORY
    reg signed [15:0] x_re, x_im;
    reg        [15:0] index_0;
    reg signed [15:0] past_re [0:5];
    reg signed [15:0] past_im [0:5];
    integer j, k, c;

    always @(posedge clk)
        if (in_pop) begin
            x_re    <= in_x[31:16];
            x_im    <= in_x[15:0];
            index_0 <= in_index;
        end

    // The history is a ring of six words read at past[0]. x(m) replaces
    // x(m-6) there when it is taken, and the ring turns in tok[0..4], so
    // past[0] holds lag k in tok[k] and the others are in order for the
    // next sample.
    always @(posedge clk or posedge rst)
        if (rst) begin
            for (j = 0; j <= 5; j = j + 1) begin
                past_re[j] <= 16'sd0;
                past_im[j] <= 16'sd0;
            end
        end else if (in_pop) begin
            past_re[0] <= in_x[31:16];
            past_im[0] <= in_x[15:0];
        end else if (|tok[4:0]) begin
            for (j = 0; j < 5; j = j + 1) begin
                past_re[j] <= past_re[j+1];
                past_im[j] <= past_im[j+1];
            end
            past_re[5] <= past_re[0];
            past_im[5] <= past_im[0];
        end

    // CORRELATION PRODUCTS
    // Lag k is loaded in tok[k], every lag as Karatsuba on three multipliers.
    // For lag 0 the real part is exactly x_re^2 + x_im^2 and the imaginary
    // part is zero, so the second multiplier is free in tok[0] and takes the
    // Newton product in tok[6].
    wire [2:0] lag_load = tok[1] ? 3'd1 : tok[2] ? 3'd2 : tok[3] ? 3'd3 :
                          tok[4] ? 3'd4 : 3'd5;
    wire signed [15:0] lag_re = past_re[0];
    wire signed [15:0] lag_im = past_im[0];

    wire signed [17:0] x_re_18  = {{2{x_re[15]}}, x_re};
    wire signed [17:0] x_im_18  = {{2{x_im[15]}}, x_im};
    wire signed [17:0] lag_re_18 = {{2{lag_re[15]}}, lag_re};
    wire signed [17:0] lag_im_18 = {{2{lag_im[15]}}, lag_im};
    wire signed [17:0] x_sum     = x_re_18 + x_im_18;
    wire signed [17:0] lag_diff  = -lag_im_18 - lag_re_18;
    wire signed [17:0] lag_sum   = lag_re_18 - lag_im_18;

    reg  signed [17:0] corr_a0, corr_b0, corr_a1, corr_b1, corr_a2, corr_b2;
    wire signed [35:0] corr_p0, corr_p1, corr_p2;
    reg         [16:0] seed_q;
    wire        [18:0] mantissa_step, mantissa_window;

    always @* begin
        corr_a0 = x_sum;
        corr_b0 = lag_re_18;
        corr_a1 = x_re_18;
        corr_b1 = lag_diff;
        corr_a2 = x_im_18;
        corr_b2 = lag_sum;
        if (tok[6]) begin
            corr_a1 = {1'b0, seed_q};
            corr_b1 = {1'b0, mantissa_window[16:0]};
        end
    end

    solver_mult corr_mult0 (.clk(clk), .ce(1'b1), .a(corr_a0), .b(corr_b0), .p(corr_p0));
    solver_mult corr_mult1 (.clk(clk), .ce(1'b1), .a(corr_a1), .b(corr_b1), .p(corr_p1));
    solver_mult corr_mult2 (.clk(clk), .ce(1'b1), .a(corr_a2), .b(corr_b2), .p(corr_p2));

    reg signed [32:0] product_re, product_im;

    always @(posedge clk) begin
        product_re <= corr_p0[32:0] - corr_p2[32:0];
        product_im <= tok[1] ? 33'sd0 : corr_p0[32:0] + corr_p1[32:0];
    end

    // PRODUCT STORE
    // Entry {slot, k} is read in tok[k], registered with the mask and written
    // back with the new product in tok[k+2]. Entries older than the last path
    // reset are masked until the window has refilled.
    reg [4:0]  slot;
    reg [5:0]  fill;
    reg [65:0] store [0:255];
    reg [65:0] store_q;
    reg [7:0]  store_wa1, store_wa2;
    reg signed [32:0] leaving_re, leaving_im;

    wire [2:0] lag_read    = tok[0] ? 3'd0 : lag_load;
    wire [7:0] store_ra    = {slot, lag_read};
    wire       window_full = (fill == TAPS[5:0]);

    always @(posedge clk) begin
        store_q   <= store[store_ra];
        store_wa1 <= store_ra;
        store_wa2 <= store_wa1;
        if (|tok[7:2])
            store[store_wa2] <= {product_re, product_im};
        if (window_full) begin
            leaving_re <= store_q[65:33];
            leaving_im <= store_q[32:0];
        end else begin
            leaving_re <= 33'sd0;
            leaving_im <= 33'sd0;
        end
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            slot <= 5'd0;
            fill <= 6'd0;
        end else begin
            if (tok[5])
                slot <= (slot == TAPS[4:0] - 5'd1) ? 5'd0 : slot + 5'd1;
            if (tok[6] && !window_full)
                fill <= fill + 6'd1;
        end

    // WINDOW SUMS
    // The sums rotate once per lag, so the lag being updated is always at the
    // head. Each new sum also enters a delay line, where the normalization
    // finds lag k one and three cycles later.
    reg signed [39:0] r_re [0:5];
    reg signed [39:0] r_im [0:5];
    reg signed [39:0] r_out_re, r_out_im, r_d1_re, r_d1_im;
    reg signed [39:0] r_d2_re, r_d2_im, r_d3_re, r_d3_im;

    // r + P on a plain chain, then - P(m-L) with the inversion in the cell
    wire signed [39:0] r_plus_re = r_re[0] + {{7{product_re[32]}}, product_re};
    wire signed [39:0] r_plus_im = r_im[0] + {{7{product_im[32]}}, product_im};
    wire        [39:0] r_next_re, r_next_im;

    solver_acc_add #(.WIDTH(40)) leave_re (
        .acc(r_plus_re), .keep(1'b1), .value({{7{leaving_re[32]}}, leaving_re}), .minus(1'b1), .s(r_next_re));
    solver_acc_add #(.WIDTH(40)) leave_im (
        .acc(r_plus_im), .keep(1'b1), .value({{7{leaving_im[32]}}, leaving_im}), .minus(1'b1), .s(r_next_im));

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (k = 0; k < 6; k = k + 1) begin
                r_re[k] <= 40'sd0;
                r_im[k] <= 40'sd0;
            end
        end else if (|tok[7:2]) begin
            for (k = 0; k < 5; k = k + 1) begin
                r_re[k] <= r_re[k+1];
                r_im[k] <= r_im[k+1];
            end
            r_re[5] <= r_next_re;
            r_im[5] <= r_next_im;
        end

    always @(posedge clk) begin
        r_out_re <= r_next_re;
        r_out_im <= r_next_im;
        r_d1_re  <= r_out_re;
        r_d1_im  <= r_out_im;
        r_d2_re  <= r_d1_re;
        r_d2_im  <= r_d1_im;
        r_d3_re  <= r_d2_re;
        r_d3_im  <= r_d2_im;
    end

    // EXPONENT AND MANTISSA
    reg [39:0] q_sum;
    reg [5:0]  exponent, exponent_1, exponent_2, exponent_3;

    // Leading one by bytes, as in solver_core: the highest nonzero byte and
    // the leading one within each byte are found side by side, so the
    // choice is the last step. A priority chain over the 40 bits was 14 LUTs
    // deep (11.07 ns on the device, place and route 6, seed 5).
    function [5:0] msb_position;
        input [39:0] value;
        integer b, k;
        reg [2:0] low_bit [0:4];
        reg [2:0] top;
        begin
            top = 3'd0;
            for (k = 0; k < 5; k = k + 1) begin
                low_bit[k] = 3'd0;
                for (b = 0; b < 8; b = b + 1)
                    if (value[8*k+b])
                        low_bit[k] = b[2:0];
                if (|value[8*k+7 -: 8])
                    top = k[2:0];
            end
            msb_position = {top, low_bit[top]};
        end
    endfunction

    // The mantissa, bits E-17..E of Q, is the window of the real-part lag
    // shifter of E(m-k), which is free in tok[5]: mantissa_step in tok[5] and
    // mantissa_window in tok[6]. Q < 2^37 because r_0 < 32 * 2^31 and
    // delta < 2^32, so 4Q fits its 40-bit input, and the window of
    // 4Q * 2^15 at E is Q[E+1:E-17].

    always @(posedge clk)
        if (tok[3])
            q_sum <= r_out_re + {8'd0, delta};

    always @(posedge clk or posedge rst)
        if (rst) begin
            exponent   <= 6'd0;
            exponent_1 <= 6'd0;
            exponent_2 <= 6'd0;
            exponent_3 <= 6'd0;
        end else if (tok[4]) begin
            exponent   <= msb_position(q_sum);
            exponent_1 <= exponent;
            exponent_2 <= exponent_1;
            exponent_3 <= exponent_2;
        end

    // SEED TABLE
    reg [16:0] seed [0:255];
    integer s, seed_value;

    initial
        for (s = 0; s < 256; s = s + 1) begin
            seed_value = (1 << 26) / (2 * s + 513);
            seed[s]    = seed_value[16:0];
        end

    always @(posedge clk)
        seed_q <= seed[mantissa_step[16:9]];

    // NEWTON STEP
    // y0 * hs is formed as y0 * 2^17 + y0 * d, because hs - 2^17 lies in
    // -255..256 for every mantissa, so the second product is only 17 x 10 bits.
    reg        [16:0] y0;
    reg        [17:0] y0_rest;
    reg        [10:0] newton_offset;
    reg        [21:0] newton_low, newton_mid;
    reg signed [19:0] newton_top;
    reg signed [27:0] newton_t;
    reg        [16:0] u_0, u_1, u_2;

    wire [33:0] y0_mlo     = corr_p1[33:0];
    wire        y0_mlo_low = |y0_mlo[16:0];

    // y0 * (d + 256) in five gated rows of two bits each
    wire [19:0] newton_row [0:4];

    genvar n;
    generate
        for (n = 0; n < 5; n = n + 1) begin : newton_rows
            solver_and_add #(.WIDTH(20)) add (
                .a({3'd0, y0}), .m(newton_offset[2*n]), .c({2'd0, y0, 1'b0}), .n(newton_offset[2*n+1]),
                .carry_in(1'b0), .s(newton_row[n]));
        end
    endgenerate

    // the last row less y0 * 256, as y0 * (d + 256) - y0 * 256 = y0 * d
    wire [19:0] newton_top_next;

    solver_acc_add #(.WIDTH(20)) newton_less (
        .acc(newton_row[4]), .keep(1'b1), .value({3'd0, y0}), .minus(1'b1), .s(newton_top_next));

    wire signed [27:0] u_next = $signed({11'd0, y0}) + (newton_t >>> 17);

    always @(posedge clk) begin
        if (tok[6]) begin
            y0      <= seed_q;
            y0_rest <= 18'd131072 - seed_q;
        end
        if (tok[7])
            // d + 256 with d = 2^17 - y0 - ceil(Plo / 2^17)
            newton_offset <= y0_rest[10:0] + {~y0_mlo[27:17]} + {10'd0, !y0_mlo_low} + 11'd256;
        if (tok[8]) begin
            newton_low <= {2'd0, newton_row[0]} + (newton_row[1] << 2);
            newton_mid <= {2'd0, newton_row[2]} + (newton_row[3] << 2);
            newton_top <= newton_top_next;
        end
        if (tok[9])
            newton_t <= $signed({6'd0, newton_low}) + $signed({2'd0, newton_mid, 4'd0})
                      + $signed({newton_top, 8'd0});
    end

    // u < 2^17 for every 18-bit mantissa, so the clamp at 2^18 - 1 never acts
    // and u is kept at 17 bits.
    always @(posedge clk or posedge rst)
        if (rst) begin
            u_0 <= 17'd0;
            u_1 <= 17'd0;
            u_2 <= 17'd0;
        end else if (tok[10]) begin
            u_0 <= u_next[16:0];
            u_1 <= u_0;
            u_2 <= u_1;
        end

    // LAG NORMALIZATION
    // Lags 1..5 at E(m) in tok[5..9], and lags 1..3 at E(m-k) in tok[7..9].
    // E(m-k) and its mask are chosen a cycle ahead, off the spill path.
    wire [5:0] exponent_old_next = tok[6] ? exponent_1 : tok[7] ? exponent_2 : exponent_3;
    reg  [5:0] exponent_old;
    reg [35:0] above_old;

    wire signed [17:0] rh_now_re, rh_now_im, rh_old_re, rh_old_im;

    // Bit j of the mask is j >= e, written as gates so that it maps to LUTs
    // rather than 36 compare chains.
    function [35:0] from_exponent;
        input [5:0] e;
        integer b, i;
        reg [5:0] j;
        reg       greater, equal;
        for (b = 0; b < 36; b = b + 1) begin
            j       = b[5:0];
            greater = 1'b0;
            equal   = 1'b1;
            for (i = 5; i >= 0; i = i - 1) begin
                greater = greater | (equal & j[i] & !e[i]);
                equal   = equal & (j[i] ~^ e[i]);
            end
            from_exponent[b] = greater | equal;
        end
    endfunction

    wire [35:0] above_now = from_exponent(exponent);

    always @(posedge clk) begin
        exponent_old <= exponent_old_next;
        above_old    <= from_exponent(exponent_old_next);
    end

    solver_rshift shift_now_re (.clk(clk), .v(r_d1_re), .e(exponent), .above(above_now), .y(rh_now_re),
                                .window_next(), .window());
    solver_rshift shift_now_im (.clk(clk), .v(r_d1_im), .e(exponent), .above(above_now), .y(rh_now_im),
                                .window_next(), .window());
    wire [39:0] old_in_re = tok[5] ? {q_sum[37:0], 2'b00} : r_d3_re;
    wire [5:0]  old_e_re  = tok[5] ? exponent : exponent_old;

    solver_rshift shift_old_re (.clk(clk), .v(old_in_re), .e(old_e_re), .above(above_old), .y(rh_old_re),
                                .window_next(mantissa_step), .window(mantissa_window));
    solver_rshift shift_old_im (.clk(clk), .v(r_d3_im), .e(exponent_old), .above(above_old), .y(rh_old_im),
                                .window_next(), .window());

    // rh history
    // rh_now enters a delay line in every cycle, so lag k of a sample (tok[5+k])
    // is in stage t - 6 - k in tok[t]. The rho0 products, g and the entry
    // read it there, whatever the spacing of the samples.
    localparam RH_LAST = 16;

    reg [35:0] rh_line [0:RH_LAST];

    always @(posedge clk) begin
        rh_line[0] <= {rh_now_re, rh_now_im};
        for (c = 1; c <= RH_LAST; c = c + 1)
            rh_line[c] <= rh_line[c-1];
    end

    // SCALING BY THE RECIPROCAL
    // sig_1..3 are loaded in tok[8..10], rho0_1..3 in tok[11..13], when stage
    // 4 of the rh line holds rh_1, rh_2 and rh_3.
    reg signed [17:0] scale_a_re, scale_a_im;
    reg        [16:0] scale_b;
    wire signed [17:0] scaled_re, scaled_im;

    always @* begin
        scale_a_re = rh_old_re;
        scale_a_im = rh_old_im;
        scale_b    = tok[8] ? u_0 : tok[9] ? u_1 : u_2;
        if (|tok[13:11]) begin
            scale_a_re = rh_line[4][35:18];
            scale_a_im = rh_line[4][17:0];
            scale_b    = u_0;
        end
    end

    solver_lmul #(.DSP(SCALE_DSP)) scale_re (.clk(clk), .a(scale_a_re), .b(scale_b), .y(scaled_re));
    solver_lmul #(.DSP(SCALE_DSP)) scale_im (.clk(clk), .a(scale_a_im), .b(scale_b), .y(scaled_im));

    reg [35:0] sig_1, sig_2, sig_3, rho0_1, rho0_2;
    reg [35:0] sig_1_h1, sig_1_h2, sig_1_h3, sig_2_h1, sig_2_h2, sig_3_h1;
    reg [35:0] rho0_1_h1, rho0_1_h2, rho0_2_h1;

    always @(posedge clk) begin
        if (tok[11]) sig_1  <= {scaled_re, scaled_im};
        if (tok[12]) sig_2  <= {scaled_re, scaled_im};
        if (tok[13]) sig_3  <= {scaled_re, scaled_im};
        if (tok[14]) rho0_1 <= {scaled_re, scaled_im};
        if (tok[15]) rho0_2 <= {scaled_re, scaled_im};
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            sig_1_h1  <= 36'd0;
            sig_1_h2  <= 36'd0;
            sig_1_h3  <= 36'd0;
            sig_2_h1  <= 36'd0;
            sig_2_h2  <= 36'd0;
            sig_3_h1  <= 36'd0;
            rho0_1_h1 <= 36'd0;
            rho0_1_h2 <= 36'd0;
            rho0_2_h1 <= 36'd0;
        end else begin
            if (tok[16]) begin
                sig_1_h1 <= sig_1;
                sig_1_h2 <= sig_1_h1;
                sig_1_h3 <= sig_1_h2;
                sig_2_h1 <= sig_2;
                sig_2_h2 <= sig_2_h1;
                sig_3_h1 <= sig_3;
            end
            if (tok[19]) begin
                rho0_1_h1 <= rho0_1;
                rho0_1_h2 <= rho0_1_h1;
                rho0_2_h1 <= rho0_2;
            end
        end

    // SAMPLE WORDS CARRIED TO THE SWEEP
    // The rescale takes dE as amount = 18 - clamp(dE, -17, 18), in 0..35.
    // Clamping at -17 and 18 instead of -31 and 31 changes no pt, because a
    // right shift by 17 already leaves only the sign and a left shift by 18
    // saturates every nonzero value.
    reg        [5:0] amount_next;
    reg        [5:0] exponent_b, exponent_c, exponent_d;
    reg        [15:0] index_a, index_b, index_c, index_d;

    wire [6:0] flipped = 7'd18 - ({1'b0, exponent} - {1'b0, exponent_1});    // -21..57

    always @(posedge clk) begin
        if (tok[5]) begin
            amount_next <= flipped[6] ? 6'd0 : (flipped[5] && |flipped[4:2]) ? 6'd35 : flipped[5:0];
            index_a     <= index_0;
        end
        if (tok[10]) exponent_b <= exponent;
        if (tok[11])
            index_b <= index_a;
        if (tok[16])
            exponent_c <= exponent_b;
        if (tok[17]) index_c    <= index_b;
        if (tok[22]) exponent_d <= exponent_c;
        if (tok[23]) index_d    <= index_c;
    end

    // GAUSS-SEIDEL SWEEP
    // Sweep frame of sample m: A in tok[18], B in tok[20], C in tok[21], D in
    // tok[22]. The loop multipliers hold pi in their input registers, and the
    // loop adder output reaches them through one LUT level, where the other
    // operands are ORed in while the adder output is masked.
    reg signed [17:0] pi_0_re, pi_0_im, pi_1_re, pi_1_im;
    reg signed [17:0] pi_2_re, pi_2_im, pi_3_re, pi_3_im;

    // block exponent rescale
    // pi_1..3 of the last sample are written in the cycle before their
    // rescale when samples are six cycles apart, so the source register takes
    // them from the loop adder then and from the pi registers otherwise.
    // The controls are decoded from dE once per sample, and the saturation
    // of a left shift is a compare with two thresholds on carry chains.
    // Both directions shift {source, 18'd0} right by amount, which is
    // 18 - up or 18 + down, so one shifter per part serves both.
    reg        go_left;
    reg [5:0]  amount;
    reg signed [17:0] top_limit, bottom_limit;
    reg signed [17:0] source_re, source_im;
    wire signed [17:0] y_re, y_im;
    wire        [16:0] mid_re, mid_im;
    wire               sign_re, sign_im;
    wire               down_re, down_im, up_re, up_im;

    // The limits are 2^(17-up) - 1 and -2^(17-up), and zero for up = 18.
    // Bit j of the top limit is amount >= j + 2 for every amount, and the
    // tests are gates, so that they map to LUTs rather than compare chains.
    function at_least(input [5:0] a, input integer limit);
        reg [5:0] k;
        reg       more, equal;
        integer   b;
        begin
            k     = limit[5:0];
            more  = 1'b0;
            equal = 1'b1;
            for (b = 5; b >= 0; b = b - 1) begin
                more  = more | (equal & a[b] & !k[b]);
                equal = equal & (a[b] ~^ k[b]);
            end
            at_least = more | equal;
        end
    endfunction

    wire        left_next = !at_least(amount_next, 19);
    wire [17:0] top_next;

    genvar limit_bit;
    generate
        for (limit_bit = 0; limit_bit < 17; limit_bit = limit_bit + 1) begin : limit_bits
            assign top_next[limit_bit] = at_least(amount_next, limit_bit + 2);
        end
    endgenerate
    assign top_next[17] = 1'b0;

    always @(posedge clk)
        if (tok[11]) begin
            go_left      <= left_next;
            amount       <= amount_next;
            top_limit    <= (amount_next == 6'd0) ? 18'sd0 : top_next;
            bottom_limit <= (amount_next == 6'd0) ? 18'sd0 : ~top_next;
        end

    wire source_from_y = (tok[14] & tok[20]) | (tok[15] & tok[21]) | (tok[16] & tok[22]);
    // pi_0..2 in tok[13..15], gated here, and pi_3 in tok[16], gated in the port
    wire [35:0] source_pi = ({36{tok[13]}} & {pi_0_re, pi_0_im}) | ({36{tok[14]}} & {pi_1_re, pi_1_im})
                          | ({36{tok[15]}} & {pi_2_re, pi_2_im});

    wire [17:0] source_next_re, source_next_im;

    solver_port source_port_re (.take(source_from_y), .other(source_pi[35:18]), .last(pi_3_re), .last_on(tok[16]),
                                .sign(sign_re), .down_sign(down_re), .up_sign(up_re), .middle(mid_re),
                                .port(source_next_re));
    solver_port source_port_im (.take(source_from_y), .other(source_pi[17:0]), .last(pi_3_im), .last_on(tok[16]),
                                .sign(sign_im), .down_sign(down_im), .up_sign(up_im), .middle(mid_im),
                                .port(source_next_im));

    always @(posedge clk)
        if (|tok[16:13]) begin
            source_re <= source_next_re;
            source_im <= source_next_im;
        end

    wire signed [35:0] source_wide_re = {source_re, 18'd0};
    wire signed [35:0] source_wide_im = {source_im, 18'd0};
    wire signed [35:0] shifted_wide_re = source_wide_re >>> amount;
    wire signed [35:0] shifted_wide_im = source_wide_im >>> amount;
    wire signed [17:0] shifted_re = shifted_wide_re[17:0];
    wire signed [17:0] shifted_im = shifted_wide_im[17:0];
    wire over_high_re = source_re > top_limit;
    wire over_low_re  = source_re < bottom_limit;
    wire over_high_im = source_im > top_limit;
    wire over_low_im  = source_im < bottom_limit;
    wire spill_re     = over_high_re | over_low_re;
    wire spill_im     = over_high_im | over_low_im;

    // The limits never spill a right shift.
    wire signed [17:0] rescaled_re = spill_re ? (source_re[17] ? 18'sh20000 : 18'sh1ffff) : shifted_re;
    wire signed [17:0] rescaled_im = spill_im ? (source_im[17] ? 18'sh20000 : 18'sh1ffff) : shifted_im;

    // pt chain
    // pt_j enters in tok[14+j], so the head holds pt_j in tok[15+j]. Two more
    // shifts put pt_0 and pt_2 in pt_q4 and pt_q2 in tok[19], and pt_1 and
    // pt_3 there in tok[20].
    reg [35:0] pt_q0, pt_q1, pt_q2, pt_q3, pt_q4;

    always @(posedge clk)
        if (|tok[19:14]) begin
            pt_q0 <= {rescaled_re, rescaled_im};
            pt_q1 <= pt_q0;
            pt_q2 <= pt_q1;
            pt_q3 <= pt_q2;
            pt_q4 <= pt_q3;
        end

    // loop adder
    // Every product of the sweep is at most 2^35 in magnitude per part and a
    // row sums at most three of them and U < 2^27, so 38 bits hold every
    // row sum exactly.
    localparam SUM_W = 38;

    reg  signed [SUM_W-1:0] part_re, part_im;
    reg                loop_conj;
    wire signed [35:0] loop_rr, loop_ii, loop_ri, loop_ir;
    wire signed [35:0] fresh_rr, fresh_ii, fresh_ri, fresh_ir;


    solver_step #(.WIDTH(SUM_W)) step_re (
        .part(part_re),
        .first(loop_rr), .second(loop_ii), .flip(loop_conj),
        .sum(), .middle(mid_re), .sign(sign_re), .down_sign(down_re), .up_sign(up_re)
    );

    solver_step #(.WIDTH(SUM_W)) step_im (
        .part(part_im),
        .first(loop_ri), .second(loop_ir), .flip(!loop_conj),
        .sum(), .middle(mid_im), .sign(sign_im), .down_sign(down_im), .up_sign(up_im)
    );

    function signed [17:0] round_14;
        input signed [39:0] value;
        round_14 = (value[39:31] == {9{value[39]}}) ? value[31:14] :
                   value[39] ? 18'sh20000 : 18'sh1ffff;
    endfunction

    function [17:0] limit;
        input        sign, above, below;
        input [16:0] middle;
        limit = above ? 18'h1ffff : below ? 18'h20000 : {sign, middle};
    endfunction

    assign y_re = limit(sign_re, !down_re, up_re, mid_re);
    assign y_im = limit(sign_im, !down_im, up_im, mid_im);

    always @(posedge clk or posedge rst)
        if (rst) begin
            pi_0_re <= 18'sd0; pi_0_im <= 18'sd0;
            pi_1_re <= 18'sd0; pi_1_im <= 18'sd0;
            pi_2_re <= 18'sd0; pi_2_im <= 18'sd0;
            pi_3_re <= 18'sd0; pi_3_im <= 18'sd0;
        end else begin
            if (tok[18]) begin pi_0_re <= y_re; pi_0_im <= y_im; end
            if (tok[20]) begin pi_1_re <= y_re; pi_1_im <= y_im; end
            if (tok[21]) begin pi_2_re <= y_re; pi_2_im <= y_im; end
            if (tok[22]) begin pi_3_re <= y_re; pi_3_im <= y_im; end
        end

    // loop multipliers
    // Port b takes the loop adder through one LUT per bit: the saturation is
    // reduced to a force-high and a keep term per word, and the other
    // operands of port b are registers ORed in while the adder is masked.
    // Products that start from a rescaled pt swap their operands, so the
    // rescale reaches port a instead. They are all unconjugated, where the
    // swap of the two cross products does not matter.
    wire loop_take_y  = tok[18] | tok[20] | tok[21];
    wire fresh_take_y = tok[18] | tok[20];

    // Port a takes the rescaled pt, ORed with operands registered the cycle
    // before in two halves, each zero when not in use.
    reg [35:0] loop_held_a, loop_held_b, fresh_held_a, fresh_held_b;
    reg [35:0] loop_other, fresh_other;

    always @(posedge clk) begin
        loop_held_a  <= ({36{tok[17]}} & sig_2_h1) | ({36{tok[18]}} & sig_1_h1);
        loop_held_b  <= ({36{tok[19]}} & sig_1_h2) | ({36{tok[20]}} & sig_1_h3);
        fresh_held_a <= ({36{tok[17]}} & sig_3_h1) | ({36{tok[18]}} & pt_q0);
        fresh_held_b <= {36{tok[19]}} & sig_2_h2;
    end

    // rho0_1 and rho0_2 reach the fresh port b from the LUT multiplier output
    // a cycle ahead, rho0_2_h1 from its register, and the other operand is
    // zero, so the port needs no choice in front of it.
    wire new_rho0 = tok[14] | tok[15];

    always @(posedge clk)
        fresh_other <= ({36{new_rho0}} & {scaled_re, scaled_im}) | ({36{tok[16]}} & rho0_2_h1);

    // rho0_3 reaches the loop port b the same way, pi_0 is gated in the port
    always @(posedge clk)
        loop_other <= ({36{tok[15]}} & rho0_1_h1) | ({36{tok[16]}} & {scaled_re, scaled_im});

    // The rescaled pt enters port a in the last LUT level, through a PFUMX
    // that picks the saturated left shift or the held operand ORed with the
    // right shift.
    reg loop_left, loop_right, fresh_left, fresh_right;

    always @(posedge clk) begin
        loop_left    <= (tok[15] | tok[16]) & go_left;
        loop_right   <= (tok[15] | tok[16]) & !go_left;
        fresh_left   <= (tok[14] | tok[15] | tok[16]) & go_left;
        fresh_right  <= (tok[14] | tok[15] | tok[16]) & !go_left;
    end

    wire [35:0] loop_a, fresh_a;

    solver_shift_port loop_shift_re (.take_left(loop_left), .take_right(loop_right),
                                     .held_a(loop_held_a[35:18]), .held_b(loop_held_b[35:18]),
                                     .shifted(shifted_re), .over_high(over_high_re),
                                     .over_low(over_low_re), .port(loop_a[35:18]));
    solver_shift_port loop_shift_im (.take_left(loop_left), .take_right(loop_right),
                                     .held_a(loop_held_a[17:0]), .held_b(loop_held_b[17:0]),
                                     .shifted(shifted_im), .over_high(over_high_im),
                                     .over_low(over_low_im), .port(loop_a[17:0]));
    solver_shift_port fresh_shift_re (.take_left(fresh_left), .take_right(fresh_right),
                                      .held_a(fresh_held_a[35:18]), .held_b(fresh_held_b[35:18]),
                                      .shifted(shifted_re), .over_high(over_high_re),
                                      .over_low(over_low_re), .port(fresh_a[35:18]));
    solver_shift_port fresh_shift_im (.take_left(fresh_left), .take_right(fresh_right),
                                      .held_a(fresh_held_a[17:0]), .held_b(fresh_held_b[17:0]),
                                      .shifted(shifted_im), .over_high(over_high_im),
                                      .over_low(over_low_im), .port(fresh_a[17:0]));

    wire [17:0] loop_b_re, loop_b_im, fresh_b_re, fresh_b_im;

    solver_port loop_port_re (.take(loop_take_y), .other(loop_other[35:18]), .last(pi_0_re), .last_on(tok[19]),
                              .sign(sign_re), .down_sign(down_re), .up_sign(up_re), .middle(mid_re), .port(loop_b_re));
    solver_port loop_port_im (.take(loop_take_y), .other(loop_other[17:0]), .last(pi_0_im), .last_on(tok[19]),
                              .sign(sign_im), .down_sign(down_im), .up_sign(up_im), .middle(mid_im), .port(loop_b_im));
    solver_port fresh_port_re (.take(fresh_take_y), .other(fresh_other[35:18]), .last(rho0_1_h2[35:18]),
                               .last_on(tok[19]), .sign(sign_re),
                               .down_sign(down_re), .up_sign(up_re), .middle(mid_re), .port(fresh_b_re));
    solver_port fresh_port_im (.take(fresh_take_y), .other(fresh_other[17:0]), .last(rho0_1_h2[17:0]),
                               .last_on(tok[19]), .sign(sign_im),
                               .down_sign(down_im), .up_sign(up_im), .middle(mid_im), .port(fresh_b_im));

    always @(posedge clk)
        loop_conj <= |tok[21:18];

    solver_mult loop_mult0 (.clk(clk), .ce(1'b1), .a(loop_a[35:18]), .b(loop_b_re), .p(loop_rr));
    solver_mult loop_mult1 (.clk(clk), .ce(1'b1), .a(loop_a[17:0]),  .b(loop_b_im), .p(loop_ii));
    solver_mult loop_mult2 (.clk(clk), .ce(1'b1), .a(loop_a[35:18]), .b(loop_b_im), .p(loop_ri));
    solver_mult loop_mult3 (.clk(clk), .ce(1'b1), .a(loop_a[17:0]),  .b(loop_b_re), .p(loop_ir));

    solver_mult fresh_mult0 (.clk(clk), .ce(1'b1), .a(fresh_a[35:18]), .b(fresh_b_re), .p(fresh_rr));
    solver_mult fresh_mult1 (.clk(clk), .ce(1'b1), .a(fresh_a[17:0]),  .b(fresh_b_im), .p(fresh_ii));
    solver_mult fresh_mult2 (.clk(clk), .ce(1'b1), .a(fresh_a[35:18]), .b(fresh_b_im), .p(fresh_ri));
    solver_mult fresh_mult3 (.clk(clk), .ce(1'b1), .a(fresh_a[17:0]),  .b(fresh_b_re), .p(fresh_ir));

    // partial row sums
    // base - rho * v with the conjugation c folded in as in the loop adder
    // (solver_row_sum). It returns base - product - (1 + c) on the real part
    // and - (2 - c) on the imaginary part, so every base below carries those
    // constants for each later subtraction, with 2^13 for the rounding.
    reg  signed [SUM_W-1:0] u_base;
    reg  signed [SUM_W-1:0] loop_row_re, loop_row_im, row_d_re, row_d_im;

    // The fresh products of the first row (tok[16]) and of row 3 (tok[19])
    // start from constants, the others from a held partial row sum, so all
    // of them share one adder.
    wire [2*SUM_W-1:0] loop_fixed, fresh_row;

    // held base, the OR of two gated halves that the chain joins
    // Row 0 (tok[16]) is held in part, rows 1 and 2 (tok[17], tok[19]) in a
    // register that takes the loop rows in every cycle, and row 3 in row_d.
    wire             from_loop = tok[18] | tok[20];
    wire [SUM_W-1:0] held_re_a = ({SUM_W{tok[16]}} & u_base) | ({SUM_W{tok[17]}} & part_re);
    wire [SUM_W-1:0] held_re_b = ({SUM_W{from_loop}} & loop_row_re) | ({SUM_W{tok[21]}} & row_d_re)
                               | ({SUM_W{tok[19]}} & 38'd8198);
    wire [SUM_W-1:0] held_im_a = ({SUM_W{tok[17]}} & part_im) | ({SUM_W{tok[16]}} & 38'd8198);
    wire [SUM_W-1:0] held_im_b = ({SUM_W{from_loop}} & loop_row_im) | ({SUM_W{tok[21]}} & row_d_im)
                               | ({SUM_W{tok[19]}} & 38'd8195);

    solver_row_sum #(.WIDTH(SUM_W)) loop_sum (
        .base_re_a(tok[17] ? 38'sd8196 : 38'sd8197), .base_re_b(38'sd0),
        .base_im_a(tok[17] ? 38'sd8197 : 38'sd8196), .base_im_b(38'sd0),
        .rr(loop_rr), .ii(loop_ii), .ri(loop_ri), .ir(loop_ir), .conj(tok[19]), .sum(loop_fixed));
    solver_row_sum #(.WIDTH(SUM_W)) fresh_sum (
        .base_re_a(held_re_a), .base_re_b(held_re_b), .base_im_a(held_im_a), .base_im_b(held_im_b),
        .rr(fresh_rr), .ii(fresh_ii), .ri(fresh_ri), .ir(fresh_ir), .conj(tok[19] | tok[21]), .sum(fresh_row));

    // u * 2^9 + 8195, with the 2^13 of the constant added to u alone
    always @(posedge clk) begin
        if (tok[12])
            u_base <= {11'd0, {1'b0, u_0} + 18'd16, 9'd3};
        {loop_row_re, loop_row_im} <= loop_fixed;
        if (tok[19])
            {row_d_re, row_d_im} <= fresh_row;
    end

    always @(posedge clk)
        if (tok[16] | tok[17] | tok[18] | tok[20] | tok[21])
            {part_re, part_im} <= fresh_row;

    // LOOP COEFFICIENT
    // g on two multipliers as twelve Karatsuba products. Multiplier a forms
    // K1 = sc (ca + cb) for j = 0..3, then K3 = cb (sc + sd) for j = 0, 1.
    // Multiplier b forms K2 = ca (sd - sc), then K3 for j = 2, 3. The 19-bit
    // sums enter as s >> 1, and the dropped bit is added back as s[0] * y.
    // The coefficients come from the rh line: rh_1..4 in stage 8 in
    // tok[15..18], rh_1 and rh_2 in stage 12 and rh_3 and rh_4 in stage 10 in
    // tok[19..20].
    reg k3_phase;

    always @(posedge clk)
        k3_phase <= tok[18] | tok[19];

    wire signed [17:0] coef_re  = rh_line[8][35:18];
    wire signed [17:0] coef_im  = rh_line[8][17:0];
    wire signed [17:0] early_coef_im = rh_line[12][17:0];
    wire signed [17:0] late_coef_im  = rh_line[10][17:0];
    wire signed [17:0] state_re = pt_q0[35:18];
    wire signed [17:0] state_im = pt_q0[17:0];
    wire signed [17:0] early_re = pt_q4[35:18];
    wire signed [17:0] early_im = pt_q4[17:0];
    wire signed [17:0] late_re  = pt_q2[35:18];
    wire signed [17:0] late_im  = pt_q2[17:0];

    wire signed [18:0] sum_a = k3_phase ? early_re + early_im : coef_re + coef_im;
    wire signed [18:0] sum_b = k3_phase ? late_re + late_im : state_im - state_re;
    wire signed [17:0] kar_y_a = k3_phase ? early_coef_im : state_re;
    wire signed [17:0] kar_y_b = k3_phase ? late_coef_im : coef_re;

    reg                odd_a, odd_b;
    reg  signed [17:0] y_a, y_b;
    wire signed [35:0] g_pa, g_pb;
    reg  signed [37:0] k_a, k_b;
    wire        [37:0] k_a_next, k_b_next;

    solver_and_add #(.WIDTH(38)) odd_add_a (
        .a({{20{y_a[17]}}, y_a}), .m(odd_a), .c({g_pa[35], g_pa, 1'b0}), .n(1'b1), .carry_in(1'b0), .s(k_a_next));
    solver_and_add #(.WIDTH(38)) odd_add_b (
        .a({{20{y_b[17]}}, y_b}), .m(odd_b), .c({g_pb[35], g_pb, 1'b0}), .n(1'b1), .carry_in(1'b0), .s(k_b_next));

    solver_mult coef_mult0 (.clk(clk), .ce(1'b1), .a(sum_a[18:1]), .b(kar_y_a), .p(g_pa));
    solver_mult coef_mult1 (.clk(clk), .ce(1'b1), .a(sum_b[18:1]), .b(kar_y_b), .p(g_pb));

    always @(posedge clk) begin
        odd_a <= sum_a[0];
        odd_b <= sum_b[0];
        y_a   <= kar_y_a;
        y_b   <= kar_y_b;
        k_a   <= k_a_next;
        k_b   <= k_b_next;
    end

    // sums
    // K1 and K2 products reach k_a and k_b in tok[17..20], K3 in tok[21..22].
    // acc_a collects K1 - K3 of j = 0, 1 and acc_b collects K2, then - K3 of
    // j = 2, 3, so im = acc_a + acc_b after tok[20] and re = acc_a + acc_b
    // after tok[22]. The rounding constant rides in acc_a.
    reg signed [39:0] acc_a, acc_b, g_sum_im, g_sum_re;

    wire        g_minus = tok[21] | tok[22];
    wire [39:0] k_a_wide = {{2{k_a[37]}}, k_a};
    wire [39:0] k_b_wide = {{2{k_b[37]}}, k_b};
    wire signed [39:0] acc_sum = acc_a + acc_b;

    wire [39:0] acc_a_next, acc_b_next;

    solver_acc_add #(.WIDTH(40), .START_BIT(13)) step_a (
        .acc(acc_a), .keep(!tok[17]), .value(k_a_wide), .minus(g_minus), .s(acc_a_next));
    solver_acc_add #(.WIDTH(40)) step_b (
        .acc(acc_b), .keep(!(tok[17] | tok[21])), .value(k_b_wide), .minus(g_minus), .s(acc_b_next));

    always @(posedge clk) begin
        if (|tok[22:17]) begin
            acc_a <= acc_a_next;
            acc_b <= acc_b_next;
        end
        if (tok[21])
            g_sum_im <= acc_sum;
        if (tok[23])
            g_sum_re <= acc_sum;
    end

    wire signed [17:0] g_re = round_14(g_sum_re);
    wire signed [17:0] g_im = round_14(g_sum_im);

    // HANDOFF ENTRY
    always @(posedge clk or posedge rst)
        if (rst)
            out_we <= 1'b0;
        else
            out_we <= tok[24];

    always @(posedge clk)
        if (tok[24]) begin
            out_addr  <= index_d[3:0];
            out_entry <= {index_d[7:0], exponent_d, g_re, g_im,
                          rh_line[13], rh_line[14], rh_line[15], rh_line[16],
                          pi_3_re, pi_3_im, pi_2_re, pi_2_im,
                          pi_1_re, pi_1_im, pi_0_re, pi_0_im};
        end

endmodule
