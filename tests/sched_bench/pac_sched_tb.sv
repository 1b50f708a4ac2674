// ==========================================================================
//  pac_sched_tb.sv : lane phase of the scheduler at its ports
// ==========================================================================

`timescale 1ns/1ps

module pac_sched_tb;

  // ------------------------------------------------------------------------
  //  Constants
  // ------------------------------------------------------------------------

  localparam int  LANES           = 5;
  localparam real CLK_HALF_NS     = 5.0;
  localparam int  JOB_LIMIT       = 4000;
  localparam int  WATCHDOG_CYCLES = 40000;
  localparam int  JOBS            = 8;

  // idle cycles after each job, 0 starting the next in the cycle after busy falls
  localparam int  GAPS [JOBS]     = '{0, 1, 2, 5, 40, 0, 3, 17};

  // ------------------------------------------------------------------------
  //  Scheduler
  // ------------------------------------------------------------------------

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 start = 1'b0;
  logic [27:0]          window;
  wire                  gclk;
  wire                  busy;
  wire                  reads_done;
  wire  [7:0]           rd_en;
  wire  [71:0]          rd_addr;
  wire  [LANES-1:0]     lane_phase;
  wire  [LANES-1:0]     lane_odd;
  wire  [3*LANES-1:0]   ref_bank;
  wire  [3*LANES-1:0]   lag_bank;
  wire  [LANES-1:0]     in_shift;
  wire  [LANES-1:0]     in_mac;
  wire  [LANES-1:0]     in_first;
  wire  [LANES-1:0]     in_last;
  wire  [6*LANES-1:0]   in_pair;
  wire  [2*LANES-1:0]   in_window;

  pac_sched #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .gclk       (gclk),
    .rst_n      (rst_n),
    .start      (start),
    .window     (window),
    .busy       (busy),
    .reads_done (reads_done),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .lane_phase (lane_phase),
    .lane_odd   (lane_odd),
    .ref_bank   (ref_bank),
    .lag_bank   (lag_bank),
    .in_shift   (in_shift),
    .in_mac     (in_mac),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_pair    (in_pair),
    .in_window  (in_window)
  );

  // ------------------------------------------------------------------------
  //  Clocks
  // ------------------------------------------------------------------------

  initial forever #(CLK_HALF_NS) clk = ~clk;

  // The gate is open under reset and while busy, as in the block. wake
  // stands for capture, which also runs the crossbar clock while the
  // scheduler is idle.
  logic wake = 1'b0;
  logic gate_open = 1'b1;

  always @(clk or rst_n or busy or wake)
    if (!clk)
      gate_open = !rst_n || busy === 1'b1 || wake;

  assign gclk = clk & gate_open;

  // ------------------------------------------------------------------------
  //  Lane phase checks
  // ------------------------------------------------------------------------

  // Each gclk edge is judged at the next falling clk edge, against busy and
  // rst_n as they stood half a cycle before the edge. An idle scheduler must
  // hold every lane at phase 0, since the crossbar clock also runs while
  // capture is busy.
  int   error_count = 0;
  int   idle_edges  = 0;
  int   reset_edges = 0;
  int   job_edges   = 0;
  int   launches    = 0;
  int   jobs_done   = 0;
  int   job_count   = 0;
  bit   in_job      = 1'b0;
  bit   edge_seen   = 1'b0;
  logic busy_at     = 1'b0;
  logic reset_at    = 1'b0;
  logic busy_edge;
  logic reset_edge;

  function automatic void fail(input string why);
    error_count++;
    if (error_count <= 10)
      $display("sched-bench: %s (%0.1f ns)", why, $realtime);
    $error("%s", why);
  endfunction

  always @(posedge gclk) begin
    busy_edge  = busy_at;
    reset_edge = reset_at;
    edge_seen  = 1'b1;
  end

  always @(negedge clk) begin
    logic [LANES-1:0] expected;
    if (edge_seen) begin
      if (reset_edge !== 1'b1) begin
        in_job = 1'b0;
        reset_edges++;
        if (lane_phase !== '0)
          fail($sformatf("lane_phase %b after a gclk edge in reset, expected all 0", lane_phase));
      end else if (busy_edge !== 1'b1) begin
        in_job = 1'b0;
        idle_edges++;
        if (lane_phase !== '0)
          fail($sformatf("lane_phase %b after a gclk edge with the scheduler idle, expected all 0", lane_phase));
      end else begin
        if (!in_job) begin
          in_job = 1'b1;
          job_count = 0;
          launches++;
        end else begin
          job_count++;
        end
        job_edges++;
        expected = job_count[0] ? '1 : '0;
        if (lane_phase !== expected)
          fail($sformatf("lane_phase %b on gclk edge %0d of a job, expected %b", lane_phase, job_count, expected));
        if (busy === 1'b0 && rst_n === 1'b1) begin
          in_job = 1'b0;
          jobs_done++;
        end
      end
    end
    if (rst_n !== 1'b1 && lane_phase !== '0)
      fail($sformatf("lane_phase %b with rst_n low, expected all 0", lane_phase));
    edge_seen = 1'b0;
    busy_at   = busy;
    reset_at  = rst_n;
  end

  // ------------------------------------------------------------------------
  //  Stimulus
  // ------------------------------------------------------------------------

  function automatic logic [27:0] random_window();
    logic [27:0] value;
    for (int field = 0; field < 4; field++)
      value[7 * field +: 7] = 7'(8 + $urandom_range(81));
    return value;
  endfunction

  task automatic wait_idle();
    int count;
    count = 0;
    while (busy !== 1'b0 && count < JOB_LIMIT) begin
      @(negedge clk);
      wake = $urandom_range(1);
      count++;
    end
    if (busy !== 1'b0)
      fail($sformatf("busy still high %0d cycles after start", JOB_LIMIT));
  endtask

  task automatic run_job();
    @(negedge clk);
    window = random_window();
    start  = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    wait_idle();
  endtask

  task automatic idle_gap(input int cycles);
    repeat (cycles) begin
      wake = $urandom_range(1);
      @(negedge clk);
    end
  endtask

  initial begin : stimulus
    void'($urandom(22));
    window = random_window();

    // reset with the gate open, then idle with it open and closed
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wake  = 1'b1;
    repeat (30) @(negedge clk);
    wake  = 1'b0;
    repeat (20) @(negedge clk);

    // jobs with idle gaps of both gate states between them
    foreach (GAPS[job]) begin
      run_job();
      idle_gap(GAPS[job]);
    end

    // core reset in the middle of a job, then one more job
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (700) @(negedge clk);
    #2.0 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wake  = 1'b1;
    repeat (20) @(negedge clk);
    wake  = 1'b0;
    run_job();
    wake = 1'b1;
    repeat (10) @(negedge clk);

    // summary
    if (launches != JOBS + 2 || jobs_done != JOBS + 1)
      fail($sformatf("%0d launches and %0d whole jobs, expected %0d and %0d",
                     launches, jobs_done, JOBS + 2, JOBS + 1));
    if (idle_edges == 0 || reset_edges == 0)
      fail($sformatf("%0d idle and %0d reset gclk edges judged, expected some of each",
                     idle_edges, reset_edges));
    $display("sched-bench: %0d launches and %0d whole jobs, gclk edges judged: %0d in jobs, %0d idle, %0d in reset",
             launches, jobs_done, job_edges, idle_edges, reset_edges);
    if (error_count == 0)
      $display("sched-bench: PASS");
    else
      $display("sched-bench: FAIL, %0d errors", error_count);
    $finish;
  end

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: still running after %0d clk cycles", WATCHDOG_CYCLES));
    $display("sched-bench: FAIL, %0d errors", error_count);
    $finish;
  end

endmodule
