// ============================================================================
// pac_lp_random_tb.sv : seeded random stimulus for the lockstep block
// ============================================================================

`timescale 1ns/1ps

module pac_lp_random_tb;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        reg_clk = 1'b0;
    logic        reg_rst_n = 1'b1;
    logic [95:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tlast = 1'b0;
    wire         s_axis_tready;
    wire  [63:0] corr_data;
    wire  [4:0]  corr_sector;
    wire         corr_last;
    wire         corr_valid;
    logic        corr_ready = 1'b0;
    logic        frame_start = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire  [31:0] reg_rdata;
    wire         reg_ack;
    wire  [13:0] scan_out;

    pac dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .corr_data     (corr_data),
        .corr_sector   (corr_sector),
        .corr_last     (corr_last),
        .corr_valid    (corr_valid),
        .corr_ready    (corr_ready),
        .frame_start   (frame_start),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_ack       (reg_ack),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (14'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int  BEATS       = 1024;
    localparam int  STALL_LIMIT = 60000;
    localparam int  ACK_LIMIT   = 2000;
    localparam real PERIOD_NS   = 10.0;

    int unsigned seed;
    int          lines;
    int          gap_percent;
    int          ready_percent;

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // Each process keeps its own xorshift state, so that a seed gives the
    // same stimulus in every simulator.
    function automatic int unsigned next_random(ref int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int unsigned first_state(input int unsigned stream);
        int unsigned state;
        state = (seed * 32'h9E3779B9) ^ (stream * 32'h85EBCA6B) ^ 32'h2545F491;
        if (state == 0)
            state = 1;
        repeat (4) void'(next_random(state));
        return state;
    endfunction

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    always #(PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #7.3;
        forever #20.0 reg_clk = ~reg_clk;
    end

    longint cycle = 0;
    always @(posedge clk)
        cycle++;

    int  stream_lines    = 0;
    int  beats_taken     = 0;
    int  framing_lines   = 0;
    int  corr_beats      = 0;
    int  corr_lines      = 0;
    int  reg_accesses    = 0;
    int  failures        = 0;
    bit  stream_done     = 1'b0;

    function automatic void bench_fail(input string why);
        failures++;
        $display("BENCH FAIL: %s (cycle %0d)", why, cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Sample stream
    // ------------------------------------------------------------------------

    // Every line echoes one random pulse train with a small delay on each
    // channel, so the pickers find real peaks. Some lines end early or late
    // on s_axis_tlast, and some carry frame_start with their first beat.
    int unsigned stream_state;
    int          delays [64];
    logic [11:0] train [0:255];

    function automatic logic [95:0] make_beat(input int beat);
        logic [95:0] data;
        int          sample;
        int          channel;
        data   = '0;
        sample = beat / 8;
        for (int k = 0; k < 8; k++) begin
            channel = 8 * (beat % 8) + k;
            data[12 * k +: 12] = train[(sample + delays[channel]) & 255];
        end
        return data;
    endfunction

    task automatic send_beat(input int beat, input bit last, input bit with_frame);
        int unsigned draw;
        int          stall;
        draw = next_random(stream_state);
        if (beat != 0 && draw % 100 < gap_percent) begin
            s_axis_tvalid = 1'b0;
            repeat (1 + (draw >> 8) % 4) @(negedge clk);
        end
        s_axis_tdata  = make_beat(beat);
        s_axis_tlast  = last;
        s_axis_tvalid = 1'b1;
        frame_start   = with_frame;
        stall = 0;
        forever begin
            #(PERIOD_NS * 3.0 / 8.0);
            if (s_axis_tready === 1'b1) begin
                @(negedge clk);
                frame_start = 1'b0;
                break;
            end
            @(negedge clk);
            frame_start = 1'b0;
            stall++;
            // A stream that stops for good ends the run here, since the
            // remaining lines would each wait out the same limit.
            if (stall > STALL_LIMIT) begin
                bench_fail($sformatf("s_axis_tready stayed low for %0d cycles", STALL_LIMIT));
                $finish;
            end
        end
        beats_taken++;
    endtask

    initial begin : stream
        int unsigned draw;
        int          length;
        int          level;
        @(posedge rst_n);
        stream_state = first_state(1);
        repeat (20) @(negedge clk);
        for (int line = 0; line < lines; line++) begin
            level = 0;
            for (int s = 0; s < 256; s++) begin
                draw  = next_random(stream_state);
                level = (level * 3) / 4 + int'(draw % 1024) - 512;
                train[s] = 12'(level);
            end
            for (int c = 0; c < 64; c++)
                delays[c] = int'(next_random(stream_state) % 9);
            draw   = next_random(stream_state);
            length = BEATS;
            if (draw % 8 == 0)
                length = 1 + int'((draw >> 3) % (BEATS - 1));
            else if (draw % 8 == 1)
                length = BEATS + 1 + int'((draw >> 3) % 16);
            framing_lines += length != BEATS;
            s_axis_tvalid = 1'b0;
            repeat ((draw >> 12) % 4 == 0 ? 0 : int'((draw >> 16) % 400)) @(negedge clk);
            for (int beat = 0; beat < length; beat++)
                send_beat(beat, beat == length - 1, beat == 0 && (draw >> 28) % 2 == 1);
            s_axis_tvalid = 1'b0;
            s_axis_tlast  = 1'b0;
            stream_lines++;
        end
        stream_done = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Correction ready
    // ------------------------------------------------------------------------

    // Ready follows runs of random length, now and then a stall of a whole
    // line, so that beats are held and the stream backs up.
    initial begin : ready
        int unsigned state;
        int unsigned draw;
        @(posedge rst_n);
        state = first_state(2);
        forever begin
            @(negedge clk);
            draw = next_random(state);
            if (stream_done)
                corr_ready = 1'b1;
            else if (draw % 500 == 0) begin
                corr_ready = 1'b0;
                repeat (1000 + (draw >> 9) % 4000) @(negedge clk);
            end else
                corr_ready = (draw >> 9) % 100 < ready_percent;
            repeat ((draw >> 20) % 8) @(negedge clk);
        end
    end

    int held_cycles  = 0;
    int stall_cycles = 0;

    always @(posedge clk)
        if (rst_n) begin
            if (corr_valid === 1'b1 && corr_ready === 1'b1) begin
                corr_beats++;
                corr_lines += corr_last === 1'b1;
            end
            held_cycles  += corr_valid === 1'b1 && corr_ready !== 1'b1;
            stall_cycles += s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1;
        end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    task automatic wait_ack(input logic level);
        int count;
        count = 0;
        while (reg_ack !== level) begin
            @(negedge reg_clk);
            count++;
            if (count > ACK_LIMIT) begin
                bench_fail($sformatf("reg_ack did not reach %0d at address 0x%02h", level, reg_addr));
                return;
            end
        end
    endtask

    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
        @(negedge reg_clk);
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        wait_ack(1'b1);
        reg_req = 1'b0;
        wait_ack(1'b0);
        reg_accesses++;
    endtask

    // Reads of every address, writes of the line settings and of STATUS,
    // and one table clear in some seeds.
    initial begin : host
        int unsigned state;
        int unsigned draw;
        bit          cleared;
        cleared = 1'b0;
        @(posedge reg_rst_n);
        state = first_state(3);
        repeat (4) @(negedge reg_clk);
        while (!stream_done) begin
            draw = next_random(state);
            repeat (draw % 200) @(negedge reg_clk);
            draw = next_random(state);
            case (draw % 10)
                0, 1, 2: access(1'b0, 8'((draw >> 8) % 9 * 4), 32'h0);
                3:       access(1'b1, 8'h0C, (draw >> 4) % 2 ? 32'(draw >> 12) : 32'h0);
                4:       access(1'b1, 8'h08, 32'(1 + (draw >> 8) % 256));
                5:       access(1'b1, 8'h10, next_random(state));
                6:       access(1'b1, 8'h14, 32'(draw >> 8));
                7:       if (!cleared && (draw >> 8) % 4 == 0) begin
                             access(1'b1, 8'h04, 32'h1);
                             cleared = 1'b1;
                         end
                default: access(1'b0, 8'(draw >> 8), 32'h0);
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin : run
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("lines=%d", lines))
            lines = 4;
        gap_percent   = int'(seed % 4) * 8;
        ready_percent = 30 + int'(seed % 3) * 30;
        // The resets fall after time 0, so that their falling edge resets the
        // synchronizers before the first clock edge.
        #1;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        repeat (3) @(negedge clk);
        reg_rst_n = 1'b1;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        wait (stream_done);
        repeat (8000) @(negedge clk);
        $display("random seed %0d: %0d lines sent, %0d with a framing error, %0d beats", seed, stream_lines,
                 framing_lines, beats_taken);
        $display("random seed %0d: %0d correction beats in %0d lines, %0d register accesses, %0d cycles", seed,
                 corr_beats, corr_lines, reg_accesses, cycle);
        $display("random seed %0d: %0d cycles with a correction beat held, %0d with a sample beat held", seed,
                 held_cycles, stall_cycles);
        if (corr_lines == 0)
            bench_fail("no correction line was taken");
        if (held_cycles == 0)
            bench_fail("no correction beat was held by backpressure");
        if (reg_accesses == 0)
            bench_fail("no register access was made");
        if (failures == 0)
            $display("BENCH PASS");
        $finish;
    end

endmodule
