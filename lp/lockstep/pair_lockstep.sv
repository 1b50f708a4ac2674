// ============================================================================
// pair_lockstep.sv : patched lane and picker against the frozen pair
// ============================================================================

`timescale 1ns/1ps

module pair_lockstep;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic [15:0] in_lag = '0;
    logic        in_shift = 1'b0;
    logic [15:0] in_ref = '0;
    logic        in_mac = 1'b0;
    logic        in_first = 1'b0;
    logic        in_last = 1'b0;
    logic [5:0]  in_pair = '0;
    logic [1:0]  in_window = '0;
    logic [23:0] threshold = '0;
    logic        est_ready = 1'b0;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Frozen and patched pairs
    // ------------------------------------------------------------------------

    // picker outputs {est_value, est_accept, est_window, est_pair, est_valid, busy}
    wire [18:0] out_frozen;
    wire [18:0] out_patched;

    wire        acc_valid_frozen, acc_valid_patched;
    wire [3:0]  acc_lag_frozen, acc_lag_patched;
    wire [24:0] acc_sum_frozen, acc_sum_patched;
    wire [24:0] acc_carry_frozen, acc_carry_patched;
    wire [5:0]  tag_pair_frozen, tag_pair_patched;
    wire [1:0]  tag_window_frozen, tag_window_patched;
    wire        lane_busy_frozen, lane_busy_patched;

    frozen_pac_lane u_frozen_lane (
        clk, rst_n, in_lag, in_shift, in_ref, in_mac, in_first, in_last, in_pair, in_window,
        acc_valid_frozen, acc_lag_frozen, acc_sum_frozen, acc_carry_frozen, tag_pair_frozen,
        tag_window_frozen, lane_busy_frozen);

    frozen_pac_peak u_frozen_peak (
        clk, rst_n, acc_valid_frozen, acc_lag_frozen, acc_sum_frozen, acc_carry_frozen, tag_pair_frozen,
        tag_window_frozen, lane_busy_frozen, threshold, out_frozen[1], est_ready, out_frozen[7:2],
        out_frozen[9:8], out_frozen[10], out_frozen[18:11], out_frozen[0]);

    patched_pac_lane u_patched_lane (
        clk, rst_n, in_lag, in_shift, in_ref, in_mac, in_first, in_last, in_pair, in_window,
        acc_valid_patched, acc_lag_patched, acc_sum_patched, acc_carry_patched, tag_pair_patched,
        tag_window_patched, lane_busy_patched);

    patched_pac_peak u_patched_peak (
        clk, rst_n, acc_valid_patched, acc_lag_patched, acc_sum_patched, acc_carry_patched, tag_pair_patched,
        tag_window_patched, lane_busy_patched, threshold, out_patched[1], est_ready, out_patched[7:2],
        out_patched[9:8], out_patched[10], out_patched[18:11], out_patched[0]);

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int unsigned seed;
    int unsigned state;
    int unsigned reset_state;
    int          cycles_wanted;
    int          resets_wanted;

    function automatic int unsigned next_random();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int unsigned next_reset_random();
        reset_state ^= reset_state << 13;
        reset_state ^= reset_state >> 17;
        reset_state ^= reset_state << 5;
        return reset_state;
    endfunction

    // Jobs of 47 cycles as the scheduler gives them: in_first at phase 23,
    // MAC from 23 round to 6, in_last at 6. Now and then a control input
    // takes a random value instead, which breaks the rhythm.
    int phase = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            phase     = (phase + 1) % 47;
            in_lag    = 16'(next_random());
            in_ref    = 16'(next_random());
            in_shift  = next_random() % 2;
            in_mac    = next_random() % 16 == 0 ? next_random() % 2 : (phase >= 23 || phase <= 6);
            in_first  = next_random() % 64 == 0 ? next_random() % 2 : (phase == 23);
            in_last   = next_random() % 64 == 0 ? next_random() % 2 : (phase == 6);
            in_pair   = 6'(next_random());
            in_window = 2'(next_random());
            est_ready = next_random() % 2;
            if (phase == 0)
                threshold = next_random() % 2 ? 24'(next_random() % 24'h4000) : 24'(next_random());
        end
    end

    // ------------------------------------------------------------------------
    // Mid-run resets
    // ------------------------------------------------------------------------

    // +resets=N spreads N core resets over the run. Their times come from a
    // generator of their own, so that a seed without them keeps its stimulus.
    // One reset in four falls and rises between two rising edges. Such a
    // pulse clears only the flops with an asynchronous reset, so a flop that
    // has lost its reset still holds its value after it.
    int resets_done  = 0;
    int resets_short = 0;

    task automatic mid_run_reset();
        int edges;
        @(negedge clk);
        #1;
        rst_n = 1'b0;
        if (next_reset_random() % 4 == 0) begin
            #2;
            resets_short++;
        end else begin
            edges = 1 + next_reset_random() % 3;
            repeat (edges) @(posedge clk);
            @(negedge clk);
            #1;
        end
        rst_n = 1'b1;
        resets_done++;
    endtask

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    // Outputs are compared at every rising edge from reset on. The resolved
    // sum inside the picker is compared too, because the threshold compare
    // alone rarely tells two sums apart.
    int cycles     = 0;
    int compared   = 0;
    int estimates  = 0;
    int accepted   = 0;
    int mismatches = 0;

    always @(posedge clk) begin
        cycles++;
        if (rst_n) begin
            compared++;
            if ($sampled(out_frozen) !== $sampled(out_patched)) begin
                mismatches++;
                if (mismatches <= 5)
                    $display("pair_lockstep: mismatch at cycle %0d: frozen %h, patched %h",
                             cycles, $sampled(out_frozen), $sampled(out_patched));
            end
            if ($sampled(u_frozen_peak.value_valid)
                && $sampled(u_frozen_peak.value) !== $sampled(u_patched_peak.value)) begin
                mismatches++;
                if (mismatches <= 5)
                    $display("pair_lockstep: sum mismatch at cycle %0d: frozen %h, patched %h",
                             cycles, $sampled(u_frozen_peak.value), $sampled(u_patched_peak.value));
            end
            if ($sampled(out_frozen[1]) && $sampled(est_ready)) begin
                estimates++;
                accepted += $sampled(out_frozen[10]);
            end
        end
    end

    initial begin
        int span;
        int gap;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles_wanted))
            cycles_wanted = 200000;
        if (!$value$plusargs("resets=%d", resets_wanted))
            resets_wanted = 0;
        state       = seed * 32'h9E3779B9 ^ 32'h2545F491;
        reset_state = seed * 32'h85EBCA6B ^ 32'h68E31DA4;
        #1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        span = cycles_wanted / (resets_wanted + 1);
        for (int reset = 0; reset < resets_wanted; reset++) begin
            gap = 1 + next_reset_random() % span;
            repeat (gap) @(negedge clk);
            cycles_wanted -= gap;
            mid_run_reset();
        end
        repeat (cycles_wanted) @(negedge clk);
        $display("pair_lockstep: seed %0d: %0d cycles compared, %0d estimates taken, %0d accepted, %0d mismatches",
                 seed, compared, estimates, accepted, mismatches);
        if (resets_wanted != 0)
            $display("pair_lockstep: seed %0d: %0d mid-run resets, %0d of them between two rising edges",
                     seed, resets_done, resets_short);
        if (mismatches != 0 || estimates == 0 || accepted == 0 || resets_done != resets_wanted)
            $error("pair_lockstep: FAIL");
        else
            $display("pair_lockstep: PASS");
        $finish;
    end

endmodule
