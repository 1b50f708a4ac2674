// ==========================================================================
//  pac_regport_reset_tb.sv : core reset at register port handshake edges
// ==========================================================================

`timescale 1ns/1ps

module pac_regport_reset_tb;

  // ------------------------------------------------------------------------
  //  Constants
  // ------------------------------------------------------------------------

  localparam real        CLK_HALF_NS    = 5.0;
  localparam real        REG_HALF_NS    = 20.0;
  localparam real        SKEW_NS        = 0.1;
  localparam real        SAMPLE_NS      = 0.01;
  localparam real        MIX_NS         = 0.08;
  localparam real        READ_BACK_NS   = 0.01;
  localparam real        RESET_NS       = 320.0;
  localparam int         RESET_CYCLES   = 5;
  localparam int         ACK_LIMIT      = 40;
  localparam int         EDGES          = 10;
  localparam int         MIXES          = 10;
  localparam int         PHASE_COUNT    = 7;
  localparam int         TRIALS         = 2 * EDGES * PHASE_COUNT * MIXES;
  localparam int         TRIAL_CYCLES   = 200;
  localparam int         REPORT_LIMIT   = 400;

  localparam logic [7:0] ADDR_GAIN      = 8'h08;
  localparam logic [8:0] GAIN_RESET     = 9'h080;
  localparam logic [8:0] GAIN_FIRST     = 9'h111;
  localparam logic [8:0] GAIN_TESTED    = 9'h155;
  localparam logic [8:0] GAIN_LAST      = 9'h0AB;

  // clk rising edge after each reg_clk rising edge, in ns. The first two put
  // a clk edge inside the window, one on each side of the reg_clk edge.
  localparam real        PHASES [PHASE_COUNT] = '{0.05, 9.95, 1.7, 3.3, 5.0, 6.6, 8.2};

  localparam string      CHECKS [4]     = '{"ack_in_reset", "read_value", "write_lost", "no_ack"};
  localparam string      ACCESSES [2]   = '{"read", "write"};
  localparam string      EDGE_KINDS [3] = '{"start", "answer", "done"};

  // ------------------------------------------------------------------------
  //  Two copies of the block
  // ------------------------------------------------------------------------

  // Both copies take the same clocks and host. rst_n falls in u_early just
  // before the window's reg_clk edge and in u_late just after it. Only
  // u_early drives the host and is checked.
  logic        clk         = 1'b0;
  logic        reg_clk     = 1'b0;
  logic        rst_n_early = 1'b0;
  logic        rst_n_late  = 1'b0;
  logic        reg_rst_n   = 1'b0;
  logic        reg_req     = 1'b0;
  logic        reg_write   = 1'b0;
  logic [7:0]  reg_addr    = 8'h00;
  logic [31:0] reg_wdata   = 32'h0;
  wire  [31:0] reg_rdata;
  wire         reg_ack;

  pac u_early (
    .clk           (clk),
    .rst_n         (rst_n_early),
    .s_axis_tdata  (96'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .corr_data     (),
    .corr_sector   (),
    .corr_last     (),
    .corr_valid    (),
    .corr_ready    (1'b1),
    .frame_start   (1'b0),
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
    .scan_in       (14'h0),
    .scan_out      ()
  );

  pac u_late (
    .clk           (clk),
    .rst_n         (rst_n_late),
    .s_axis_tdata  (96'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .corr_data     (),
    .corr_sector   (),
    .corr_last     (),
    .corr_valid    (),
    .corr_ready    (1'b1),
    .frame_start   (1'b0),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (),
    .reg_ack       (),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (14'h0),
    .scan_out      ()
  );

  // ------------------------------------------------------------------------
  //  Clocks
  // ------------------------------------------------------------------------

  // reg_clk rises at 20 ns plus whole periods, so a clk phase is an offset
  // from a multiple of 10 ns. A new phase stretches one low half of clk,
  // which is only done with both resets asserted.
  real     clk_phase   = PHASES[0];
  real     clk_stretch = 0.0;
  realtime clk_rise_time = -1.0;

  initial forever #(REG_HALF_NS) reg_clk = ~reg_clk;

  initial begin
    #(clk_phase);
    forever begin
      clk = 1'b1;
      #(CLK_HALF_NS);
      clk = 1'b0;
      #(CLK_HALF_NS);
      if (clk_stretch > 0.0) begin
        #(clk_stretch);
        clk_stretch = 0.0;
      end
    end
  end

  always @(posedge clk)
    clk_rise_time = $realtime;

  task automatic set_clk_phase(input real phase);
    real shift;
    shift = phase - clk_phase;
    if (shift < 0.0)
      shift += 2.0 * CLK_HALF_NS;
    clk_stretch = shift;
    clk_phase   = phase;
  endtask

  // ------------------------------------------------------------------------
  //  Trial state and failures
  // ------------------------------------------------------------------------

  int      trial          = 0;
  string   trial_name     = "";
  bit      access_started = 1'b0;
  bit      reset_started  = 1'b0;
  realtime window_edge    = -1.0;
  realtime reset_time     = -1.0;
  realtime release_time   = -1.0;
  realtime ack_rise_time  = -1.0;

  int      error_count    = 0;
  int      trial_errors   = 0;
  int      failed_trials  = 0;
  string   first_check    = "";
  int      first_counts [string];

  function automatic void fail(input string check, input string why);
    error_count++;
    trial_errors++;
    if (first_check == "")
      first_check = check;
    if (error_count <= REPORT_LIMIT)
      $display("regport-reset: %s: trial %0d (%s): %s (%0.2f ns)", check, trial, trial_name, why, $realtime);
    $error("%s: trial %0d: %s", check, trial, why);
  endfunction

  function automatic void bench_fault(input string why);
    error_count++;
    $display("regport-reset: bench: trial %0d (%s): %s (%0.2f ns)", trial, trial_name, why, $realtime);
    $error("bench: trial %0d: %s", trial, why);
  endfunction

  // ------------------------------------------------------------------------
  //  GAIN history
  // ------------------------------------------------------------------------

  realtime    gain_times  [$];
  logic [8:0] gain_values [$];

  always @(u_early.u_regs.gain_reg) begin
    gain_times.push_back($realtime);
    gain_values.push_back(u_early.u_regs.gain_reg);
  end

  function automatic void restart_history();
    gain_times.delete();
    gain_values.delete();
    gain_times.push_back($realtime);
    gain_values.push_back(u_early.u_regs.gain_reg);
  endfunction

  // whether GAIN held value at some time from start to finish, both included
  function automatic bit gain_held(input logic [8:0] value, input realtime start, input realtime finish);
    logic [8:0] current;
    current = 'x;
    foreach (gain_times[index]) begin
      if (gain_times[index] <= start)
        current = gain_values[index];
      else if (gain_times[index] <= finish && gain_values[index] === value)
        return 1'b1;
    end
    return current === value;
  endfunction

  function automatic string gain_list(input realtime start, input realtime finish);
    string text;
    logic [8:0] current;
    text = "";
    current = 'x;
    foreach (gain_times[index]) begin
      if (gain_times[index] <= start)
        current = gain_values[index];
      else if (gain_times[index] <= finish)
        text = $sformatf("%s 0x%03h", text, gain_values[index]);
    end
    return $sformatf("0x%03h%s", current, text);
  endfunction

  // The span in which an acknowledged access must have met GAIN. One
  // answered after the release of rst_n was held, so it counts from the
  // release. Any other counts from its request to the assertion of rst_n.
  task automatic access_span(input realtime request_time, output realtime start, output realtime finish);
    if (release_time >= 0.0 && ack_rise_time >= release_time) begin
      start  = release_time;
      finish = ack_rise_time;
    end else begin
      start  = request_time;
      finish = ack_rise_time;
      if (reset_time >= 0.0 && reset_time <= ack_rise_time)
        finish = reset_time - 0.001;
    end
  endtask

  // ------------------------------------------------------------------------
  //  reg_ack in reset
  // ------------------------------------------------------------------------

  // The flops of u_early take the late copy's values MIX_NS after the
  // window's edge, so a rise there stands for one on that edge.
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (reg_rst_n !== 1'b1)
      fail("ack_in_reset", "reg_ack rose with reg_rst_n low");
    else if (rst_n_early !== 1'b1
             && !(window_edge >= 0.0 && $realtime >= window_edge && $realtime <= window_edge + SKEW_NS))
      fail("ack_in_reset", $sformatf("reg_ack rose with rst_n low, outside the edge at %0.2f ns", window_edge));
  end

  // ------------------------------------------------------------------------
  //  Host
  // ------------------------------------------------------------------------

  // Cycles in either reset are not counted, so a held access gets
  // ACK_LIMIT cycles after the release.
  task automatic wait_ack(input logic level, output bit seen);
    int count;
    count = 0;
    seen  = 1'b0;
    while (count <= ACK_LIMIT) begin
      @(negedge reg_clk);
      if (reg_ack === level) begin
        seen = 1'b1;
        return;
      end
      if (rst_n_early === 1'b1 && reg_rst_n === 1'b1)
        count++;
    end
  endtask

  // four-phase access to GAIN
  task automatic host_access(input bit write, input logic [8:0] value, output logic [31:0] data, output bit ok);
    realtime request_time;
    realtime start;
    realtime finish;
    bit      seen;

    // request
    @(negedge reg_clk);
    reg_write      = write;
    reg_addr       = ADDR_GAIN;
    reg_wdata      = write ? {23'd0, value} : 32'h0;
    reg_req        = 1'b1;
    request_time   = $realtime;
    access_started = 1'b1;

    wait_ack(1'b1, seen);
    ok = seen;
    if (!seen) begin
      fail("no_ack", $sformatf("no acknowledge of the %s within %0d reg_clk cycles outside reset",
                               write ? "write" : "read", ACK_LIMIT));
      reg_req = 1'b0;
      return;
    end

    // read data and performed write
    data = reg_rdata;
    access_span(request_time, start, finish);
    if (!write && (data[31:9] !== 23'd0 || !gain_held(data[8:0], start, finish)))
      fail("read_value", $sformatf("read returned 0x%08h, GAIN held %s from %0.2f to %0.2f ns",
                                   data, gain_list(start, finish), start, finish));
    if (write && !gain_held(value, start, finish))
      fail("write_lost", $sformatf("write of 0x%03h acknowledged, GAIN held %s from %0.2f to %0.2f ns",
                                   value, gain_list(start, finish), start, finish));

    // release
    reg_req = 1'b0;
    wait_ack(1'b0, seen);
    if (!seen) begin
      fail("no_ack", $sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_LIMIT));
      ok = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------------
  //  Mixing the copies
  // ------------------------------------------------------------------------

  // mix 0 keeps every flop of u_early (rst_n before the edge), mix 1 takes
  // every flop of u_late (rst_n after it), and the others draw each bit.
  function automatic logic [31:0] draw_mask(input int mix);
    if (mix == 0)
      return 32'h0;
    if (mix == 1)
      return 32'hffff_ffff;
    return $urandom;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] early, input logic [31:0] late, input logic [31:0] mask);
    return (early & ~mask) | (late & mask);
  endfunction

  int differed_trials = 0;

  // Flops that a reset holds in u_early keep their value, and rdata_reg is
  // taken only after a clk edge between the two assertions. Each deposit is
  // read back, so that a simulator that drops one is caught.
  task automatic mix_copies(input int mix, input bit clk_edge_in_window);
    logic        port_ready;
    logic        req_level;
    logic        ack_out;
    logic        hold_write;
    logic [7:0]  hold_addr;
    logic [31:0] hold_wdata;
    logic [31:0] hold_rdata;
    logic        stage1;
    logic        stage2;
    logic [31:0] rdata_reg;
    bit          port_free;
    bit          sync_free;

    // copies apart after the edge
    if ({u_early.u_regport.port_ready, u_early.u_regport.req_level, u_early.u_regport.ack_out,
         u_early.u_regport.hold_write, u_early.u_regport.hold_addr, u_early.u_regport.hold_wdata,
         u_early.u_regport.hold_rdata}
        !== {u_late.u_regport.port_ready, u_late.u_regport.req_level, u_late.u_regport.ack_out,
             u_late.u_regport.hold_write, u_late.u_regport.hold_addr, u_late.u_regport.hold_wdata,
             u_late.u_regport.hold_rdata})
      differed_trials++;

    // bit by bit
    port_free  = u_early.u_regport.rst_reg_n === 1'b1;
    sync_free  = u_early.u_regport.u_ack_sync.rst_n === 1'b1;

    port_ready = merge(u_early.u_regport.port_ready, u_late.u_regport.port_ready, draw_mask(mix));
    req_level  = merge(u_early.u_regport.req_level,  u_late.u_regport.req_level,  draw_mask(mix));
    ack_out    = merge(u_early.u_regport.ack_out,    u_late.u_regport.ack_out,    draw_mask(mix));
    hold_write = merge(u_early.u_regport.hold_write, u_late.u_regport.hold_write, draw_mask(mix));
    hold_addr  = merge(u_early.u_regport.hold_addr,  u_late.u_regport.hold_addr,  draw_mask(mix));
    hold_wdata = merge(u_early.u_regport.hold_wdata, u_late.u_regport.hold_wdata, draw_mask(mix));
    hold_rdata = merge(u_early.u_regport.hold_rdata, u_late.u_regport.hold_rdata, draw_mask(mix));
    stage1     = merge(u_early.u_regport.u_ack_sync.stage1, u_late.u_regport.u_ack_sync.stage1, draw_mask(mix));
    stage2     = merge(u_early.u_regport.u_ack_sync.stage2, u_late.u_regport.u_ack_sync.stage2, draw_mask(mix));
    rdata_reg  = merge(u_early.u_regs.rdata_reg,  u_late.u_regs.rdata_reg,  draw_mask(mix));

    // flops held in reset
    if (!port_free) begin
      port_ready = u_early.u_regport.port_ready;
      req_level  = u_early.u_regport.req_level;
      ack_out    = u_early.u_regport.ack_out;
    end
    if (!sync_free) begin
      stage1 = u_early.u_regport.u_ack_sync.stage1;
      stage2 = u_early.u_regport.u_ack_sync.stage2;
    end
    if (!clk_edge_in_window)
      rdata_reg = u_early.u_regs.rdata_reg;

    // deposit
    u_early.u_regport.port_ready        = port_ready;
    u_early.u_regport.req_level         = req_level;
    u_early.u_regport.ack_out           = ack_out;
    u_early.u_regport.hold_write        = hold_write;
    u_early.u_regport.hold_addr         = hold_addr;
    u_early.u_regport.hold_wdata        = hold_wdata;
    u_early.u_regport.hold_rdata        = hold_rdata;
    u_early.u_regport.u_ack_sync.stage1 = stage1;
    u_early.u_regport.u_ack_sync.stage2 = stage2;
    u_early.u_regs.rdata_reg            = rdata_reg;

    // read back
    #(READ_BACK_NS);
    if ({u_early.u_regport.port_ready, u_early.u_regport.req_level, u_early.u_regport.ack_out,
         u_early.u_regport.hold_write, u_early.u_regport.hold_addr, u_early.u_regport.hold_wdata,
         u_early.u_regport.hold_rdata, u_early.u_regport.u_ack_sync.stage1,
         u_early.u_regport.u_ack_sync.stage2, u_early.u_regs.rdata_reg}
        !== {port_ready, req_level, ack_out, hold_write, hold_addr, hold_wdata, hold_rdata,
             stage1, stage2, rdata_reg})
      bench_fault("the simulator did not keep a deposited flop value");
  endtask

  // copies equal before the window
  task automatic compare_copies();
    if (u_early.u_regport.port_ready !== u_late.u_regport.port_ready
        || u_early.u_regport.req_level !== u_late.u_regport.req_level
        || u_early.u_regport.ack_out !== u_late.u_regport.ack_out
        || u_early.u_regport.hold_write !== u_late.u_regport.hold_write
        || u_early.u_regport.hold_addr !== u_late.u_regport.hold_addr
        || u_early.u_regport.hold_wdata !== u_late.u_regport.hold_wdata
        || u_early.u_regport.hold_rdata !== u_late.u_regport.hold_rdata
        || u_early.u_regport.u_ack_sync.stage1 !== u_late.u_regport.u_ack_sync.stage1
        || u_early.u_regport.u_ack_sync.stage2 !== u_late.u_regport.u_ack_sync.stage2
        || u_early.u_regs.rdata_reg !== u_late.u_regs.rdata_reg
        || u_early.u_regs.gain_reg !== u_late.u_regs.gain_reg)
      bench_fault("the copies differ before the access under test");
  endtask

  // ------------------------------------------------------------------------
  //  Reset window
  // ------------------------------------------------------------------------

  // handshake edges in the window
  int edge_counts  [2][3];
  int edge_numbers [2][3];

  function automatic void count_edge(input bit write, input int kind, input int edge_index);
    edge_counts[write][kind]++;
    edge_numbers[write][kind] |= 1 << edge_index;
  endfunction

  task automatic reset_window(input bit write, input int edge_index, input realtime edge_time, input int mix);
    logic req_before;
    logic ack_before;
    bit   clk_edge_in_window;

    // rst_n in u_early
    #(edge_time - SKEW_NS - $realtime);
    window_edge   = edge_time;
    rst_n_early   = 1'b0;
    reset_time    = $realtime;
    reset_started = 1'b1;

    // handshake edge, from u_late out of reset
    #(SKEW_NS - SAMPLE_NS);
    req_before = u_late.u_regport.req_level;
    ack_before = u_late.u_regport.ack_out;
    #(SAMPLE_NS + MIX_NS);
    if (req_before === 1'b0 && u_late.u_regport.req_level === 1'b1)
      count_edge(write, 0, edge_index);
    if (req_before === 1'b1 && u_late.u_regport.req_level === 1'b0)
      count_edge(write, 1, edge_index);
    if (ack_before === 1'b1 && u_late.u_regport.ack_out === 1'b0)
      count_edge(write, 2, edge_index);

    // mix, then rst_n in u_late
    clk_edge_in_window = clk_rise_time > edge_time - SKEW_NS;
    mix_copies(mix, clk_edge_in_window);

    #(SKEW_NS - MIX_NS - READ_BACK_NS);
    rst_n_late = 1'b0;

    // release
    #(reset_time + RESET_NS - $realtime);
    rst_n_early  = 1'b1;
    rst_n_late   = 1'b1;
    release_time = $realtime;
  endtask

  // ------------------------------------------------------------------------
  //  Trial
  // ------------------------------------------------------------------------

  task automatic run_trial(input bit write, input int edge_index, input int phase_index, input int mix);
    logic [31:0] data;
    bit          ok;

    trial++;
    trial_name = $sformatf("%s, edge %0d, clk phase %0.2f ns, mix %0d",
                           write ? "write" : "read", edge_index, PHASES[phase_index], mix);
    trial_errors   = 0;
    first_check    = "";
    access_started = 1'b0;
    reset_started  = 1'b0;
    window_edge    = -1.0;
    reset_time     = -1.0;
    release_time   = -1.0;

    // both resets, with the new clk phase
    @(negedge reg_clk);
    rst_n_early = 1'b0;
    rst_n_late  = 1'b0;
    reg_rst_n   = 1'b0;
    reg_req     = 1'b0;
    set_clk_phase(PHASES[phase_index]);
    repeat (RESET_CYCLES) @(negedge reg_clk);
    rst_n_early = 1'b1;
    rst_n_late  = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    restart_history();
    if (u_early.u_regs.gain_reg !== GAIN_RESET)
      bench_fault($sformatf("GAIN is 0x%03h after both resets", u_early.u_regs.gain_reg));

    // first write
    host_access(1'b1, GAIN_FIRST, data, ok);
    if (ok) begin
      compare_copies();

      // access under test, rst_n near edge edge_index after its request
      access_started = 1'b0;
      fork
        begin
          host_access(write, GAIN_TESTED, data, ok);
          wait (reset_started);
          if (ok)
            host_access(1'b1, GAIN_LAST, data, ok);
          if (ok) begin
            host_access(1'b0, 9'h0, data, ok);
            if (ok && data !== {23'd0, GAIN_LAST})
              fail("write_lost", $sformatf("GAIN read back 0x%08h after the write of 0x%03h", data, GAIN_LAST));
          end
        end
        begin
          wait (access_started);
          reset_window(write, edge_index, $realtime + REG_HALF_NS + 2.0 * REG_HALF_NS * edge_index, mix);
        end
      join
    end

    // first failed check
    if (trial_errors != 0) begin
      failed_trials++;
      if (!first_counts.exists(first_check))
        first_counts[first_check] = 0;
      first_counts[first_check]++;
    end
  endtask

  // ------------------------------------------------------------------------
  //  Run
  // ------------------------------------------------------------------------

  initial begin : run
    string text;

    repeat (RESET_CYCLES) @(negedge reg_clk);

    for (int access = 0; access < 2; access++)
      for (int edge_index = 0; edge_index < EDGES; edge_index++)
        for (int phase_index = 0; phase_index < PHASE_COUNT; phase_index++)
          for (int mix = 0; mix < MIXES; mix++)
            run_trial(access == 1, edge_index, phase_index, mix);

    // edges met
    text = "";
    foreach (edge_counts[access, kind]) begin
      if (edge_counts[access][kind] == 0)
        bench_fault($sformatf("the window never met the %s edge of a %s", EDGE_KINDS[kind], ACCESSES[access]));
      text = $sformatf("%s, %s %s %0d (edge", text, ACCESSES[access], EDGE_KINDS[kind],
                       edge_counts[access][kind]);
      for (int edge_index = 0; edge_index < EDGES; edge_index++)
        if (edge_numbers[access][kind][edge_index])
          text = $sformatf("%s %0d", text, edge_index);
      text = {text, ")"};
    end

    // summary
    $display("regport-reset: %0d trials, the copies differed after the window's edge in %0d", trial, differed_trials);
    $display("regport-reset: trials with the window on each handshake edge: %s", text.substr(2, text.len() - 1));
    if (failed_trials != 0) begin
      text = "";
      foreach (CHECKS[index])
        if (first_counts.exists(CHECKS[index]))
          text = $sformatf("%s, %s %0d", text, CHECKS[index], first_counts[CHECKS[index]]);
      $display("regport-reset: %0d trials failed, by first failed check%s", failed_trials, text);
    end
    if (error_count == 0) begin
      $display("regport-reset: PASS");
      $finish;
    end else begin
      $display("regport-reset: FAIL, %0d errors in %0d trials", error_count, failed_trials);
      $fatal(1, "regport-reset: FAIL");
    end
  end

  initial begin : watchdog
    repeat (TRIALS * TRIAL_CYCLES) @(posedge reg_clk);
    $display("regport-reset: watchdog: still running after %0d reg_clk cycles, in trial %0d (%s)",
             TRIALS * TRIAL_CYCLES, trial, trial_name);
    $display("regport-reset: FAIL");
    $fatal(1, "regport-reset: watchdog");
  end

endmodule
