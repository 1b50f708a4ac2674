// ==========================================================================
//  pac_tb_resets.svh : register-port and reset runs of pac_tb
// ==========================================================================

  // ------------------------------------------------------------------------
  //  Register values and limits
  // ------------------------------------------------------------------------

  localparam logic [7:0]  ID_VERSION       = 8'h01;
  localparam logic [31:0] ID_FIXED         = {16'h5AC1, ID_VERSION, 8'h00};
  localparam logic [31:0] ID_FIXED_MASK    = 32'hFFFF_FFF0;
  localparam logic [31:0] GAIN_RESET       = 32'h0000_0080;
  localparam logic [31:0] WINDOW_RESET     = 32'h593E_2308;
  localparam logic [31:0] STATUS_FRAMING   = 32'h0000_0001;
  localparam logic [31:0] STATUS_OVERFLOW  = 32'h0000_0002;
  localparam logic [31:0] STATUS_NOSECTOR  = 32'h0000_0004;
  localparam logic [31:0] STATUS_SATURATED = 32'h0000_0008;

  localparam int  CLEAR_CYCLES   = 512;
  localparam int  READY_MARGIN   = 32;
  localparam int  CLEAR_SETTLE   = 600;
  localparam int  PORT_LIMIT     = 300;
  localparam int  LINE_LIMIT     = 20000;
  localparam int  ERROR_LIMIT    = 20;
  localparam int  RACE_POINTS    = 24;
  localparam int  RACE_READ_LAG  = 2;
  localparam int  SCAN_RESET     = 985;

  // ------------------------------------------------------------------------
  //  Port and reset checks of every run
  // ------------------------------------------------------------------------

  bit          watch_armed       = 1'b0;
  int          ack_rises         = 0;
  bit          ack_for_read      = 1'b0;
  logic        ack_sampled       = 1'b0;
  logic [31:0] rdata_sampled     = '0;
  int          core_low_samples  = 0;
  int          core_high_samples = 0;
  int          port_low_samples  = 0;
  bit          core_fault_shown  = 1'b0;
  bit          clear_fault_shown = 1'b0;
  bit          port_fault_shown  = 1'b0;
  int          release_cycles    = 0;
  int          release_accept    = -1;

  // From a random start a reset low at time 0 acts only on the first edge
  // of each clock, so outputs are judged from the reg_clk cycle after that.
  initial begin : watch_arm
    @(posedge reg_clk);
    @(negedge reg_clk);
    watch_armed = 1'b1;
  end

  always @(posedge reg_ack) begin
    if (watch_armed) begin
      ack_rises++;
      ack_for_read = reg_write === 1'b0;
      if (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
        bench_fail("reg_ack rose while a reset was asserted");
      if (reg_req !== 1'b1)
        bench_fail("reg_ack rose with reg_req low, a stale acknowledge");
    end
  end

  always @(negedge reg_ack)
    if (watch_armed && reg_req === 1'b1 && reg_rst_n === 1'b1)
      bench_fail("reg_ack fell while reg_req was high");

  // Read data is sampled on both clocks' falling edges, which never meet a
  // rising edge of reg_clk, so a change inside an acknowledge is seen.
  always @(negedge clk or negedge reg_clk) begin
    if (watch_armed && ack_for_read && reg_ack === 1'b1 && ack_sampled === 1'b1
        && reg_rdata !== rdata_sampled)
      bench_fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high",
                           rdata_sampled, reg_rdata));
    ack_sampled   = reg_ack;
    rdata_sampled = reg_rdata;
  end

  // A reset asserted on a falling clk edge is judged from the next one, so
  // the order of processes within that edge does not matter.
  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      core_low_samples++;
      core_high_samples = 0;
    end else begin
      core_low_samples = 0;
      if (core_high_samples < CLEAR_CYCLES)
        core_high_samples++;
    end
    port_low_samples = reg_rst_n === 1'b0 ? port_low_samples + 1 : 0;
    if (core_low_samples == 1) begin
      core_fault_shown  = 1'b0;
      clear_fault_shown = 1'b0;
    end
    if (port_low_samples == 1)
      port_fault_shown = 1'b0;

    if (watch_armed && core_low_samples >= 2 && !core_fault_shown
        && (s_axis_tready !== 1'b0 || corr_valid !== 1'b0)) begin
      core_fault_shown = 1'b1;
      bench_fail($sformatf("rst_n low but s_axis_tready %b corr_valid %b", s_axis_tready, corr_valid));
    end
    if (watch_armed && core_high_samples >= 1 && core_high_samples < CLEAR_CYCLES
        && s_axis_tready === 1'b1 && !clear_fault_shown) begin
      clear_fault_shown = 1'b1;
      bench_fail($sformatf("s_axis_tready high %0d cycles after rst_n release, inside the table clear",
                           core_high_samples));
    end
    if (watch_armed && port_low_samples >= 2 && reg_ack !== 1'b0 && !port_fault_shown) begin
      port_fault_shown = 1'b1;
      bench_fail("reg_rst_n low but reg_ack not low");
    end
  end

  // first accepted beat after rst_n release, in clk cycles
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      release_cycles = 0;
      release_accept = -1;
    end else begin
      release_cycles++;
      if (release_accept < 0 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        release_accept = release_cycles;
    end
  end

  // ------------------------------------------------------------------------
  //  Register port access
  // ------------------------------------------------------------------------

  task automatic port_raise(input logic write, input logic [7:0] addr, input logic [31:0] data);
    if (write)
      note_write(addr, data);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = write ? data : 32'h0;
    reg_req   = 1'b1;
  endtask

  task automatic port_wait(input logic level, output bit reached);
    reached = 1'b0;
    for (int count = 0; count < PORT_LIMIT; count++) begin
      @(negedge reg_clk);
      if (reg_ack === level) begin
        reached = 1'b1;
        return;
      end
    end
    bench_fail($sformatf("reg_ack did not reach %0d in %0d reg_clk cycles, address 0x%02h",
                         level, PORT_LIMIT, reg_addr));
  endtask

  // finishes the access that port_raise started
  task automatic port_complete(output logic [31:0] data, output bit ok);
    bit reached;
    ok   = 1'b0;
    data = 'x;
    port_wait(1'b1, reached);
    if (reached)
      data = reg_rdata;
    reg_req = 1'b0;
    if (!reached)
      return;
    port_wait(1'b0, reached);
    ok = reached;
  endtask

  // Raises the request on the falling reg_clk edge after the call, which
  // is the edge after reg_ack was seen low when accesses follow each other.
  task automatic port_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit ok);
    @(negedge reg_clk);
    port_raise(write, addr, wdata);
    port_complete(rdata, ok);
  endtask

  task automatic port_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          ok;
    port_access(1'b1, addr, data, unused, ok);
  endtask

  task automatic port_check(input logic [7:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    bit          ok;
    port_access(1'b0, addr, 32'h0, data, ok);
    if (ok && (data & mask) !== (expected & mask))
      bench_fail($sformatf("%s: register 0x%02h read %h, expected %h under mask %h",
                           what, addr, data, expected, mask));
  endtask

  task automatic port_check_id(input string what);
    logic [31:0] data;
    bit          ok;
    port_access(1'b0, REG_ID, 32'h0, data, ok);
    if (ok && data[15:8] !== ID_VERSION)
      bench_fail($sformatf("%s: ID read %h, version %02h instead of %02h", what, data, data[15:8], ID_VERSION));
    else if (ok && ((data & ID_FIXED_MASK) !== ID_FIXED || data[3:0] < 2 || data[3:0] > 5))
      bench_fail($sformatf("%s: ID read %h", what, data));
  endtask

  // Frees a port left waiting by a failed access.
  task automatic port_recover();
    reg_req = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
  endtask

  task automatic check_registers(input logic [31:0] gain, input logic [31:0] threshold,
                                 input logic [31:0] window, input logic [31:0] status,
                                 input logic [31:0] lines, input logic [31:0] rejects,
                                 input string what);
    port_check_id(what);
    port_check(REG_CONTROL,   32'h0,     '1, what);
    port_check(REG_GAIN,      gain,      '1, what);
    port_check(REG_THRESHOLD, threshold, '1, what);
    port_check(REG_WINDOW,    window,    '1, what);
    port_check(REG_STATUS,    status,    '1, what);
    port_check(REG_LINES,     lines,     '1, what);
    port_check(REG_REJECTS,   rejects,   '1, what);
  endtask

  task automatic check_reset_values(input string what);
    check_registers(GAIN_RESET, 32'h0, WINDOW_RESET, 32'h0, 32'h0, 32'h0, what);
  endtask

  // ------------------------------------------------------------------------
  //  Stream and reset tasks
  // ------------------------------------------------------------------------

  // 160 ns, four reg_clk periods and sixteen clk periods, whichever is longest
  function automatic real reset_min_ns();
    return 16.0 * period_ns > 160.0 ? 16.0 * period_ns : 160.0;
  endfunction

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic pulse_frame_start();
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic queue_part_line(input int descriptor, input int last_beat, output int index);
    line_job_t job;
    job = '0;
    job.index      = lines_sent;
    job.descriptor = descriptor;
    job.last_beat  = last_beat;
    index = lines_sent;
    queue_line_job(job);
  endtask

  task automatic wait_line(input int index);
    for (int count = 0; count < LINE_LIMIT; count++) begin
      if (line_finished[index])
        return;
      @(negedge clk);
    end
    bench_fail($sformatf("line %0d not accepted in %0d cycles", index, LINE_LIMIT));
  endtask

  task automatic wait_lines_idle();
    for (int count = 0; count < LINE_LIMIT; count++) begin
      if (jobs.size() == 0 && (lines_sent == 0 || line_finished[lines_sent - 1]))
        return;
      @(negedge clk);
    end
    bench_fail("queued lines not accepted");
  endtask

  task automatic wait_beats(input int index, input int beats);
    for (int count = 0; count < LINE_LIMIT; count++) begin
      if (beats_accepted[index] >= beats)
        return;
      @(negedge clk);
    end
    bench_fail($sformatf("line %0d did not reach beat %0d", index, beats));
  endtask

  // the end of fresh-table beats is an empty queue
  task automatic wait_corrections(input int left);
    for (int count = 0; count < LINE_LIMIT; count++) begin
      if (expected.size() <= left)
        return;
      @(negedge clk);
    end
    bench_fail($sformatf("%0d correction beats still missing", expected.size() - left));
  endtask

  task automatic check_first_beat(input string what);
    $display("%s: first beat accepted %0d cycles after rst_n release", what, release_accept);
    if (release_accept < CLEAR_CYCLES || release_accept > CLEAR_CYCLES + READY_MARGIN)
      bench_fail($sformatf("%s: first beat accepted %0d cycles after rst_n release, expected %0d to %0d",
                           what, release_accept, CLEAR_CYCLES, CLEAR_CYCLES + READY_MARGIN));
  endtask

  task automatic drop_expected();
    expect_flush();
    corr_beat_count = 0;
  endtask

  task automatic give_up_check();
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping run %s after %0d errors", test_name, error_count);
      bench_finish();
    end
  endtask

  // valid window value, every start inside 8 to 89
  function automatic logic [31:0] window_word(input int seed);
    logic [31:0] word;
    word = '0;
    for (int w = 0; w < 4; w++)
      word[8 * w +: 7] = 7'(8 + (seed * 37 + w * 19 + seed / 82) % 82);
    return word;
  endfunction

  function automatic logic [31:0] window_clamped(input logic [31:0] data);
    logic [31:0] word;
    int          start;
    word = '0;
    for (int w = 0; w < 4; w++) begin
      start = int'(data[8 * w +: 7]);
      word[8 * w +: 7] = 7'(start < 8 ? 8 : start > 89 ? 89 : start);
    end
    return word;
  endfunction

  // ------------------------------------------------------------------------
  //  Run regport
  // ------------------------------------------------------------------------

  logic [7:0] unmapped_addresses [19] = '{
    8'h01, 8'h02, 8'h03, 8'h05, 8'h0A, 8'h13, 8'h17, 8'h1B, 8'h1F, 8'h20,
    8'h24, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'h94, 8'hC0, 8'hFC, 8'hFF
  };

  int window_field_values [6] = '{0, 7, 8, 89, 90, 127};

  task automatic regport_access_types();
    logic [31:0] data;
    logic [31:0] shadow [8];
    logic [7:0]  order  [24];
    logic [31:0] value;
    bit          ok;

    // GAIN and THRESHOLD patterns
    port_write(REG_GAIN, 32'hFFFF_FFFF);
    port_check(REG_GAIN, 32'h0000_01FF, '1, "GAIN all ones");
    port_write(REG_GAIN, 32'h5555_5555);
    port_check(REG_GAIN, 32'h0000_0155, '1, "GAIN 0x55");
    port_write(REG_GAIN, 32'h0);
    port_check(REG_GAIN, 32'h0, '1, "GAIN zero");
    port_write(REG_GAIN, 32'hAAAA_AAAA);
    port_check(REG_GAIN, 32'h0000_00AA, '1, "GAIN 0xAA");
    port_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    port_check(REG_THRESHOLD, 32'h00FF_FFFF, '1, "THRESHOLD all ones");
    port_write(REG_THRESHOLD, 32'h5555_5555);
    port_check(REG_THRESHOLD, 32'h0055_5555, '1, "THRESHOLD 0x55");
    port_write(REG_THRESHOLD, 32'hAAAA_AAAA);
    port_check(REG_THRESHOLD, 32'h00AA_AAAA, '1, "THRESHOLD 0xAA");

    // WINDOW clamps, every value in every field
    for (int row = 0; row < 6; row++) begin
      data = '0;
      for (int w = 0; w < 4; w++)
        data[8 * w +: 8] = 8'(window_field_values[(row + w) % 6]);
      port_write(REG_WINDOW, data);
      port_check(REG_WINDOW, window_clamped(data), '1, $sformatf("WINDOW clamp of %h", data));
    end
    port_write(REG_WINDOW, 32'hFFFF_FFFF);
    port_check(REG_WINDOW, 32'h5959_5959, '1, "WINDOW all ones");
    port_write(REG_WINDOW, 32'hA3D8_AE88);
    port_check(REG_WINDOW, 32'h2358_2E08, '1, "WINDOW reserved bits");

    // read-only and reserved bits
    port_write(REG_ID, 32'hFFFF_FFFF);
    port_write(REG_ID, 32'h0);
    port_check_id("ID after writes");
    port_write(REG_LINES, 32'hFFFF_FFFF);
    port_write(REG_REJECTS, 32'hFFFF_FFFF);
    port_write(REG_STATUS, 32'hFFFF_FFFF);
    port_write(REG_CONTROL, 32'hFFFF_FFFE);
    port_check(REG_CONTROL, 32'h0, '1, "CONTROL after a write of 0xFFFFFFFE");
    port_write(REG_CONTROL, 32'h0);
    port_check(REG_CONTROL, 32'h0, '1, "CONTROL after a write of 0");
    check_registers(32'h0000_00AA, 32'h00AA_AAAA, 32'h2358_2E08, 32'h0, 32'h0, 32'h0,
                    "read-only writes");

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped_addresses[i])
      port_check(unmapped_addresses[i], 32'h0, '1, "unmapped read");
    foreach (unmapped_addresses[i])
      port_write(unmapped_addresses[i], 32'hFFFF_FFFF);
    foreach (unmapped_addresses[i])
      port_check(unmapped_addresses[i], 32'h0, '1, "unmapped read after write");
    check_registers(32'h0000_00AA, 32'h00AA_AAAA, 32'h2358_2E08, 32'h0, 32'h0, 32'h0,
                    "unmapped writes");

    // back-to-back accesses against a shadow
    shadow[2] = 32'h0000_00AA;
    shadow[3] = 32'h00AA_AAAA;
    shadow[4] = 32'h2358_2E08;
    order = '{REG_GAIN, REG_GAIN, REG_THRESHOLD, REG_WINDOW, REG_GAIN, REG_THRESHOLD,
              REG_WINDOW, REG_WINDOW, REG_GAIN, REG_THRESHOLD, REG_THRESHOLD, REG_GAIN,
              REG_WINDOW, REG_GAIN, REG_WINDOW, REG_THRESHOLD, REG_GAIN, REG_GAIN,
              REG_THRESHOLD, REG_WINDOW, REG_THRESHOLD, REG_GAIN, REG_WINDOW, REG_GAIN};
    for (int step = 0; step < 24; step++) begin
      value = random_next();
      if (value[0]) begin
        port_access(1'b1, order[step], value, data, ok);
        case (order[step])
          REG_GAIN:      shadow[2] = value & 32'h1FF;
          REG_THRESHOLD: shadow[3] = value & 32'hFF_FFFF;
          default:       shadow[4] = window_clamped(value);
        endcase
      end else begin
        port_access(1'b0, order[step], 32'h0, data, ok);
        if (ok && data !== shadow[order[step] >> 2])
          bench_fail($sformatf("back-to-back read of 0x%02h gave %h, expected %h",
                               order[step], data, shadow[order[step] >> 2]));
      end
    end
    port_write(REG_GAIN, GAIN_RESET);
    port_write(REG_THRESHOLD, 32'h0);
    port_write(REG_WINDOW, WINDOW_RESET);
  endtask

  task automatic regport_clear();
    logic [31:0] data;
    bit          ok;
    longint      start;
    int          index;

    // a line waits behind the clear, and its first beat is watched
    port_write(REG_CONTROL, 32'hFFFF_FFFF);
    clear_mark_tready = tready_high_count;
    clear_mark_first  = first_beats;
    queue_part_line(0, 0, index);
    port_check(REG_CONTROL, 32'h1, '1, "CONTROL right after CLEAR");
    clear_wait(2);
    wait_line(index);

    // A second CLEAR while one runs is absorbed. One clear takes 512
    // cycles and two would take over 1,024.
    start = cycle;
    port_write(REG_CONTROL, 32'h1);
    port_write(REG_CONTROL, 32'h1);
    port_access(1'b0, REG_CONTROL, 32'h0, data, ok);
    if (ok && data !== 32'h1)
      bench_fail($sformatf("CONTROL read %h during a clear", data));
    for (int poll = 0; poll < 100 && data === 32'h1; poll++)
      port_access(1'b0, REG_CONTROL, 32'h0, data, ok);
    if (data !== 32'h0)
      bench_fail($sformatf("CONTROL read %h after the clear", data));
    if (cycle - start > 900)
      bench_fail($sformatf("two CLEAR writes took %0d cycles, the second was not absorbed", cycle - start));
  endtask

  task automatic regport_status();
    int index;

    // the line behind the clear had no frame_start
    port_check(REG_STATUS, STATUS_FRAMING | STATUS_NOSECTOR, '1, "STATUS after a one-beat line");
    port_check(REG_LINES, 32'h0001_0000, '1, "LINES after a one-beat line");

    // write-one-to-clear, bit by bit
    port_write(REG_STATUS, 32'h0);
    port_check(REG_STATUS, 32'h5, '1, "STATUS after writing 0");
    port_write(REG_STATUS, 32'hFFFF_FFF0);
    port_check(REG_STATUS, 32'h5, '1, "STATUS after writing reserved bits");
    port_write(REG_STATUS, STATUS_SATURATED | STATUS_OVERFLOW);
    port_check(REG_STATUS, 32'h5, '1, "STATUS after clearing bits already clear");
    port_write(REG_STATUS, STATUS_FRAMING);
    port_check(REG_STATUS, STATUS_NOSECTOR, '1, "STATUS after clearing FRAMING");
    port_write(REG_STATUS, STATUS_NOSECTOR);
    port_check(REG_STATUS, 32'h0, '1, "STATUS after clearing NOSECTOR");

    // 33 one-beat lines in a frame, the last one an overflow line
    pulse_frame_start();
    for (int line = 0; line < 33; line++)
      queue_part_line(line % 4, 0, index);
    wait_line(index);
    wait_cycles(20);
    port_check(REG_STATUS, STATUS_FRAMING | STATUS_OVERFLOW, '1, "STATUS after 33 lines of a frame");
    port_check(REG_LINES, 32'h0022_0000, '1, "LINES after 33 lines of a frame");
    port_write(REG_STATUS, STATUS_OVERFLOW);
    port_check(REG_STATUS, STATUS_FRAMING, '1, "STATUS after clearing OVERFLOW");
    port_write(REG_STATUS, STATUS_FRAMING);
    port_check(REG_STATUS, 32'h0, '1, "STATUS after clearing FRAMING");
    port_write(REG_LINES, 32'h0);
    port_check(REG_LINES, 32'h0022_0000, '1, "LINES after a write");
    port_check(REG_REJECTS, 32'h0, '1, "REJECTS after discarded lines");
  endtask

  // A one-beat line is started lag clk cycles after a fixed point, and a
  // STATUS or LINES access is raised RACE_READ_LAG reg_clk cycles after it,
  // so one lag value makes the line set its bit on the edge that serves
  // the access.
  task automatic race_point(input int lag, input logic write, input logic [7:0] addr,
                            input logic [31:0] wdata, output logic [31:0] data, output bit ok);
    int index;
    @(negedge reg_clk);
    fork
      begin
        repeat (RACE_READ_LAG) @(negedge reg_clk);
        port_raise(write, addr, wdata);
        port_complete(data, ok);
      end
      begin
        repeat (lag) @(negedge clk);
        queue_part_line(0, 0, index);
      end
    join
    wait_line(index);
    wait_cycles(20);
  endtask

  task automatic regport_races();
    logic [31:0] data;
    logic [31:0] after;
    bit          ok;
    bit          read_saw  [RACE_POINTS];
    bit          write_left[RACE_POINTS];
    int          discarded;
    int          line_index;
    int          seen_old, seen_new;

    // STATUS read while FRAMING sets
    for (int lag = 0; lag < RACE_POINTS; lag++) begin
      port_write(REG_STATUS, 32'hF);
      race_point(lag, 1'b0, REG_STATUS, 32'h0, data, ok);
      read_saw[lag] = data[0];
      if (data[31:4] !== '0)
        bench_fail($sformatf("STATUS read %h", data));
      port_access(1'b0, REG_STATUS, 32'h0, after, ok);
      if (after[0] !== 1'b1)
        bench_fail($sformatf("FRAMING lost after a read at lag %0d, STATUS %h", lag, after));
    end

    // FRAMING cleared by a write while it sets
    for (int lag = 0; lag < RACE_POINTS; lag++) begin
      queue_part_line(0, 0, line_index);
      wait_line(line_index);
      wait_cycles(20);
      race_point(lag, 1'b1, REG_STATUS, STATUS_FRAMING, data, ok);
      port_access(1'b0, REG_STATUS, 32'h0, after, ok);
      write_left[lag] = after[0];
    end

    // A write is served on the same core edge as a read raised at the same
    // moment, so FRAMING survives the clear exactly where the read missed it.
    for (int lag = 0; lag < RACE_POINTS; lag++) begin
      if (lag > 0 && read_saw[lag] && !read_saw[lag - 1])
        bench_fail($sformatf("STATUS reads not ordered with the line at lag %0d", lag));
      if (write_left[lag] !== !read_saw[lag])
        bench_fail($sformatf("lag %0d: read saw FRAMING %0d, but after the clearing write FRAMING is %0d",
                             lag, read_saw[lag], write_left[lag]));
    end
    if (read_saw[0] !== 1'b1 || read_saw[RACE_POINTS - 1] !== 1'b0)
      bench_fail("the STATUS race sweep did not cross the serving edge");

    // LINES read while DISCARDED counts
    port_access(1'b0, REG_LINES, 32'h0, data, ok);
    discarded = int'(data[31:16]);
    seen_old  = 0;
    seen_new  = 0;
    for (int lag = 0; lag < RACE_POINTS; lag++) begin
      race_point(lag, 1'b0, REG_LINES, 32'h0, data, ok);
      if (data === {16'(discarded + 1), 16'h0}) begin
        seen_new++;
        if (seen_old != 0)
          bench_fail($sformatf("LINES read new count at lag %0d after old ones", lag));
      end else if (data === {16'(discarded), 16'h0}) begin
        seen_old++;
      end else begin
        bench_fail($sformatf("LINES read %h while DISCARDED went from %0d", data, discarded));
      end
      discarded++;
      port_check(REG_LINES, {16'(discarded), 16'h0}, '1, "LINES after a race");
    end
    if (seen_old == 0 || seen_new == 0)
      bench_fail("the LINES race sweep did not cross the serving edge");
    seen_old = 0;
    foreach (read_saw[lag])
      seen_old += int'(read_saw[lag]);
    $display("race sweeps: STATUS read saw the new bit at %0d of %0d lags, LINES at %0d",
             seen_old, RACE_POINTS, seen_new);
  endtask

  task automatic run_regport();
    logic [31:0] data;
    bit          ok;

    // first access in the first reg_clk cycle after the release
    port_raise(1'b0, REG_GAIN, 32'h0);
    port_complete(data, ok);
    if (ok && data !== GAIN_RESET)
      bench_fail($sformatf("first GAIN read after power-up %h", data));

    // reset values
    port_check_id("reset value");
    port_check(REG_THRESHOLD, 32'h0,        '1, "reset value");
    port_check(REG_WINDOW,    WINDOW_RESET, '1, "reset value");
    port_check(REG_STATUS,    32'h0,        '1, "reset value");
    port_check(REG_LINES,     32'h0,        '1, "reset value");
    port_check(REG_REJECTS,   32'h0,        '1, "reset value");
    while (release_cycles < CLEAR_SETTLE)
      @(negedge clk);
    port_check(REG_CONTROL,   32'h0,        '1, "reset value");

    regport_access_types();
    give_up_check();
    regport_clear();
    give_up_check();
    regport_status();
    give_up_check();
    regport_races();
  endtask

  // ------------------------------------------------------------------------
  //  Run resets
  // ------------------------------------------------------------------------

  // The host either holds its request through a reset until it is
  // acknowledged, or, while reg_rst_n is low, drops it as a host in reset.
  task automatic sweep_host(input logic write, input logic [31:0] wdata, input bit drop_in_reset,
                            output bit acked, output logic [31:0] data);
    bit reached;
    int count;
    acked = 1'b0;
    data  = 'x;
    @(negedge reg_clk);
    if (drop_in_reset && reg_rst_n !== 1'b1)
      return;
    port_raise(write, REG_WINDOW, wdata);
    count = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        data  = reg_rdata;
        break;
      end
      if (drop_in_reset && reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (++count > PORT_LIMIT) begin
        bench_fail("reg_ack never rose for an access across a reset");
        reg_req = 1'b0;
        return;
      end
    end
    reg_req = 1'b0;
    port_wait(1'b0, reached);
  endtask

  // Measures one plain WINDOW access in clk cycles, from the falling
  // reg_clk edge before the request to the fall of reg_ack.
  task automatic transfer_cycles(output int cycles);
    logic [31:0] data;
    bit          ok;
    realtime     start;
    @(negedge reg_clk);
    start = $realtime;
    port_access(1'b0, REG_WINDOW, 32'h0, data, ok);
    cycles = int'($ceil(($realtime - start) / period_ns));
  endtask

  // Each point applies one reset for exactly the minimum length, its
  // assertion point moved by one clk cycle from before the request to
  // after the fall of reg_ack. A point counts as acknowledged when reg_ack
  // rose before the assertion.
  task automatic reset_sweep(input bit core, input logic write, input logic [31:0] gain,
                             input logic [31:0] threshold);
    logic [31:0] old_window, new_window, data, final_window, expected_gain, expected_threshold;
    bit          ok, acked, acked_before, drop;
    int          span, rises, counted_before, counted_written;
    string       what, kind, access;

    kind   = core ? "core" : "port";
    access = write ? "write" : "read";
    transfer_cycles(span);
    span = span + 8;
    counted_before  = 0;
    counted_written = 0;
    expected_gain      = core ? GAIN_RESET : gain;
    expected_threshold = core ? 32'h0 : threshold;
    for (int point = 1; point <= span; point++) begin
      what    = $sformatf("%s reset, %s, assertion %0d clk cycles after the setup edge",
                          kind, access, point);
      old_window = window_word(4 * point + (core ? 1 : 0) + (write ? 2 : 0));
      new_window = window_word(4 * point + 1000 + (core ? 1 : 0) + (write ? 2 : 0));
      drop    = !core && point % 2 == 1;
      port_write(REG_WINDOW, old_window);

      rises = ack_rises;
      acked_before = 1'b0;
      @(negedge reg_clk);
      fork
        sweep_host(write, new_window, drop, acked, data);
        begin
          repeat (point) @(negedge clk);
          acked_before = ack_rises != rises;
          if (core)
            rst_n = 1'b0;
          else
            reg_rst_n = 1'b0;
          #(reset_min_ns());
          if (core)
            rst_n = 1'b1;
          else
            reg_rst_n = 1'b1;
        end
      join
      if (acked_before)
        counted_before++;

      // handshake result
      if (!acked && (core || !drop)) begin
        bench_fail({what, ": access never acknowledged"});
        port_recover();
      end
      if (acked && !write) begin
        if (core && data !== (acked_before ? old_window : WINDOW_RESET))
          bench_fail($sformatf("%s: read %h, expected %h", what, data, acked_before ? old_window : WINDOW_RESET));
        if (!core && data !== old_window)
          bench_fail($sformatf("%s: read %h, expected %h", what, data, old_window));
      end

      // the next access also looks for a stale acknowledge
      port_check(REG_GAIN, expected_gain, '1, what);
      if (write)
        port_check(REG_THRESHOLD, expected_threshold, '1, what);
      port_access(1'b0, REG_WINDOW, 32'h0, final_window, ok);
      if (!write) begin
        if (final_window !== (core ? WINDOW_RESET : old_window))
          bench_fail($sformatf("%s: WINDOW %h after a read", what, final_window));
      end else if (core) begin
        if (final_window !== (acked_before ? WINDOW_RESET : new_window))
          bench_fail($sformatf("%s: WINDOW %h, expected %h", what, final_window,
                               acked_before ? WINDOW_RESET : new_window));
      end else if (!drop || acked_before) begin
        if (final_window !== new_window)
          bench_fail($sformatf("%s: WINDOW %h, expected %h", what, final_window, new_window));
      end else if (final_window !== old_window && final_window !== new_window) begin
        bench_fail($sformatf("%s: WINDOW %h is neither %h nor %h", what, final_window, old_window, new_window));
      end
      if (write && final_window === new_window)
        counted_written++;
      give_up_check();
    end
    what = "";
    if (write)
      what = $sformatf(", %0d left the new value", counted_written);
    $display("sweep %s reset %s: %0d points over %0d clk cycles, %0d acknowledged before the reset%s",
             kind, access, span, span - 8, counted_before, what);
  endtask

  task automatic resets_first_after_powerup();
    logic [31:0] data;
    bit          ok;
    int          index;

    // a register access and a waiting beat, both at once after the release
    queue_line(0, index);
    port_raise(1'b0, REG_WINDOW, 32'h0);
    port_complete(data, ok);
    if (ok && data !== WINDOW_RESET)
      bench_fail($sformatf("first WINDOW read after power-up %h", data));
    port_check(REG_GAIN, GAIN_RESET, '1, "first accesses after power-up");
    wait_line(index);
    check_first_beat("power-up");

    // no frame_start yet, so the line had no sector
    wait_cycles(20);
    port_check(REG_LINES,   32'h0001_0000,   '1, "no-sector line after power-up");
    port_check(REG_STATUS,  STATUS_NOSECTOR, '1, "no-sector line after power-up");
    port_check(REG_REJECTS, 32'h0,           '1, "no-sector line after power-up");

    // a frame_start, then a line into the cleared table
    pulse_frame_start();
    expect_fresh_line(0, 0);
    queue_line(0, index);
    wait_corrections(0);
    port_check(REG_LINES,   32'h0001_0001,        '1, "first processed line");
    port_check(REG_REJECTS, 32'(fresh_rejects(0)), '1, "first processed line");
  endtask

  task automatic resets_port_mid_line();
    logic [31:0] data;
    bit          ok;
    int          index;

    // reg_rst_n alone during a line and a GAIN read, the request held
    expect_fresh_line(1, 1);
    queue_line(1, index);
    wait_beats(index, 300);
    @(negedge reg_clk);
    port_raise(1'b0, REG_GAIN, 32'h0);
    wait_cycles(2);
    reg_rst_n = 1'b0;
    #(reset_min_ns());
    reg_rst_n = 1'b1;
    port_complete(data, ok);
    if (ok && data !== GAIN_RESET)
      bench_fail($sformatf("GAIN read across reg_rst_n gave %h", data));

    // the line goes on untouched
    wait_corrections(0);
    port_check(REG_LINES,   32'h0001_0002, '1, "line across reg_rst_n");
    port_check(REG_REJECTS, 32'(fresh_rejects(0) + fresh_rejects(1)), '1, "line across reg_rst_n");
    port_check(REG_STATUS,  STATUS_NOSECTOR, '1, "line across reg_rst_n");
    port_check(REG_GAIN,    GAIN_RESET, '1, "line across reg_rst_n");
  endtask

  task automatic resets_core_mid_frame();
    logic [31:0] data;
    logic [31:0] new_window;
    bit          ok;
    int          index;

    // rst_n alone during the third line of a frame, a WINDOW write raised
    new_window = window_word(77);
    queue_line(2, index);
    wait_beats(index, 300);
    @(negedge reg_clk);
    port_raise(1'b1, REG_WINDOW, new_window);
    wait_cycles(1);
    if (reg_ack !== 1'b0)
      bench_fail("WINDOW write acknowledged before rst_n, so the held case is not reached");
    rst_n = 1'b0;
    #(reset_min_ns());
    rst_n = 1'b1;
    port_complete(data, ok);
    if (!ok)
      bench_fail("WINDOW write held across rst_n was never acknowledged");

    // the rest of the line and one more line, both without a sector
    wait_line(index);
    check_first_beat("rst_n during a line");
    queue_line(3, index);
    wait_line(index);
    wait_cycles(20);
    port_check(REG_WINDOW,  new_window,      '1, "write held across rst_n");
    port_check(REG_GAIN,    GAIN_RESET,      '1, "rst_n during a frame");
    port_check(REG_LINES,   32'h0002_0000,   '1, "rst_n during a frame");
    port_check(REG_STATUS,  STATUS_FRAMING | STATUS_NOSECTOR, '1, "rst_n during a frame");
    port_check(REG_REJECTS, 32'h0,           '1, "rst_n during a frame");
    port_write(REG_STATUS, STATUS_FRAMING | STATUS_NOSECTOR);
    port_check(REG_STATUS, 32'h0, '1, "STATUS cleared");
    port_write(REG_WINDOW, WINDOW_RESET);

    // the next frame starts from a cleared table
    pulse_frame_start();
    expect_fresh_line(2, 0);
    queue_line(2, index);
    wait_corrections(0);
    port_check(REG_LINES,   32'h0002_0001, '1, "frame after rst_n");
    port_check(REG_REJECTS, 32'(fresh_rejects(2)), '1, "frame after rst_n");
  endtask

  task automatic resets_both_in_update();
    logic [31:0] data;
    bit          ok;
    int          index;

    // both resets together while corrections stream
    expect_fresh_line(3, 1);
    queue_line(3, index);
    wait_beats(index, 1);
    port_write(REG_THRESHOLD, 32'h0000_0123);
    wait_corrections(10);
    @(negedge reg_clk);
    port_raise(1'b0, REG_THRESHOLD, 32'h0);
    wait_cycles(1);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    drop_expected();
    #(reset_min_ns());
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    port_complete(data, ok);
    if (ok && data !== 32'h0)
      bench_fail($sformatf("THRESHOLD read across both resets gave %h", data));
    while (release_cycles < CLEAR_SETTLE)
      @(negedge clk);
    check_reset_values("both resets during a correction stream");

    // the datapath starts again from a cleared table
    pulse_frame_start();
    expect_fresh_line(3, 0);
    queue_line(3, index);
    wait_corrections(0);
    port_check(REG_LINES,   32'h0000_0001, '1, "line after both resets");
    port_check(REG_REJECTS, 32'(fresh_rejects(3)), '1, "line after both resets");
  endtask

  // rst_n in the middle of a correlation, SCAN_RESET cycles after the last
  // beat, which falls while the peak pickers scan the sums of slot 19
  task automatic resets_core_in_correlation();
    int index;

    pulse_frame_start();
    expect_fresh_line(0, 0);
    queue_line(0, index);
    wait_line(index);
    while (cycle < last_beat_cycle[index] + SCAN_RESET)
      @(negedge clk);
    rst_n = 1'b0;
    drop_expected();
    #(reset_min_ns());
    rst_n = 1'b1;
    while (release_cycles < CLEAR_SETTLE)
      @(negedge clk);
    check_reset_values("rst_n during a correlation");

    // no corrections of the lost line, then a line into the cleared table
    pulse_frame_start();
    expect_fresh_line(1, 0);
    queue_line(1, index);
    wait_corrections(0);
    port_check(REG_LINES,   32'h0000_0001, '1, "line after rst_n during a correlation");
    port_check(REG_REJECTS, 32'(fresh_rejects(1)), '1, "line after rst_n during a correlation");
  endtask

  // Random register writes, reads, frame starts, CLEAR writes and short
  // lines, then both resets in the given order with a read in flight.
  task automatic resets_random_state(input int order, input int operations);
    logic [31:0] shadow_gain, shadow_threshold, shadow_window;
    logic [31:0] value, data;
    logic [7:0]  addr;
    bit          ok;
    int          index, lines_before, discarded;

    shadow_gain      = GAIN_RESET;
    shadow_threshold = 32'h0;
    shadow_window    = WINDOW_RESET;
    for (int step = 0; step < operations; step++) begin
      value = random_next();
      case (value[3:0])
        0, 1, 2, 3: begin
          data = random_next();
          case (value[5:4])
            0: begin addr = REG_GAIN;      shadow_gain      = data & 32'h1FF;     end
            1: begin addr = REG_THRESHOLD; shadow_threshold = data & 32'hFF_FFFF; end
            2: begin addr = REG_WINDOW;    shadow_window    = window_clamped(data); end
            default: addr = unmapped_addresses[value[12:8] % 19];
          endcase
          port_write(addr, data);
        end
        4, 5, 6: begin
          case (value[5:4])
            0: port_check(REG_GAIN,      shadow_gain,      '1, "random traffic");
            1: port_check(REG_THRESHOLD, shadow_threshold, '1, "random traffic");
            2: port_check(REG_WINDOW,    shadow_window,    '1, "random traffic");
            default: port_check(unmapped_addresses[value[12:8] % 19], 32'h0, '1, "random traffic");
          endcase
        end
        7: port_write(REG_STATUS, random_next());
        8: port_check(REG_STATUS, 32'h0, 32'hFFFF_FFF0, "random traffic");
        9: port_write(REG_CONTROL, {31'h0, value[20]});
        10, 11: pulse_frame_start();
        default: queue_part_line(int'(value[9:8]), int'(value[16:12]), index);
      endcase
    end

    // the resets, in the given order, with a read of ID in flight
    @(negedge reg_clk);
    port_raise(1'b0, REG_ID, 32'h0);
    repeat (int'(value[25:24])) @(negedge clk);
    case (order)
      0: begin
        rst_n = 1'b0;
        lines_before = lines_done;
        wait_cycles(3);
        reg_rst_n = 1'b0;
        #(reset_min_ns());
        rst_n = 1'b1;
        wait_cycles(3);
        reg_rst_n = 1'b1;
      end
      1: begin
        reg_rst_n = 1'b0;
        wait_cycles(5);
        rst_n = 1'b0;
        lines_before = lines_done;
        #(reset_min_ns());
        rst_n = 1'b1;
        wait_cycles(2);
        reg_rst_n = 1'b1;
      end
      default: begin
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        lines_before = lines_done;
        #(reset_min_ns());
        reg_rst_n = 1'b1;
        wait_cycles(7);
        rst_n = 1'b1;
      end
    endcase
    port_complete(data, ok);
    if (ok && (data & ID_FIXED_MASK) !== ID_FIXED)
      bench_fail($sformatf("ID read across the resets gave %h", data));

    // lines that ended after the reset were no-sector lines
    wait_lines_idle();
    while (release_cycles < CLEAR_SETTLE)
      @(negedge clk);
    wait_cycles(20);
    discarded = lines_done - lines_before;
    $display("reset order %0d after random traffic: %0d lines ended after the assertion", order, discarded);
    check_registers(GAIN_RESET, 32'h0, WINDOW_RESET,
                    discarded != 0 ? STATUS_FRAMING | STATUS_NOSECTOR : 32'h0,
                    {16'(discarded), 16'h0}, 32'h0,
                    $sformatf("reset order %0d after random traffic", order));
  endtask

  // A frame_start stored before rst_n is lost with the sector.
  task automatic resets_pending_frame_start();
    int index;
    port_write(REG_STATUS, 32'hF);
    pulse_frame_start();
    wait_cycles(3);
    rst_n = 1'b0;
    #(reset_min_ns());
    rst_n = 1'b1;
    queue_part_line(1, 0, index);
    wait_line(index);
    check_first_beat("one-beat line after rst_n");
    wait_cycles(20);
    port_check(REG_STATUS, STATUS_FRAMING | STATUS_NOSECTOR, '1, "frame_start before rst_n");
    port_check(REG_LINES,  32'h0001_0000, '1, "frame_start before rst_n");
  endtask

  task automatic run_resets();
    resets_first_after_powerup();
    give_up_check();
    resets_port_mid_line();
    give_up_check();
    resets_core_mid_frame();
    give_up_check();
    resets_both_in_update();
    give_up_check();
    resets_core_in_correlation();
    give_up_check();
    for (int round = 0; round < 6; round++)
      resets_random_state(round % 3, 40);
    resets_pending_frame_start();
    give_up_check();

    // every reset alone across a read and a write
    reset_sweep(1'b1, 1'b0, GAIN_RESET, 32'h0);
    reset_sweep(1'b1, 1'b1, GAIN_RESET, 32'h0);
    port_write(REG_GAIN, 32'h0000_01A5);
    port_write(REG_THRESHOLD, 32'h003C_5A69);
    reset_sweep(1'b0, 1'b0, 32'h0000_01A5, 32'h003C_5A69);
    reset_sweep(1'b0, 1'b1, 32'h0000_01A5, 32'h003C_5A69);
  endtask

  // ------------------------------------------------------------------------
  //  Run selection
  // ------------------------------------------------------------------------

  initial begin : resets_runs
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "";
    if (name == "resets" || name == "regport") begin
      extra_test_claimed = 1'b1;
      wait (powerup_done);
      if (name == "resets")
        run_resets();
      else
        run_regport();
      bench_finish();
    end
  end
