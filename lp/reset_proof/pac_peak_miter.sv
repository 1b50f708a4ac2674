// ============================================================================
// pac_peak_miter.sv : mutant picker against the revision's picker
// ============================================================================

module pac_peak_miter #(
    parameter MIN_EDGES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        acc_valid,
    input  wire [3:0]  acc_lag,
    input  wire [24:0] acc_sum,
    input  wire [24:0] acc_carry,
    input  wire [5:0]  tag_pair,
    input  wire [1:0]  tag_window,
    input  wire        lane_busy,
    input  wire [23:0] threshold,
    input  wire        est_ready
);

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------

    wire       power_up;
    wire       release_step;
    wire [4:0] past_edges;
    wire [4:0] edges;

    reset_steps u_steps (
        .clk          (clk),
        .rst_n        (rst_n),
        .power_up     (power_up),
        .release_step (release_step),
        .past_edges   (past_edges),
        .edges        (edges)
    );

    // Each reset, from power-up on, spans at least MIN_EDGES rising edges
    // of the picker's clock.
    always @* begin
        if (release_step)
            assume (past_edges >= MIN_EDGES);
    end

    // ------------------------------------------------------------------------
    // Pickers
    // ------------------------------------------------------------------------

    wire       revision_est_valid;
    wire [5:0] revision_est_pair;
    wire [1:0] revision_est_window;
    wire       revision_est_accept;
    wire [7:0] revision_est_value;
    wire       revision_busy;

    wire       mutant_est_valid;
    wire [5:0] mutant_est_pair;
    wire [1:0] mutant_est_window;
    wire       mutant_est_accept;
    wire [7:0] mutant_est_value;
    wire       mutant_busy;

    revision_pac_peak revision (
        .clk        (clk),
        .rst_n      (rst_n),
        .acc_valid  (acc_valid),
        .acc_lag    (acc_lag),
        .acc_sum    (acc_sum),
        .acc_carry  (acc_carry),
        .tag_pair   (tag_pair),
        .tag_window (tag_window),
        .lane_busy  (lane_busy),
        .threshold  (threshold),
        .est_valid  (revision_est_valid),
        .est_ready  (est_ready),
        .est_pair   (revision_est_pair),
        .est_window (revision_est_window),
        .est_accept (revision_est_accept),
        .est_value  (revision_est_value),
        .busy       (revision_busy)
    );

    mutant_pac_peak mutant (
        .clk        (clk),
        .rst_n      (rst_n),
        .acc_valid  (acc_valid),
        .acc_lag    (acc_lag),
        .acc_sum    (acc_sum),
        .acc_carry  (acc_carry),
        .tag_pair   (tag_pair),
        .tag_window (tag_window),
        .lane_busy  (lane_busy),
        .threshold  (threshold),
        .est_valid  (mutant_est_valid),
        .est_ready  (est_ready),
        .est_pair   (mutant_est_pair),
        .est_window (mutant_est_window),
        .est_accept (mutant_est_accept),
        .est_value  (mutant_est_value),
        .busy       (mutant_busy)
    );

    // ------------------------------------------------------------------------
    // Registers of both copies
    // ------------------------------------------------------------------------

    // Every register but value_valid, the one that the mutant changes
    wire same_state =
        (revision.half_valid    == mutant.half_valid)    && (revision.half_lag      == mutant.half_lag)      &&
        (revision.half_value    == mutant.half_value)    && (revision.value_lag     == mutant.value_lag)     &&
        (revision.value         == mutant.value)         && (revision.cand_valid    == mutant.cand_valid)    &&
        (revision.cand_lag      == mutant.cand_lag)      && (revision.cand          == mutant.cand)          &&
        (revision.prev          == mutant.prev)          && (revision.best          == mutant.best)          &&
        (revision.left          == mutant.left)          && (revision.right         == mutant.right)         &&
        (revision.peak_lag      == mutant.peak_lag)      && (revision.over_best     == mutant.over_best)     &&
        (revision.over_prev     == mutant.over_prev)     && (revision.step          == mutant.step)          &&
        (revision.diff_low      == mutant.diff_low)      && (revision.diff_high     == mutant.diff_high)     &&
        (revision.spread_low    == mutant.spread_low)    && (revision.spread_mid    == mutant.spread_mid)    &&
        (revision.spread_high   == mutant.spread_high)   && (revision.below_high    == mutant.below_high)    &&
        (revision.equal_high    == mutant.equal_high)    && (revision.below_low     == mutant.below_low)     &&
        (revision.accept        == mutant.accept)        && (revision.flip          == mutant.flip)          &&
        (revision.distance_low  == mutant.distance_low)  && (revision.distance_high == mutant.distance_high) &&
        (revision.dividend_low  == mutant.dividend_low)  && (revision.rest          == mutant.rest)          &&
        (revision.den           == mutant.den)           && (revision.quotient      == mutant.quotient)      &&
        (revision.trial_low     == mutant.trial_low)     && (revision.trial_mid     == mutant.trial_mid)     &&
        (revision.est_valid     == mutant.est_valid)     && (revision.est_pair      == mutant.est_pair)      &&
        (revision.est_window    == mutant.est_window)    && (revision.est_accept    == mutant.est_accept)    &&
        (revision.est_value     == mutant.est_value);

    // Both copies power up with the same register contents, except the
    // mutant's value_valid, which is free. Registers with a reset read as
    // their reset value here, because the reset is asserted at power-up.
    always @* begin
        if (power_up)
            assume (same_state);
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    // busy is compared as the block reads it. Its only loads in the block,
    // the lane and grant clock enables, take it ORed with the core reset,
    // and the mutant's flag may still be set between the assertion of the
    // reset and the next rising edge.
    always @* begin
        port_est_valid:  assert (mutant_est_valid  == revision_est_valid);
        port_est_pair:   assert (mutant_est_pair   == revision_est_pair);
        port_est_window: assert (mutant_est_window == revision_est_window);
        port_est_accept: assert (mutant_est_accept == revision_est_accept);
        port_est_value:  assert (mutant_est_value  == revision_est_value);
        port_busy:       assert ((mutant_busy | ~rst_n) == (revision_busy | ~rst_n));
    end

    // ------------------------------------------------------------------------
    // Induction lemmas
    // ------------------------------------------------------------------------

    always @* begin
        lemma_state: assert (same_state);
        if (rst_n || edges != 5'd0)
            lemma_value_valid: assert (mutant.value_valid == revision.value_valid);
    end

    // ------------------------------------------------------------------------
    // Covers
    // ------------------------------------------------------------------------

    // The first shows the difference that the comparison of busy leaves out.
    // The second shows a sum taken by both pickers after a full reset, so
    // that the assumptions leave normal operation open.
    always @* begin
        busy_in_reset: cover (!rst_n && (mutant_busy != revision_busy));
        after_reset:   cover (rst_n && mutant.cand_valid && revision.cand_valid);
    end

endmodule
