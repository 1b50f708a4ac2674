// ==========================================================================
//  pac_tb.sv : self-checking top-level testbench of pac
// ==========================================================================

`timescale 1ns/1ps

module pac_tb;

  // ------------------------------------------------------------------------
  //  Ports of the block
  // ------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic [95:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  wire         s_axis_tready;
  wire  [63:0] corr_data;
  wire  [4:0]  corr_sector;
  wire         corr_last;
  wire         corr_valid;
  logic        corr_ready;
  logic        frame_start;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  logic        test_mode;
  logic        scan_en;
  logic [13:0] scan_in;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------------
  //  Constants
  // ------------------------------------------------------------------------

  localparam int MAX_LINES       = 256;
  localparam int DESC_WORDS      = 65;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int WAIT_LIMIT      = 60000;
  localparam int ACK_LIMIT       = 2000;
  localparam int NO_LINE         = 255;
  localparam int PERIOD_BASE     = 1792;

  // line timing in cycles beyond the correlation time 48 ceil(252 / L),
  // the latencies indexed by the lane count
  localparam int NEXT_FIRST_BEAT   = 5;
  localparam int LATENCY_LOW   [6] = '{0, 0, 255, 256, 257, 255};
  localparam int LATENCY_HIGH  [6] = '{0, 0, 255, 256, 257, 258};
  localparam int LATENCY_FIRST [6] = '{0, 0, 255, 256, 257, 257};

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CONTROL   = 8'h04;
  localparam logic [7:0] REG_GAIN      = 8'h08;
  localparam logic [7:0] REG_THRESHOLD = 8'h0C;
  localparam logic [7:0] REG_WINDOW    = 8'h10;
  localparam logic [7:0] REG_STATUS    = 8'h14;
  localparam logic [7:0] REG_LINES     = 8'h18;
  localparam logic [7:0] REG_REJECTS   = 8'h1C;

  localparam int OP_END         = 'h0;
  localparam int OP_SEND        = 'h1;
  localparam int OP_FRAME       = 'h2;
  localparam int OP_DELAY       = 'h3;
  localparam int OP_WAIT        = 'h4;
  localparam int OP_WRITE       = 'h5;
  localparam int OP_READ        = 'h6;
  localparam int OP_READY       = 'h7;
  localparam int OP_SYNC        = 'h8;
  localparam int OP_CLEAR_MARK  = 'h9;
  localparam int OP_CLEAR_WAIT  = 'hA;
  localparam int OP_RESIDUAL    = 'hB;
  localparam int OP_FIGURES     = 'hC;
  localparam int OP_IDLE        = 'hD;
  localparam int OP_NOT_STARTED = 'hE;

  localparam int EV_BEAT   = 1;
  localparam int EV_LAST   = 2;
  localparam int EV_UPDATE = 3;
  localparam int EV_DONE   = 4;
  localparam int EV_DRAIN  = 5;
  localparam int EV_STALL  = 6;

  // ------------------------------------------------------------------------
  //  Data files
  // ------------------------------------------------------------------------

  logic [31:0] descriptors [0:4095];
  logic [11:0] pulse       [0:2047];
  logic [63:0] fresh       [0:255];
  logic [31:0] script      [0:8191];
  logic [79:0] expect_file [0:4095];

  // ------------------------------------------------------------------------
  //  Bench state
  // ------------------------------------------------------------------------

  typedef struct packed {
    int index;
    int descriptor;
    int idle;
    int gaps;
    int last_beat;
    int loop_sector;
    bit frame_same;
    bit closed_loop;
  } line_job_t;

  real         period_ns;
  string       test_name;
  longint      cycle              = 0;
  int          error_count        = 0;
  bit          checks_enabled     = 1'b0;
  bit          powerup_done       = 1'b0;
  bit          extra_test_claimed = 1'b0;

  line_job_t   jobs [$];
  logic [79:0] expected [$];
  int          lines_sent    = 0;
  int          first_beats   = 0;
  int          lines_done    = 0;
  int          current_line  = 0;
  bit          abort_request = 1'b0;

  longint      first_beat_cycle [MAX_LINES] = '{default: 0};
  longint      last_beat_cycle  [MAX_LINES] = '{default: 0};
  longint      done_cycle       [MAX_LINES] = '{default: 0};
  int          beats_accepted   [MAX_LINES] = '{default: 0};
  bit          line_started     [MAX_LINES] = '{default: 1'b0};
  bit          line_finished    [MAX_LINES] = '{default: 1'b0};
  bit          update_seen      [MAX_LINES] = '{default: 1'b0};
  bit          done_seen        [MAX_LINES] = '{default: 1'b0};
  longint      offer_cycle      [MAX_LINES] = '{default: 0};
  longint      line_reset_cycle [MAX_LINES] = '{default: 0};
  bit          first_after_reset[MAX_LINES] = '{default: 1'b0};
  bit          ready_held_high  [MAX_LINES] = '{default: 1'b0};
  bit          has_expected     [MAX_LINES] = '{default: 1'b0};

  logic [15:0] rx_table [32][64] = '{default: '{default: 16'h0}};
  bit          handshake_seen     = 1'b0;
  bit          frame_same_pending = 1'b0;
  longint      stall_run          = 0;
  longint      tready_high_count  = 0;
  int          corr_beat_count    = 0;
  bit          hold_pending       = 1'b0;
  logic [69:0] hold_value         = '0;

  bit          ready_random = 1'b0;
  logic [15:0] ready_lfsr   = 16'h1;

  logic [15:0] gen_lfsr = 16'h1;
  int          gen_bits = 0;
  int          gen_gate = 0;
  int          line_offsets [64] = '{default: 0};

  longint      last_reset_cycle  = 0;
  longint      last_ready_low    = 0;
  int          beats_since_reset = 0;
  longint      clear_writes [$];

  longint      clear_mark_tready = 0;
  int          clear_mark_first  = 0;
  real         residual_last     = 0.0;
  int          residual_count    = 0;

  // ------------------------------------------------------------------------
  //  Clocks
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts off the clk grid, the two are asynchronous
  initial begin
    reg_clk = 1'b0;
    #7.3;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // ------------------------------------------------------------------------
  //  Bench interface for the included runs
  // ------------------------------------------------------------------------
  //
  //  bench_fail(why)               report a mismatch, BENCH FAIL and $error
  //  bench_finish()                final checks, then BENCH PASS and $finish
  //  host_write(addr, data)        one complete four-phase write on reg_clk
  //  host_read(addr, data)         one complete four-phase read on reg_clk
  //  send_line(descriptor)         queue a full line of that descriptor and
  //                                wait until its last beat is accepted
  //  queue_line(descriptor, index) queue the same line and return at once
  //  abort_lines()                 drop TVALID now and forget queued lines
  //  expect_fresh_line(d, sector)  push the 16 beats of descriptor d taken
  //                                into a zero table row at default settings,
  //                                as those of the next line queued
  //  fresh_rejects(d)              REJECTS increment of that line
  //  expect_flush()                forget every expected beat
  //  wait_cycles(n)                n clk cycles, returns on a falling edge
  //
  //  Every run starts with both resets applied together for 40 clk cycles.
  //  A run defined in pac_tb_resets.svh sets extra_test_claimed from its own
  //  initial block at time 0 when +test names it, waits for powerup_done and
  //  ends with bench_finish(). checks_enabled gates the output monitors and
  //  can be cleared around a reset that is applied on purpose.
  //

  function automatic void bench_fail(input string why);
    error_count++;
    $display("BENCH FAIL: %s (cycle %0d, %0.1f ns)", why, cycle, $realtime);
    $error("%s", why);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ack(input logic level);
    int count;
    count = 0;
    do begin
      @(negedge reg_clk);
      count++;
      if (count > ACK_LIMIT) begin
        bench_fail($sformatf("reg_ack did not reach %0d at address 0x%02h", level, reg_addr));
        return;
      end
    end while (reg_ack !== level);
  endtask

  function automatic void note_write(input logic [7:0] addr, input logic [31:0] data);
    if (addr == REG_CONTROL && data[0])
      clear_writes.push_back(cycle);
  endfunction

  task automatic host_write(input logic [7:0] addr, input logic [31:0] data);
    @(negedge reg_clk);
    note_write(addr, data);
    reg_write = 1'b1;
    reg_addr  = addr;
    reg_wdata = data;
    reg_req   = 1'b1;
    wait_ack(1'b1);
    reg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  task automatic host_read(input logic [7:0] addr, output logic [31:0] data);
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr  = addr;
    reg_wdata = 32'h0;
    reg_req   = 1'b1;
    wait_ack(1'b1);
    data    = reg_rdata;
    reg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  task automatic queue_line_job(input line_job_t job);
    jobs.push_back(job);
    lines_sent++;
  endtask

  task automatic queue_line(input int descriptor, output int index);
    line_job_t job;
    job = '0;
    job.index      = lines_sent;
    job.descriptor = descriptor;
    job.last_beat  = 1023;
    index = lines_sent;
    queue_line_job(job);
  endtask

  task automatic send_line(input int descriptor);
    int index;
    queue_line(descriptor, index);
    while (!line_finished[index])
      @(negedge clk);
  endtask

  task automatic abort_lines();
    abort_request = 1'b1;
    @(negedge clk);
    @(negedge clk);
    abort_request = 1'b0;
  endtask

  // The beats belong to the next line queued.
  task automatic push_fresh(input int entry, input int sector);
    for (int m = 0; m < 16; m++)
      expected.push_back({8'(lines_sent < NO_LINE ? lines_sent : NO_LINE), 2'b00, m == 15, 5'(sector), fresh[1 + 17 * entry + 1 + m]});
    if (lines_sent < MAX_LINES)
      has_expected[lines_sent] = 1'b1;
  endtask

  function automatic int fresh_entry(input int descriptor);
    for (int entry = 0; entry < int'(fresh[0]); entry++)
      if (int'(fresh[1 + 17 * entry][15:0]) == descriptor)
        return entry;
    return -1;
  endfunction

  task automatic expect_fresh_line(input int descriptor, input int sector);
    int entry;
    entry = fresh_entry(descriptor);
    if (entry < 0)
      bench_fail($sformatf("descriptor %0d has no fresh-table beats", descriptor));
    else
      push_fresh(entry, sector);
  endtask

  function automatic int fresh_rejects(input int descriptor);
    int entry;
    entry = fresh_entry(descriptor);
    return entry < 0 ? 0 : int'(fresh[1 + 17 * entry][47:16]);
  endfunction

  task automatic expect_flush();
    expected.delete();
  endtask

  // Timing is judged only where nothing outside the line can move it. A
  // latency needs corr_ready high from the line's first beat to its last
  // correction beat. A first beat counts when its line waited behind a
  // processed line, the line before that had streamed, and no clear was
  // requested in between.
  task automatic check_line_timing();
    logic [31:0] id;
    int          lanes, correlation, latency, follow, latencies, intervals;
    bit          waiting;
    lanes       = 0;
    correlation = 0;
    latencies   = 0;
    intervals   = 0;
    for (int line = 0; line < lines_sent && line < MAX_LINES; line++) begin
      if (!done_seen[line])
        continue;
      if (correlation == 0) begin
        host_read(REG_ID, id);
        lanes = int'(id[3:0]);
        if (lanes < 2 || lanes > 5) begin
          bench_fail($sformatf("ID reports %0d lanes, outside 2 to 5", lanes));
          return;
        end
        correlation = 48 * ((252 + lanes - 1) / lanes);
      end

      latency = int'(done_cycle[line] - last_beat_cycle[line]);
      if (ready_held_high[line]) begin
        latencies++;
        if (first_after_reset[line] && latency != correlation + LATENCY_FIRST[lanes])
          bench_fail($sformatf("line %0d, the first processed after rst_n: latency %0d cycles, expected %0d",
                               line, latency, correlation + LATENCY_FIRST[lanes]));
        else if (latency < correlation + LATENCY_LOW[lanes] || latency > correlation + LATENCY_HIGH[lanes])
          bench_fail($sformatf("line %0d: latency %0d cycles, expected %0d to %0d", line, latency,
                               correlation + LATENCY_LOW[lanes], correlation + LATENCY_HIGH[lanes]));
      end

      if (line + 1 >= lines_sent || line + 1 >= MAX_LINES || !line_started[line + 1]
          || line_reset_cycle[line + 1] != line_reset_cycle[line])
        continue;
      waiting = offer_cycle[line + 1] <= last_beat_cycle[line] + correlation + NEXT_FIRST_BEAT;
      if (line > 0 && has_expected[line - 1]
          && !(done_seen[line - 1] && done_cycle[line - 1] < last_beat_cycle[line]))
        waiting = 1'b0;
      foreach (clear_writes[i])
        if (clear_writes[i] >= first_beat_cycle[line] && clear_writes[i] <= first_beat_cycle[line + 1])
          waiting = 1'b0;
      if (waiting) begin
        intervals++;
        follow = int'(first_beat_cycle[line + 1] - last_beat_cycle[line]);
        if (follow != correlation + NEXT_FIRST_BEAT)
          bench_fail($sformatf("line %0d: first beat %0d cycles after the last beat of line %0d, expected %0d",
                               line + 1, follow, line, correlation + NEXT_FIRST_BEAT));
      end
    end
    $display("line timing: %0d latencies and %0d intervals judged", latencies, intervals);
  endtask

  task automatic bench_finish();
    check_line_timing();
    if (expected.size() != 0)
      bench_fail($sformatf("%0d correction beats never arrived", expected.size()));
    if (lines_done != lines_sent && !abort_request)
      bench_fail($sformatf("%0d of %0d lines were never accepted", lines_sent - lines_done, lines_sent));
    $display("run %s: %0d cycles, %0d lines", test_name, cycle, lines_sent);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // ------------------------------------------------------------------------
  //  Synthetic echo source
  // ------------------------------------------------------------------------

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return state[0] ? ((state >> 1) ^ 16'hB400) : (state >> 1);
  endfunction

  function automatic int signed_bits(input int value, input int bits);
    int field;
    field = value & ((1 << bits) - 1);
    return field >= (1 << (bits - 1)) ? field - (1 << bits) : field;
  endfunction

  function automatic logic [95:0] make_beat(input int descriptor, input int beat);
    logic [95:0] data;
    logic [31:0] word;
    int n, channel, mode, wide, narrow, noise, index, shape, value;
    data = '0;
    n = beat >>> 3;
    for (int k = 0; k < 8; k++) begin
      channel  = 8 * (beat % 8) + k;
      word     = descriptors[descriptor * DESC_WORDS + 1 + channel];
      mode     = int'(word[31:28]);
      wide     = int'(word[27:16]);
      narrow   = int'(word[15:0]);
      gen_lfsr = lfsr_step(gen_lfsr);
      noise    = gen_bits != 0 ? signed_bits(int'(gen_lfsr), gen_bits) : 0;
      case (mode)
        0: begin
          index = 16 * n - signed_bits(narrow, 16) + line_offsets[channel];
          shape = (index >= 0 && index < 2048) ? signed_bits(int'(pulse[index]), 12) : 0;
          value = ((wide * shape) >>> 11) + noise;
        end
        1: value = signed_bits(wide, 12);
        2: value = signed_bits(wide, 12) + ((signed_bits(narrow, 16) * n) >>> 4);
        4: begin
          index = (16 * n - signed_bits(narrow, 16) + line_offsets[channel]) & 255;
          shape = signed_bits(int'(pulse[PERIOD_BASE + index]), 12);
          value = ((wide * shape) >>> 11) + noise;
        end
        default: value = noise;
      endcase
      if (gen_gate != 0 && n >= gen_gate)
        value = 0;
      if (value > 2047)
        value = 2047;
      if (value < -2048)
        value = -2048;
      data[12 * k +: 12] = value[11:0];
    end
    return data;
  endfunction

  // ------------------------------------------------------------------------
  //  Line driver
  // ------------------------------------------------------------------------

  task automatic begin_line(input line_job_t job);
    logic [31:0] head;
    head     = descriptors[job.descriptor * DESC_WORDS];
    gen_lfsr = head[15:0];
    gen_bits = int'(head[19:16]);
    gen_gate = int'(head[26:20]);
    for (int c = 0; c < 64; c++)
      line_offsets[c] = 0;
    if (job.closed_loop) begin
      if (expected.size() != 0 && int'(expected[0][79:72]) < job.index)
        bench_fail($sformatf("closed-loop line %0d started before line %0d's corrections were taken",
                             job.index, int'(expected[0][79:72])));
      for (int c = 0; c < 64; c++)
        line_offsets[c] = int'($signed(rx_table[job.loop_sector][c]));
    end
    current_line = job.index;
  endtask

  task automatic drive_line(input line_job_t job);
    logic [15:0] gap_lfsr;
    begin_line(job);
    gap_lfsr = gen_lfsr ^ 16'h5A5A;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    repeat (job.idle) @(negedge clk);
    for (int beat = 0; beat <= job.last_beat; beat++) begin
      if (job.gaps != 0 && beat != 0) begin
        gap_lfsr = lfsr_step(gap_lfsr);
        if (int'(gap_lfsr[7:0]) < job.gaps) begin
          s_axis_tvalid = 1'b0;
          repeat (1 + int'(gap_lfsr[9:8])) @(negedge clk);
        end
      end
      s_axis_tdata  = make_beat(job.descriptor, beat);
      s_axis_tlast  = beat == job.last_beat;
      s_axis_tvalid = 1'b1;
      if (beat == 0)
        offer_cycle[job.index] = cycle + 1;
      frame_same_pending = job.frame_same && beat == 0;
      forever begin
        // frame_start rises a quarter cycle after the beat, once s_axis_tready is settled
        if (frame_same_pending) begin
          #(period_ns / 4.0);
          frame_start = s_axis_tready;
        end
        @(negedge clk);
        if (frame_same_pending)
          frame_start = 1'b0;
        if (handshake_seen || abort_request)
          break;
      end
      frame_same_pending = 1'b0;
      if (abort_request)
        break;
    end
    line_finished[job.index] = 1'b1;
  endtask

  initial begin : line_driver
    line_job_t job;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
    @(negedge clk);
    forever begin
      if (abort_request) begin
        while (jobs.size() != 0) begin
          job = jobs.pop_front();
          line_finished[job.index] = 1'b1;
        end
      end
      if (jobs.size() == 0 || abort_request) begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
        @(negedge clk);
      end else begin
        job = jobs.pop_front();
        drive_line(job);
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Correction ready
  // ------------------------------------------------------------------------

  always @(negedge clk) begin
    if (ready_random) begin
      ready_lfsr = lfsr_step(ready_lfsr);
      corr_ready = ready_lfsr[0];
    end
  end

  // ------------------------------------------------------------------------
  //  Monitors
  // ------------------------------------------------------------------------

  // Ports are sampled an eighth of a cycle before each rising edge and judged
  // on that edge, so zero-delay cell models in a netlist cannot race the bench.
  logic        tready_at  = 1'b0;
  logic        tvalid_at  = 1'b0;
  logic        tlast_at   = 1'b0;
  logic        frame_at   = 1'b0;
  logic        reset_at   = 1'b0;
  logic        cvalid_at  = 1'b0;
  logic        cready_at  = 1'b0;
  logic        clast_at   = 1'b0;
  logic [4:0]  csector_at = '0;
  logic [63:0] cdata_at   = '0;

  always @(negedge clk) begin
    #(period_ns * 3.0 / 8.0);
    tready_at  = s_axis_tready;
    tvalid_at  = s_axis_tvalid;
    tlast_at   = s_axis_tlast;
    frame_at   = frame_start;
    reset_at   = rst_n;
    cvalid_at  = corr_valid;
    cready_at  = corr_ready;
    clast_at   = corr_last;
    csector_at = corr_sector;
    cdata_at   = corr_data;
  end

  always @(posedge clk) begin
    logic [79:0] head;
    int          line;
    bit          judged;
    cycle++;
    judged = checks_enabled && reset_at === 1'b1 && rst_n === 1'b1;
    handshake_seen = tvalid_at === 1'b1 && tready_at === 1'b1 && rst_n === 1'b1;
    if (reset_at !== 1'b1 || rst_n !== 1'b1) begin
      last_reset_cycle  = cycle;
      beats_since_reset = 0;
    end
    if (judged && cready_at !== 1'b1)
      last_ready_low = cycle;

    // sample stream
    if (judged) begin
      if (tready_at === 1'b1)
        tready_high_count++;
      if (tvalid_at && tready_at !== 1'b1)
        stall_run++;
      else
        stall_run = 0;
      if (frame_same_pending && frame_at && !handshake_seen)
        bench_fail($sformatf("frame_start for line %0d missed its first beat", current_line));
    end
    if (handshake_seen) begin
      line = current_line;
      if (beats_accepted[line] == 0) begin
        first_beat_cycle[line] = cycle;
        line_reset_cycle[line] = last_reset_cycle;
        line_started[line] = 1'b1;
        first_beats++;
      end
      beats_accepted[line]++;
      if (tlast_at) begin
        last_beat_cycle[line] = cycle;
        first_after_reset[line] = beats_since_reset == 0;
        lines_done++;
      end
    end

    // correction stream
    if (judged) begin
      if (hold_pending && {cvalid_at, clast_at, csector_at, cdata_at} !== {1'b1, hold_value})
        bench_fail("correction beat changed while corr_ready was low");
      if (cvalid_at === 1'b1 && expected.size() != 0 && corr_beat_count == 0) begin
        line = int'(expected[0][79:72]);
        if (line != NO_LINE)
          update_seen[line] = 1'b1;
      end
      if (cvalid_at === 1'b1 && cready_at) begin
        if (expected.size() == 0) begin
          bench_fail($sformatf("unexpected correction beat, sector %0d data %h", csector_at, cdata_at));
        end else begin
          head = expected.pop_front();
          if (cdata_at !== head[63:0] || csector_at !== head[68:64] || clast_at !== head[69])
            bench_fail($sformatf("line %0d beat %0d: got sector %0d last %0d data %h, expected sector %0d last %0d data %h",
                                 int'(head[79:72]), corr_beat_count, csector_at, clast_at, cdata_at,
                                 head[68:64], head[69], head[63:0]));
          for (int j = 0; j < 4; j++)
            rx_table[csector_at][4 * corr_beat_count + j] = cdata_at[16 * j +: 16];
          corr_beat_count = (corr_beat_count + 1) % 16;
          beats_since_reset++;
          line = int'(head[79:72]);
          if (head[69] && line != NO_LINE) begin
            done_seen[line] = 1'b1;
            done_cycle[line] = cycle;
            ready_held_high[line] = last_ready_low < first_beat_cycle[line];
          end
        end
      end
      hold_pending = cvalid_at === 1'b1 && !cready_at;
      hold_value   = {clast_at, csector_at, cdata_at};
    end else begin
      hold_pending = 1'b0;
    end
  end

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    bench_fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, WATCHDOG_CYCLES));
    $finish;
  end

  // ------------------------------------------------------------------------
  //  Script runs
  // ------------------------------------------------------------------------

  task automatic wait_event(input int kind, input int line, input int value);
    int count;
    bit reached;
    count = 0;
    forever begin
      case (kind)
        EV_BEAT:   reached = beats_accepted[line] > value;
        EV_LAST:   reached = line_finished[line] && beats_accepted[line] != 0;
        EV_UPDATE: reached = update_seen[line];
        EV_DONE:   reached = done_seen[line];
        EV_DRAIN:  reached = jobs.size() == 0 && lines_done == lines_sent && corr_valid !== 1'b1
                             && (expected.size() == 0 || (int'(expected[0][79:72]) != NO_LINE
                                                          && int'(expected[0][79:72]) >= lines_sent));
        EV_STALL:  reached = stall_run >= value;
        default: begin
          bench_fail($sformatf("unknown event %0d in script", kind));
          return;
        end
      endcase
      if (reached)
        break;
      @(negedge clk);
      count++;
      if (count > WAIT_LIMIT) begin
        bench_fail($sformatf("event %0d of line %0d (value %0d) not seen in %0d cycles: %0d lines sent, %0d started, %0d accepted, %0d beats expected",
                             kind, line, value, WAIT_LIMIT, lines_sent, first_beats, lines_done, expected.size()));
        return;
      end
    end
    if (kind == EV_DRAIN)
      wait_cycles(value);
  endtask

  task automatic check_read(input logic [7:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    host_read(addr, data);
    if ((data & mask) !== (value & mask))
      bench_fail($sformatf("register 0x%02h read %h, expected %h (mask %h)", addr, data, value, mask));
  endtask

  task automatic clear_wait(input int min_ones);
    logic [31:0] data;
    longint      tready_before;
    int          first_before;
    int          ones;
    ones = 0;
    for (int poll = 0; poll < 4000; poll++) begin
      tready_before = tready_high_count;
      first_before  = first_beats;
      host_read(REG_CONTROL, data);
      if (!data[0])
        break;
      ones++;
      if (tready_before != clear_mark_tready || first_before != clear_mark_first)
        bench_fail("s_axis_tready rose while CONTROL.CLEAR still read 1");
    end
    if (data[0])
      bench_fail("CONTROL.CLEAR never returned to 0");
    if (ones < min_ones)
      bench_fail($sformatf("CONTROL.CLEAR read 1 only %0d times", ones));
  endtask

  task automatic check_residual(input int descriptor, input int sector);
    real error[64];
    real mean, slope, metric;
    logic [31:0] word;
    mean  = 0.0;
    slope = 0.0;
    for (int c = 0; c < 64; c++) begin
      word = descriptors[descriptor * DESC_WORDS + 1 + c];
      error[c] = real'(signed_bits(int'(word[15:0]), 16)) - real'($signed(rx_table[sector][c]));
      mean  += error[c];
      slope += (c - 31.5) * error[c];
    end
    mean  = mean / 64.0;
    slope = slope / 21840.0;
    metric = 0.0;
    for (int c = 0; c < 64; c++)
      metric += (error[c] - mean - slope * (c - 31.5)) ** 2;
    $display("residual %0d of sector %0d: %0.1f", residual_count, sector, metric);
    if (residual_count != 0 && metric >= residual_last)
      bench_fail($sformatf("residual error did not shrink: %0.1f after %0.1f", metric, residual_last));
    residual_last = metric;
    residual_count++;
  endtask

  task automatic print_figures(input int first, input int last);
    logic [31:0] id;
    longint interval, latency;
    int     correlation;
    host_read(REG_ID, id);
    interval = 0;
    latency  = 0;
    for (int line = first; line < last; line++)
      if (first_beat_cycle[line + 1] - first_beat_cycle[line] > interval)
        interval = first_beat_cycle[line + 1] - first_beat_cycle[line];
    for (int line = first; line <= last; line++)
      if (done_seen[line] && done_cycle[line] - last_beat_cycle[line] > latency)
        latency = done_cycle[line] - last_beat_cycle[line];
    $display("FIGURE lanes %0d", id[3:0]);
    $display("FIGURE line_interval_cycles %0d", interval);
    $display("FIGURE latency_cycles %0d", latency);

    // limits with corr_ready high and lines back to back
    if (id[3:0] == 4'd0) begin
      bench_fail("ID reports no lanes");
      return;
    end
    correlation = 48 * ((252 + int'(id[3:0]) - 1) / int'(id[3:0]));
    if (interval > 1024 + correlation + 8)
      bench_fail($sformatf("line interval %0d cycles, limit %0d", interval, 1024 + correlation + 8));
    if (latency > correlation + 340)
      bench_fail($sformatf("latency %0d cycles, limit %0d", latency, correlation + 340));
  endtask

  task automatic idle_window(input int length_ns);
    longint tready_before;
    wait_cycles(20);
    if (corr_valid !== 1'b0 || s_axis_tvalid || jobs.size() != 0)
      bench_fail("idle window opened with work in flight");
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(int'($ceil(length_ns / period_ns)));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (corr_valid !== 1'b0)
      bench_fail("correction stream active in the idle window");
  endtask

  task automatic run_script();
    int        pc, op, a, b, c;
    line_job_t job;
    pc = 0;
    forever begin
      op = int'(script[4 * pc][7:0]);
      a  = int'(script[4 * pc + 1]);
      b  = int'(script[4 * pc + 2]);
      c  = int'(script[4 * pc + 3]);
      pc++;
      case (op)
        OP_END:
          return;
        OP_SEND: begin
          job = '0;
          job.index       = lines_sent;
          job.descriptor  = a;
          job.idle        = b & 'hFFFF;
          job.gaps        = (b >> 16) & 'hFF;
          job.frame_same  = b[24];
          job.closed_loop = b[25];
          job.loop_sector = (b >> 26) & 'h1F;
          job.last_beat   = c;
          queue_line_job(job);
        end
        OP_FRAME: begin
          for (int pulse_count = 0; pulse_count < a; pulse_count++) begin
            @(negedge clk);
            frame_start = 1'b1;
            @(negedge clk);
            frame_start = 1'b0;
            wait_cycles(b - 1);
          end
        end
        OP_DELAY:
          wait_cycles(a);
        OP_WAIT:
          wait_event(a, b, c);
        OP_WRITE:
          host_write(8'(a), b);
        OP_READ:
          check_read(8'(a), b, c);
        OP_READY: begin
          @(negedge clk);
          ready_random = a == 2;
          ready_lfsr   = 16'(b);
          if (a != 2)
            corr_ready = a[0];
        end
        OP_SYNC:
          if (first_beats != lines_sent)
            bench_fail($sformatf("script order: line %0d has not started", first_beats));
        OP_CLEAR_MARK: begin
          clear_mark_tready = tready_high_count;
          clear_mark_first  = first_beats;
        end
        OP_CLEAR_WAIT:
          clear_wait(a);
        OP_RESIDUAL:
          check_residual(a, b);
        OP_FIGURES:
          print_figures(a, b);
        OP_IDLE:
          idle_window(a);
        OP_NOT_STARTED:
          if (line_started[a])
            bench_fail($sformatf("line %0d was accepted too early", a));
        default: begin
          bench_fail($sformatf("unknown script operation %0d", op));
          return;
        end
      endcase
    end
  endtask

  function automatic bit load_run(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 8192; i++)
      script[i] = '1;
    for (int i = 0; i < 4096; i++)
      expect_file[i] = '1;
    $readmemh({base, "_script.hex"}, script);
    $readmemh({base, "_expect.hex"}, expect_file);
    if (script[0] == '1 || expect_file[0] >= 4096)
      return 1'b0;
    for (int i = 1; i <= int'(expect_file[0]); i++) begin
      expected.push_back(expect_file[i]);
      if (int'(expect_file[i][79:72]) < MAX_LINES)
        has_expected[int'(expect_file[i][79:72])] = 1'b1;
    end
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  //  Power-up and run selection
  // ------------------------------------------------------------------------

  initial begin : main
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    frame_start = 1'b0;
    corr_ready  = 1'b1;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = 8'h00;
    reg_wdata   = 32'h0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    for (int i = 0; i < 4096; i++)
      descriptors[i] = '0;
    for (int i = 0; i < 2048; i++)
      pulse[i] = 12'h800;
    for (int i = 0; i < 256; i++)
      fresh[i] = '0;
    $readmemh("tests/cases/lines.hex", descriptors);
    $readmemh("tests/cases/pulse.hex", pulse);
    $readmemh("tests/cases/fresh.hex", fresh);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";

    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    checks_enabled = 1'b1;

    // both resets leave their two release stages before the first pulse or request
    repeat (3) @(negedge reg_clk);
    @(negedge clk);
    powerup_done = 1'b1;

    // data files carry no -2048 pulse value and no zero seed or count
    if (descriptors[0][15:0] == 16'h0 || pulse[0] == 12'h800 || pulse[2047] == 12'h800 || fresh[0] == '0) begin
      bench_fail("tests/cases data files are missing");
      bench_finish();
    end
    case (test_name)
      "workload", "frames", "backpressure", "edges", "settings",
      "loop", "clear", "idle", "framing": begin
        if (!load_run(test_name)) begin
          bench_fail($sformatf("no script or expected beats for run %s", test_name));
          bench_finish();
        end
        $display("run %s: %0d expected correction beats", test_name, expected.size());
        run_script();
        bench_finish();
      end
      default: begin
        @(negedge clk);
        if (!extra_test_claimed) begin
          bench_fail($sformatf("unknown run '%s'", test_name));
          bench_finish();
        end
      end
    endcase
  end

  // ------------------------------------------------------------------------
  //  Register-port and reset runs
  // ------------------------------------------------------------------------

  `include "pac_tb_resets.svh"

  // ------------------------------------------------------------------------
  //  Clock gate and busy rules, RTL only
  // ------------------------------------------------------------------------

`ifdef PAC_TB_GATES
  `include "pac_tb_gates.svh"
`endif

endmodule
