// ==========================================================================
//  pac_tb_gates.svh : clock gate rules of pac_lp inside the RTL
// ==========================================================================

  // These checks name nets inside the revision's RTL, which a netlist does
  // not have, so pac_tb.sv reads this file only when PAC_TB_GATES is defined.
  // The include path puts lp/gates ahead of tb, so this copy stands in for
  // the base's rules, which name the base's enables.

  // ------------------------------------------------------------------------
  //  Gated clocks and the work that must keep each one running
  // ------------------------------------------------------------------------

  localparam int GATES      = 12;
  localparam int UNITS      = 12;
  localparam int GATE_NOTES = 20;

  // Capture drains for three edges after the last beat of a line, which is
  // the longest that any gate runs on once the ports are quiet.
  localparam int IDLE_STOP  = 3;

  string gate_names [GATES] = '{"gclk_capture", "gclk_xbar", "gclk_wbank",
                                "gclk_lane[0]", "gclk_lane[1]", "gclk_lane[2]",
                                "gclk_lane[3]", "gclk_lane[4]", "gclk_grant",
                                "gclk_aperture", "gclk_update", "gclk_tbank"};

  wire [GATES-1:0] gate_clocks = {dut.gclk_tbank, dut.gclk_update, dut.gclk_aperture, dut.gclk_grant,
                                  dut.g_lane[4].gclk_lane, dut.g_lane[3].gclk_lane,
                                  dut.g_lane[2].gclk_lane, dut.g_lane[1].gclk_lane,
                                  dut.g_lane[0].gclk_lane,
                                  dut.gclk_wbank, dut.gclk_xbar, dut.gclk_capture};

  // capture takes beats while s_axis_tready is high and drains while busy
  wire       capture_work  = dut.s_axis_tready | dut.capture_busy;
  // the crossbar, window banks and lanes keep the base's work
  wire       xbar_work     = dut.capture_wake | dut.capture_busy | dut.sched_busy;
  wire [4:0] lane_work     = {5{dut.sched_busy}} | dut.peak_busy;
  // the grant turns on every edge of the base's aperture clock
  wire       grant_work    = dut.correlation_start | dut.sched_busy | (|dut.peak_busy) | dut.aperture_busy;
  // an offered estimate clears on the picker's side, and a residual taken
  // by the update stage leaves the aperture's queue
  wire       aperture_work = dut.correlation_start | (|dut.est_valid) | (dut.res_valid & dut.u_aperture.res_ready)
                           | dut.aperture_active;
  // an offered correction beat clears corr_valid on the edge that takes it
  wire       update_work   = dut.clear_start | dut.update_active | dut.corr_valid;
  // a table bank acts only on an edge with its select low
  wire       tbank_work    = ~dut.tbank0_csb | ~dut.tbank1_csb;

  wire [GATES-1:0] gate_work = {tbank_work, update_work, aperture_work, grant_work, lane_work,
                                xbar_work, xbar_work, capture_work};

  // every flag below is a flop with the asynchronous core reset, or a
  // decode of such flops, and each one falls once its unit is done
  wire [UNITS-1:0] unit_busy = {dut.capture_wake, dut.capture_busy, dut.sched_busy, dut.peak_busy,
                                dut.aperture_busy, dut.aperture_active, dut.update_busy, dut.update_active};

  string unit_names [UNITS] = '{"update_active", "update_busy", "aperture_active", "aperture_busy",
                                "peak_busy[0]", "peak_busy[1]", "peak_busy[2]", "peak_busy[3]",
                                "peak_busy[4]", "sched_busy", "capture_busy", "capture_wake"};

  function automatic string busy_list(input logic [UNITS-1:0] busy);
    string names;
    names = "";
    for (int u = 0; u < UNITS; u++)
      if (busy[u])
        names = {names, names == "" ? "" : " ", unit_names[u]};
    return names;
  endfunction

  int gate_edges [GATES] = '{default: 0};

  for (genvar g = 0; g < GATES; g++) begin : g_gate_edges
    always @(posedge gate_clocks[g])
      gate_edges[g]++;
  end

  initial
    if (dut.LANES != 5)
      bench_fail($sformatf("gate checks are written for 5 lanes, the design has %0d", dut.LANES));

  // ------------------------------------------------------------------------
  //  Quiet ports
  // ------------------------------------------------------------------------

  // The ports are quiet when no line is open or waiting for its corrections,
  // TVALID and corr_valid are low, and no table clear can be running. Beats
  // expected without a line index could belong to any line, so they count
  // as waiting.
  function automatic bit corrections_waiting();
    int line;
    if (expected.size() == 0)
      return 1'b0;
    line = int'(expected[0][79:72]);
    return line == NO_LINE || line < lines_done;
  endfunction

  int  quiet_cycles = 0;
  int  release_age  = 0;
  int  clears_seen  = 0;
  bit  clear_hold   = 1'b0;
  bit  stream_open  = 1'b0;
  int  gate_notes   = 0;

  function automatic void gate_fault(input string why);
    gate_notes++;
    if (gate_notes <= GATE_NOTES)
      bench_fail(why);
    else
      error_count++;
  endfunction

  // ------------------------------------------------------------------------
  //  Checks
  // ------------------------------------------------------------------------

  // Work and busy flags are sampled an eighth of a cycle before each rising
  // edge, where the gate latches its enable, and the gated edges are counted
  // on the falling edge after it.
  bit               gates_armed   = 1'b0;
  logic [GATES-1:0] work_at       = '0;
  logic [UNITS-1:0] busy_at       = '0;
  bit               reset_busy_at = 1'b0;
  bit               quiet_judged  = 1'b0;
  int               edges_seen [GATES] = '{default: 0};

  always @(negedge clk) begin
    logic [GATES-1:0] moved;
    bit               quiet_now;
    int               stop_after;

    for (int g = 0; g < GATES; g++) begin
      moved[g] = gate_edges[g] != edges_seen[g];
      edges_seen[g] = gate_edges[g];
    end
    if (gates_armed) begin
      for (int g = 0; g < GATES; g++) begin
        if (work_at[g] && !moved[g])
          gate_fault($sformatf("%s stopped while its unit held work", gate_names[g]));
        if (quiet_judged && moved[g])
          gate_fault($sformatf("%s ran %0d cycles into an idle period", gate_names[g], quiet_cycles));
      end
      // every busy flag falls once its unit is done, so every gate stops
      if (quiet_judged && busy_at != '0)
        gate_fault($sformatf("%s still set %0d cycles into an idle period", busy_list(busy_at), quiet_cycles));
      if (reset_busy_at)
        gate_fault($sformatf("%s set while rst_n was low", busy_list(busy_at)));
    end

    #(period_ns * 3.0 / 8.0);
    work_at       = gate_work;
    busy_at       = unit_busy;
    reset_busy_at = powerup_done && rst_n === 1'b0 && unit_busy != '0;

    // quiet ports, counted in cycles
    if (rst_n !== 1'b1) begin
      release_age = 0;
      stream_open = 1'b0;
    end else if (release_age < CLEAR_CYCLES + READY_MARGIN) begin
      release_age++;
    end
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      stream_open = s_axis_tlast !== 1'b1;
    quiet_now = release_age >= CLEAR_CYCLES + READY_MARGIN && s_axis_tvalid !== 1'b1 && !stream_open
                && corr_valid !== 1'b1 && !corrections_waiting();
    quiet_cycles = quiet_now ? quiet_cycles + 1 : 0;

    // a clear requested from the host runs for its 512 cycles in a quiet period
    if (clear_writes.size() != clears_seen) begin
      clears_seen  = clear_writes.size();
      clear_hold   = 1'b1;
      quiet_cycles = 0;
    end
    stop_after = clear_hold ? CLEAR_CYCLES + READY_MARGIN + IDLE_STOP : IDLE_STOP;
    quiet_judged = quiet_cycles > stop_after;
    if (quiet_judged)
      clear_hold = 1'b0;
    gates_armed = 1'b1;
  end
