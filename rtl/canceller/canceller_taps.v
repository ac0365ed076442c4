// Filter and tap update of one canceller, with the taps held in rotating rings.

// Signed operands are widened to the width of their result on purpose.
/* verilator lint_off WIDTHEXPAND */
module canceller_taps #(
    parameter TAPS = 24
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire [23:0]            phase,      // tick delayed by 0..23 cycles
    input  wire [31:0]            xnext,      // x(n+3) from phase 10 to 17
    input  wire                   line_clear, // empties the line after phase 3
    input  wire signed [17:0]     eta_re,     // eta_3, read at phase 4
    input  wire signed [17:0]     eta_im,
    input  wire [6:0]             shift,      // E + k_mu, read at phases 7 and 8
    input  wire                   wipe,       // read at phase 9
    input  wire                   fzero,      // read at phase 23
    output reg  signed [17:0]     f_re,
    output reg  signed [17:0]     f_im
);

    localparam LANES = TAPS / 8;
    localparam TAIL  = TAPS - 8 * LANES;

    // w + dw plus the rounding carry, saturated to 24 bits, where a step
    // that does not fit 25 bits saturates the tap toward its own sign
    function [23:0] tap_round(input signed [23:0] w, input signed [24:0] dw, input carry, input fit, input sign);
        reg signed [25:0] sum;
        reg               high;
        begin
            sum       = w + dw + $signed({1'b0, carry});
            high      = fit ? !sum[25] : !sign;
            tap_round = (fit && (&sum[25:23] || !(|sum[25:23]))) ? sum[23:0]
                      : high ? 24'h7FFFFF : 24'h800000;
        end
    endfunction

    function signed [17:0] sat18(input signed [29:0] v);
        sat18 = (&v[29:17] || !(|v[29:17])) ? v[17:0] : v[29] ? -18'sd131072 : 18'sd131071;
    endfunction



    // UPDATE OPERANDS
    // eta_3 is held for the eight products of the sample. The sum of its
    // parts needs 19 bits, so the multiplier takes the sum halved and the
    // lost bit is added back as x_re. The sum is registered first, so its
    // multiplier runs a cycle behind the other two.
    reg signed [17:0] eta_hold_re, eta_hold_im;
    reg signed [17:0] eta_half;
    reg               eta_odd;
    wire signed [18:0] eta_sum = eta_re + eta_im;

    always @(posedge clk)
        if (phase[4]) begin
            eta_hold_re <= eta_re;
            eta_hold_im <= eta_im;
            eta_half    <= eta_sum[18:1];
            eta_odd     <= eta_sum[0];
        end

    // STEP SHIFT
    // s + 23 = E + k_mu, clamped to 58 (s = 35), where the step is zero
    // anyway. Every step is rounded by the carry of its tap adder, and the
    // mask marks the bits that must equal the sign in the fine stage.
    wire        shift_over    = shift[6] || (&shift[5:3] && (shift[2] || &shift[1:0]));
    wire [5:0]  shift_clamped = shift_over ? 6'd58 : shift[5:0];

    reg [2:0]  coarse, fine;
    reg [7:0]  fine_mask;

    always @(posedge clk) begin
        if (phase[7])
            coarse <= shift_clamped[5:3];
        if (phase[8]) begin
            fine      <= shift_clamped[2:0];
            fine_mask <= 8'hFF << shift_clamped[2:0];
        end
    end

    reg wipe_pass;

    always @(posedge clk)
        if (phase[9])
            wipe_pass <= wipe;


    // REGRESSOR LINE
    // Every lane keeps x(m) at address m mod 16 in a distributed RAM, read
    // once per cycle by the filter and once by the update. The filter pass of
    // sample n reads x(n+3-8g-i) at phase 10+i, the update pass x(n-3-8g-i)
    // at phase 3+i. Lane 0 writes xnext at phase 10 and bypasses it. Every
    // other lane writes the word that the lane before it reads last, at
    // phase 9, which is its own first filter word of the next pass.
    reg [3:0] slot;                 // n + const mod 16, steps at phase 9
    reg [3:0] filter_at, update_at; // read addresses of lane 0
    reg       first_filter;         // phase 10

    always @(posedge clk or posedge rst)
        if (rst) begin
            slot         <= 4'd0;
            filter_at    <= 4'd0;
            update_at    <= 4'd0;
            first_filter <= 1'b0;
        end else begin
            if (phase[9])
                slot <= slot + 4'd1;
            filter_at    <= phase[9] ? slot + 4'd4 : filter_at - 4'd1;
            update_at    <= phase[2] ? slot - 4'd2 : update_at - 4'd1;
            first_filter <= phase[9];
        end

    // A clear or reset rewrites all 16 words with zero over 16 cycles, and
    // every read in that time returns zero. The words written then are zero
    // anyway, because the ring returns zero up to x(n+8).
    reg  [4:0] wipe_left;
    wire       wiping = |wipe_left;

    always @(posedge clk or posedge rst)
        if (rst)
            wipe_left <= 5'd16;
        else if (line_clear)
            wipe_left <= 5'd16;
        else if (wiping)
            wipe_left <= wipe_left - 5'd1;

    wire [31:0] line_out [0:LANES];     // last filter read of each lane
    wire [31:0] update_word [0:LANES-1];  // update operand register of each lane
    wire [31:0] filter_word [0:LANES-1];  // filter operand register of each lane

    // FILTER SUMS
    wire signed [35:0] k1_lane [0:LANES-1];
    wire signed [35:0] k2_lane [0:LANES-1];
    wire signed [35:0] k3_lane [0:LANES-1];

    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : lane

            reg rotate;
            always @(posedge clk or posedge rst)
                if (rst)
                    rotate <= 1'b0;
                else
                    rotate <= |phase[16:9];

            // line RAM of the lane, eight words on from the lane before
            localparam [3:0] OWN  = (g % 2 == 1) ? 4'd8 : 4'd0;
            localparam [3:0] PREV = (g % 2 == 1) ? 4'd0 : 4'd8;

            wire [3:0]  lane_filter_at = filter_at ^ OWN;
            wire [3:0]  lane_update_at = update_at ^ OWN;
            wire        line_write;
            wire [3:0]  line_write_at;
            wire [31:0] line_in;

            if (g == 0) begin : head
                assign line_write    = wiping || first_filter;
                assign line_write_at = wiping ? wipe_left[3:0] : filter_at;
                assign line_in       = wiping ? 32'd0 : xnext;
            end else begin : chain
                assign line_write    = wiping || phase[9];
                assign line_write_at = wiping ? wipe_left[3:0] : filter_at ^ PREV;
                assign line_in       = wiping ? 32'd0 : line_out[g - 1];
            end

            reg [31:0] line [0:15];
            always @(posedge clk)
                if (line_write)
                    line[line_write_at] <= line_in;

            assign line_out[g] = line[lane_filter_at];

            // update operand x(m-3-j), read at phase 3 + j mod 8
            reg [31:0] x_update;
            reg signed [15:0] ux_re;
            always @(posedge clk) begin
                x_update <= wiping ? 32'd0 : line[lane_update_at];
                ux_re    <= x_update[31:16];
            end

            assign update_word[g] = x_update;

            wire signed [16:0] ux_sum  = $signed(x_update[31:16]) + $signed(x_update[15:0]);
            wire signed [16:0] ux_diff = $signed(x_update[31:16]) - $signed(x_update[15:0]);

            // conj(x) eta_3 in three products
            reg signed [15:0] u_fix;
            // eta_3 is held in the multiplier input registers from phase 4,
            // its halved sum from phase 5
            wire signed [35:0] um1, um2, um3;
            canceller_mult #(.OUTREG(1)) mult1 (.clk(clk), .ce_a(1'b1), .a({{2{ux_re[15]}}, ux_re}),
                                  .ce_b(phase[5]), .b(eta_half), .p(um1));
            canceller_mult #(.OUTREG(1)) mult2 (.clk(clk), .ce_a(phase[4]), .a(eta_re),
                                  .ce_b(1'b1), .b({ux_sum[16], ux_sum}), .p(um2));
            canceller_mult #(.OUTREG(1)) mult3 (.clk(clk), .ce_a(phase[4]), .a(eta_im),
                                  .ce_b(1'b1), .b({ux_diff[16], ux_diff}), .p(um3));

            always @(posedge clk)
                u_fix <= eta_odd ? ux_re : 16'sd0;

            wire signed [24:0] dw_re, dw_im;
            wire               round_re, round_im, fit_re, fit_im, sign_re, sign_im;
            canceller_step step (
                .clk(clk), .m1(um1), .m2(um2), .m3(um3), .fix(u_fix),
                .coarse(coarse), .fine(fine), .fine_mask(fine_mask),
                .dw_re(dw_re), .dw_im(dw_im), .round_re(round_re), .round_im(round_im),
                .fit_re(fit_re), .fit_im(fit_im), .sign_re(sign_re), .sign_im(sign_im)
            );

            // TAP RING
            // Position 0 holds the tap being updated, position 7 the tap just
            // written, which the filter reads on the next cycle.
            reg [48*8-1:0] ring;
            wire signed [23:0] w_old_re = ring[47:24];
            wire signed [23:0] w_old_im = ring[23:0];
            wire signed [23:0] w_new_re = tap_round(w_old_re, dw_re, round_re, fit_re, sign_re);
            wire signed [23:0] w_new_im = tap_round(w_old_im, dw_im, round_im, fit_im, sign_im);

            always @(posedge clk or posedge rst)
                if (rst)
                    ring <= {48*8{1'b0}};
                else if (rotate)
                    ring <= {wipe_pass ? 48'd0 : {w_new_re, w_new_im}, ring[48*8-1:48]};

            // FILTER OPERANDS
            wire [47:0] w_last = ring[48*7 +: 48];
            wire signed [16:0] wa = w_last[47:31];
            wire signed [16:0] wb = w_last[23:7];

            // filter operand x(m+3-j), read at phase 10 + j mod 8
            reg [31:0] x_filter;
            always @(posedge clk)
                x_filter <= wiping ? 32'd0 : (g == 0 && first_filter) ? xnext : line_out[g];

            assign filter_word[g] = x_filter;

            wire signed [16:0] fx_diff = $signed(x_filter[15:0]) - $signed(x_filter[31:16]);
            wire signed [16:0] fx_sum  = $signed(x_filter[31:16]) + $signed(x_filter[15:0]);
            wire signed [17:0] fw_sum  = wa + wb;

            wire signed [35:0] fk1, fk2, fk3;
            canceller_mult #(.OUTREG(1)) fmult1 (.clk(clk), .ce_a(1'b1), .a({{2{x_filter[31]}}, x_filter[31:16]}),
                                   .ce_b(1'b1), .b(fw_sum), .p(fk1));
            canceller_mult #(.OUTREG(1)) fmult2 (.clk(clk), .ce_a(1'b1), .a({wa[16], wa}),
                                   .ce_b(1'b1), .b({fx_diff[16], fx_diff}), .p(fk2));
            canceller_mult #(.OUTREG(1)) fmult3 (.clk(clk), .ce_a(1'b1), .a({wb[16], wb}),
                                   .ce_b(1'b1), .b({fx_sum[16], fx_sum}), .p(fk3));

            assign k1_lane[g] = fk1;
            assign k2_lane[g] = fk2;
            assign k3_lane[g] = fk3;
        end
    endgenerate


    // TAIL TAPS
    // Taps 8 LANES and 8 LANES + 1 share one update and one filter
    // multiplier with four real products per tap. The update takes its real
    // and imaginary parts through one accumulator and one step shifter in
    // turn, and the filter needs neither operand sums nor k1.
    wire signed [35:0] tail_k1, tail_k2, tail_k3;

    generate
        if (TAIL == 2) begin : tail

            // TAIL WORDS
            // The last word of the last lane's update pass is x(n-27) at
            // phase 3 and that of its filter pass x(n-21) at phase 10, the
            // words of tap 24. Held for a sample, they are the words of tap 25
            // one sample later, so the tail takes tap 25 first and reads no
            // line of its own. The held words are cleared with the line.
            reg [31:0] update_held, filter_held;
            always @(posedge clk)
                if (wiping) begin
                    update_held <= 32'd0;
                    filter_held <= 32'd0;
                end else begin
                    if (phase[3])
                        update_held <= update_word[LANES-1];
                    if (phase[10])
                        filter_held <= filter_word[LANES-1];
                end

            // UPDATE
            // v_re = xr er + xi ei and v_im = -xi er + xr ei, for tap 25 at
            // phases 4 to 7 and tap 24 at 8 to 11. eta_3 is read straight
            // from the port at phase 4. A read while the line is wiped is
            // zero. -x is kept as x - 1 and inverted in the operand select,
            // which takes the inverter into the select LUT, so a wiped
            // x - 1 is all ones.
            reg signed [15:0] ux_re, ux_im;
            reg signed [16:0] ux_less;                   // x_im - 1
            always @(posedge clk)
                if (phase[3] | phase[7]) begin
                    ux_re   <= wiping ? 16'sd0 : update_held[31:16];
                    ux_im   <= wiping ? 16'sd0 : update_held[15:0];
                    ux_less <= wiping ? -17'sd1 : $signed(update_held[15:0]) - 17'sd1;
                end

            // select flags, each registered a cycle ahead
            reg u_even, u_neg, u_first, u_eta_im;        // 4-10 even, 7/11, 4, 5/6/9/10
            reg tap_write;                               // 10-16 even
            reg fx_take_im, fx_take_neg;                 // 12-18 even, 11/15
            reg to_k2, to_k3;                            // 13/14/17/18, 12/15/16/19
            always @(posedge clk) begin
                u_even      <= phase[3] | phase[5] | phase[7] | phase[9];
                u_neg       <= phase[6] | phase[10];
                u_first     <= phase[3];
                u_eta_im    <= phase[4] | phase[5] | phase[8] | phase[9];
                tap_write   <= phase[9] | phase[11] | phase[13] | phase[15];
                fx_take_im  <= phase[11] | phase[13] | phase[15] | phase[17];
                fx_take_neg <= phase[10] | phase[14];
                to_k2       <= phase[12] | phase[13] | phase[16] | phase[17];
                to_k3       <= phase[11] | phase[14] | phase[15] | phase[18];
            end

            wire signed [17:0] ua = u_even ? ux_re : u_neg ? ~ux_less : ux_im;
            wire signed [17:0] ub = u_first ? eta_re : u_eta_im ? eta_hold_im : eta_hold_re;
            wire signed [35:0] up;
            canceller_mult #(.OUTREG(1)) umult (.clk(clk), .ce_a(1'b1), .a(ua), .ce_b(1'b1), .b(ub), .p(up));

            // v of each part is ready at phases 8, 10, 12 and 14. Each
            // product is below 2^32 in magnitude, so v fits 35 bits.
            reg signed [34:0] first, v;
            always @(posedge clk) begin
                first <= up[34:0];
                v     <= first + up[34:0];
            end

            wire signed [24:0] dw;
            wire               round, fit, sign;
            canceller_serial_step step (
                .clk(clk), .v(v), .coarse(coarse), .fine(fine), .fine_mask(fine_mask),
                .dw(dw), .round(round), .fit(fit), .sign(sign)
            );

            // TAP RING
            // Four 24-bit parts, re and im of tap 25 and then of tap 24. The
            // ring turns at every write, at phases 10, 12, 14 and 16, so the
            // part being updated is always at the bottom and the part just
            // written at the top.
            reg [95:0] tail_ring;
            wire [23:0] w_new = tap_round(tail_ring[23:0], dw, round, fit, sign);

            always @(posedge clk or posedge rst)
                if (rst)
                    tail_ring <= 96'd0;
                else if (tap_write)
                    tail_ring <= {wipe_pass ? 24'd0 : w_new, tail_ring[95:24]};

            // FILTER
            // -xr wa and xi wa go to k3 and k2 while w_re sits at the top of
            // the ring, xr wb and xi wb to k2 and k3 while w_im does: tap 25
            // at phases 11 to 14 and tap 24 at 15 to 18.
            reg signed [15:0] fx_re, fx_im;
            reg signed [16:0] fx_less;                   // x_re - 1, inverted as above
            always @(posedge clk)
                if (phase[10] | phase[14]) begin
                    fx_re   <= wiping ? 16'sd0 : filter_held[31:16];
                    fx_im   <= wiping ? 16'sd0 : filter_held[15:0];
                    fx_less <= wiping ? -17'sd1 : $signed(filter_held[31:16]) - 17'sd1;
                end

            wire signed [16:0] w_top = tail_ring[95:79];
            wire signed [17:0] fb = fx_take_im ? fx_im : fx_take_neg ? ~fx_less : fx_re;
            wire signed [35:0] fp;
            canceller_mult fmult (.clk(clk), .ce_a(1'b1), .a({w_top[16], w_top}), .ce_b(1'b1), .b(fb), .p(fp));

            // The product is registered in fabric, once per destination and
            // cleared outside its phases, so the lane sums take it without
            // a gate.
            reg signed [35:0] tail_p2, tail_p3;
            always @(posedge clk) begin
                tail_p2 <= to_k2 ? fp : 36'sd0;
                tail_p3 <= to_k3 ? fp : 36'sd0;
            end

            assign tail_k1 = 36'sd0;
            assign tail_k2 = tail_p2;
            assign tail_k3 = tail_p3;
        end else begin : no_tail
            assign tail_k1 = 36'sd0;
            assign tail_k2 = 36'sd0;
            assign tail_k3 = 36'sd0;
        end
    endgenerate

    // FILTER ACCUMULATION
    // The lane products are added in pairs into registers and then into
    // one lane sum, so no cycle holds two carry chains behind the route
    // from the DSP row. That costs a cycle, which f gives back by leaving
    // its accumulator through one adder and the saturation.
    reg signed [36:0] front1, front2, front3, back1, back2, back3;
    reg signed [37:0] s1, s2, s3;
    reg signed [37:0] acc1, acc2, acc3;

    always @(posedge clk) begin
        front1 <= k1_lane[0] + k1_lane[1];
        front2 <= k2_lane[0] + k2_lane[1];
        front3 <= k3_lane[0] + k3_lane[1];
        back1  <= k1_lane[2] + tail_k1;
        back2  <= k2_lane[2] + tail_k2;
        back3  <= k3_lane[2] + tail_k3;
        s1 <= front1 + back1;
        s2 <= front2 + back2;
        s3 <= front3 + back3;
    end

    // The pass starts from the rounding constant in acc1 and from zero in
    // the others. f fits 38 bits with its rounding, so the sums are taken
    // modulo 2^38.
    wire signed [37:0] acc1_from = phase[15] ? 38'sd32768 : acc1;
    wire signed [37:0] acc2_from = phase[15] ? 38'sd0 : acc2;
    wire signed [37:0] acc3_from = phase[15] ? 38'sd0 : acc3;

    // f = sat18(v[37:16]) of v = acc1 - acc3 and acc1 + acc2. Bits 32..16
    // and the carry (or borrow) into bit 33 come from a 33-bit chain. Bits
    // 37..33 must be all equal. They are added apart twice, so that the
    // test for either carry is four bits of one result and the sign one bit:
    // as t and t + 1 for the sum, as t and -t for the difference, whose
    // t - 1 is the inverse of -t.
    wire [33:0] low_re   = {1'b0, acc1[32:0]} - {1'b0, acc3[32:0]};
    wire [33:0] low_im   = {1'b0, acc1[32:0]} + {1'b0, acc2[32:0]};
    wire [4:0]  top_re   = acc1[37:33] - acc3[37:33];
    wire [4:0]  top_im   = acc1[37:33] + acc2[37:33];

    // Yosys would form these two from the two above, one chain behind the
    // other. The constant LSB of each sum makes them adders of their own.
    wire [5:0]  minus_wide = {acc3[37:33], 1'b0} - {acc1[37:33], 1'b0};
    wire [5:0]  more_wide  = {acc1[37:33], 1'b1} + {acc2[37:33], 1'b1};
    wire [4:0]  minus_re   = minus_wide[5:1];
    wire [4:0]  more_im    = more_wide[5:1];

    // Each select below is one LUT, and the kept wires stop abc from
    // merging them into a deeper net behind the late carry. For either
    // carry value, the top bits alone give whether the low word is taken
    // and, in s17, the sign bit of f.
    wire        borrow   = low_re[33];
    (* keep *) wire fit_re0  = !(|minus_re[4:1]);
    (* keep *) wire fit_re1  = !(|top_re[4:1]);
    (* keep *) wire s17_re0  = fit_re0 ? top_re[0] : top_re[4];
    (* keep *) wire s17_re1  = fit_re1 ? !minus_re[0] : !minus_re[4];
    (* keep *) wire take_re  = !fzero && (borrow ? fit_re1 : fit_re0);
    (* keep *) wire high_re0 = !fit_re0 && !top_re[4];
    (* keep *) wire high_re1 = !fit_re1 && minus_re[4];
    (* keep *) wire fill_re  = !fzero && (borrow ? high_re1 : high_re0);
    wire        s17_re   = !fzero && (borrow ? s17_re1 : s17_re0);

    wire        carry    = low_im[33];
    (* keep *) wire fit_im0  = !(|more_im[4:1]);
    (* keep *) wire fit_im1  = &top_im[4:1];
    (* keep *) wire s17_im0  = fit_im0 ? top_im[0] : top_im[4];
    (* keep *) wire s17_im1  = fit_im1 ? more_im[0] : more_im[4];
    (* keep *) wire take_im  = !fzero && (carry ? fit_im1 : fit_im0);
    (* keep *) wire high_im0 = !fit_im0 && !top_im[4];
    (* keep *) wire high_im1 = !fit_im1 && !more_im[4];
    (* keep *) wire fill_im  = !fzero && (carry ? high_im1 : high_im0);
    wire        s17_im   = !fzero && (carry ? s17_im1 : s17_im0);

    // fill is set only for a positive f that does not fit. Given as a flag
    // of its own, it keeps abc from forming !take & high behind the carry
    // as a second LUT level shared by the bits.
    wire [16:0] pick_re = ({17{take_re}} & low_re[32:16]) | {17{fill_re}};
    wire [16:0] pick_im = ({17{take_im}} & low_im[32:16]) | {17{fill_im}};

    always @(posedge clk or posedge rst)
        if (rst) begin
            acc1 <= 38'sd0;
            acc2 <= 38'sd0;
            acc3 <= 38'sd0;
            f_re <= 18'sd0;
            f_im <= 18'sd0;
        end else begin
            if (|phase[22:15]) begin
                acc1 <= acc1_from + s1;
                acc2 <= acc2_from + s2;
                acc3 <= acc3_from + s3;
            end
            if (phase[23]) begin
                f_re <= {s17_re, pick_re};
                f_im <= {s17_im, pick_im};
            end
        end

endmodule
