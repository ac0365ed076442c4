// Miter of the step-size schedule against its reference of 3df026e.
module schedule_equiv (
    input wire        clk,
    input wire        rst,
    input wire        tick,
    input wire        tx_strobe,
    input wire [35:0] residual,
    input wire        adapt,
    input wire [15:0] gain,
    input wire [15:0] target,
    input wire [14:0] settings
);

    wire [3:0] mu_reference, mu_revised;

    step_schedule_before reference (
        .clk(clk), .rst(rst), .tick(tick), .tx_strobe(tx_strobe), .residual(residual),
        .adapt(adapt), .gain(gain), .target(target), .settings(settings), .mu_shift(mu_reference)
    );

    step_schedule revised (
        .clk(clk), .rst(rst), .tick(tick), .tx_strobe(tx_strobe), .residual(residual),
        .adapt(adapt), .gain(gain), .target(target), .settings(settings), .mu_shift(mu_revised)
    );

    // ENVIRONMENT
    // Both units are reset together in the first cycle, and rst and
    // tx_strobe stay free afterwards.
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @*
        if (!started)
            assume (rst);

    // PROPERTY
    always @*
        mu_equal: assert (mu_reference == mu_revised);

`ifdef LEMMAS
    // INDUCTION LEMMAS
    // Every register that both units share holds the same value, the rise
    // test included. The settings registers have no reset, so they agree
    // from the second cycle.
    always @*
        if (started) begin
            settings_equal: assert (reference.settings_q == revised.settings_q && reference.target_q == revised.target_q);
        end

    always @* begin
        inputs_equal: assert (reference.adapt_n == revised.adapt_n && reference.gain_n == revised.gain_n &&
                              reference.target_half == revised.target_half && reference.gain_half == revised.gain_half);
        stage_a_equal: assert (reference.mag == revised.mag && reference.gain_prev == revised.gain_prev &&
                               reference.half_prev == revised.half_prev && reference.below == revised.below &&
                               reference.moved == revised.moved && reference.rising == revised.rising &&
                               reference.adapt_a == revised.adapt_a);
        stages_equal: assert (reference.stage_b == revised.stage_b && reference.stage_c == revised.stage_c &&
                              reference.stage_d == revised.stage_d);
        sums_equal: assert (reference.short_sum == revised.short_sum && reference.long_sum == revised.long_sum);
        level_equal: assert (reference.level == revised.level && reference.count == revised.count &&
                             reference.below_slow == revised.below_slow && reference.dwell_at == revised.dwell_at &&
                             reference.dwell_end == revised.dwell_end && reference.climb == revised.climb);
        steps_equal: assert (reference.settled_restart == revised.settled_restart &&
                             reference.settled_stay == revised.settled_stay &&
                             reference.settled_climb == revised.settled_climb &&
                             reference.mu_restart == revised.mu_restart && reference.mu_stay == revised.mu_stay &&
                             reference.mu_climb == revised.mu_climb);
        rise_equal: assert (reference.risen == revised.risen);
    end
`endif

endmodule
