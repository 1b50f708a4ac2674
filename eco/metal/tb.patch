--- a/tb/pac_tb.sv
+++ b/tb/pac_tb.sv
@@ -900,7 +900,7 @@
 
   function automatic bit load_run(input string name);
     string base;
-    base = {"tests/cases/", name};
+    base = {"tests/cases/metal/", name};
     for (int i = 0; i < 8192; i++)
       script[i] = '1;
     for (int i = 0; i < 4096; i++)
--- a/tb/pac_tb_resets.svh
+++ b/tb/pac_tb_resets.svh
@@ -6,7 +6,7 @@
   //  Register values and limits
   // ------------------------------------------------------------------------
 
-  localparam logic [7:0]  ID_VERSION       = 8'h01;
+  localparam logic [7:0]  ID_VERSION       = 8'h02;
   localparam logic [31:0] ID_FIXED         = {16'h5AC1, ID_VERSION, 8'h00};
   localparam logic [31:0] ID_FIXED_MASK    = 32'hFFFF_FFF0;
   localparam logic [31:0] GAIN_RESET       = 32'h0000_0080;
@@ -631,6 +631,8 @@
     regport_status();
     give_up_check();
     regport_races();
+    give_up_check();
+    regport_rejected();
   endtask
 
   // ------------------------------------------------------------------------
@@ -1073,8 +1075,12 @@
     port_write(REG_THRESHOLD, 32'h003C_5A69);
     reset_sweep(1'b0, 1'b0, 32'h0000_01A5, 32'h003C_5A69);
     reset_sweep(1'b0, 1'b1, 32'h0000_01A5, 32'h003C_5A69);
+    give_up_check();
+    resets_rejected();
   endtask
 
+  `include "pac_tb_rejected.svh"
+
   // ------------------------------------------------------------------------
   //  Run selection
   // ------------------------------------------------------------------------
--- /dev/null
+++ b/tb/pac_tb_rejected.svh
@@ -0,0 +1,439 @@
+// ==========================================================================
+//  pac_tb_rejected.svh : STATUS.REJECTED checks of the metal revision
+// ==========================================================================
+
+  // ------------------------------------------------------------------------
+  //  Zero lines
+  // ------------------------------------------------------------------------
+
+  localparam logic [31:0] STATUS_REJECTED = 32'h0000_0010;
+  localparam logic [31:0] STATUS_ALL      = 32'h0000_001F;
+  localparam int          PAIRS           = 63;
+  localparam int          ZERO_DESCRIPTOR = 62;
+  localparam int          POLL_LIMIT      = 200;
+  localparam int          EDGE_MARGIN     = 4;
+
+  // Every lag of an all-zero line ties at R = 0, so each pair peaks at lag
+  // -8 and is rejected (Hearst-PAC Interface Specification, sections 2.3
+  // and 2.4). REJECTS counts up by 63 and the table row is streamed
+  // unchanged. The bench writes this descriptor into the last free slot,
+  // so that it does not depend on lines.hex.
+  task automatic make_zero_descriptor();
+    int head;
+    head = ZERO_DESCRIPTOR * DESC_WORDS;
+    if (descriptors[head] === 32'h0000_0001)
+      return;
+    if (descriptors[head] !== 32'h0)
+      bench_fail($sformatf("descriptor slot %0d is taken by lines.hex", ZERO_DESCRIPTOR));
+    descriptors[head] = 32'h0000_0001;
+    for (int c = 0; c < 64; c++)
+      descriptors[head + 1 + c] = 32'h1000_0000;
+  endtask
+
+  // The beats belong to the next line queued.
+  task automatic expect_unchanged_row(input int sector);
+    for (int m = 0; m < 16; m++)
+      expected.push_back({8'(lines_sent < NO_LINE ? lines_sent : NO_LINE), 2'b00, m == 15, 5'(sector),
+                          rx_table[sector][4 * m + 3], rx_table[sector][4 * m + 2],
+                          rx_table[sector][4 * m + 1], rx_table[sector][4 * m]});
+    if (lines_sent < MAX_LINES)
+      has_expected[lines_sent] = 1'b1;
+  endtask
+
+  task automatic forget_table();
+    for (int sector = 0; sector < 32; sector++)
+      for (int element = 0; element < 64; element++)
+        rx_table[sector][element] = 16'h0;
+  endtask
+
+  task automatic port_read(input logic [7:0] addr, output logic [31:0] data);
+    bit ok;
+    port_access(1'b0, addr, 32'h0, data, ok);
+  endtask
+
+  // REJECTS is read back to back until it passes the given count.
+  task automatic poll_rejects(input logic [31:0] count, output logic [31:0] data);
+    data = count;
+    for (int poll = 0; poll < POLL_LIMIT && data <= count; poll++)
+      port_read(REG_REJECTS, data);
+    if (data <= count)
+      bench_fail($sformatf("REJECTS stayed at %0d for %0d reads", data, POLL_LIMIT));
+  endtask
+
+  // ------------------------------------------------------------------------
+  //  Setting and clearing, run regport
+  // ------------------------------------------------------------------------
+
+  task automatic regport_rejected_set();
+    logic [31:0] rejects, lines;
+    int          index;
+
+    make_zero_descriptor();
+    port_write(REG_STATUS, STATUS_ALL);
+    port_check(REG_STATUS, 32'h0, '1, "STATUS cleared before the REJECTED checks");
+    port_read(REG_REJECTS, rejects);
+    port_read(REG_LINES, lines);
+
+    // a processed line without rejected pairs
+    pulse_frame_start();
+    expect_fresh_line(0, 0);
+    queue_line(0, index);
+    wait_corrections(0);
+    port_check(REG_STATUS,  32'h0,   '1, "line without rejected pairs");
+    port_check(REG_REJECTS, rejects, '1, "line without rejected pairs");
+
+    // discarded zero lines: early and late TLAST, one-beat, overflow
+    queue_part_line(ZERO_DESCRIPTOR, 1022, index);
+    queue_part_line(ZERO_DESCRIPTOR, 1024, index);
+    for (int line = 0; line < 29; line++)
+      queue_part_line(ZERO_DESCRIPTOR, 0, index);
+    queue_line(ZERO_DESCRIPTOR, index);
+    wait_line(index);
+    wait_cycles(20);
+    port_check(REG_STATUS,  STATUS_FRAMING | STATUS_OVERFLOW, '1, "discarded zero lines");
+    port_check(REG_REJECTS, rejects, '1, "discarded zero lines");
+    port_check(REG_LINES,   lines + 32'h0020_0001, '1, "discarded zero lines");
+
+    // a processed zero line
+    pulse_frame_start();
+    expect_unchanged_row(0);
+    queue_line(ZERO_DESCRIPTOR, index);
+    wait_corrections(0);
+    port_check(REG_REJECTS, rejects + PAIRS, '1, "processed zero line");
+    port_check(REG_STATUS,  STATUS_FRAMING | STATUS_OVERFLOW | STATUS_REJECTED, '1,
+               "processed zero line");
+  endtask
+
+  task automatic regport_rejected_clear();
+    logic [31:0] rejects;
+    int          index;
+
+    // bit 4 apart from bits 0 to 3
+    port_write(REG_STATUS, 32'h0);
+    port_check(REG_STATUS, 32'h13, '1, "STATUS after writing 0");
+    port_write(REG_STATUS, 32'hFFFF_FFE0);
+    port_check(REG_STATUS, 32'h13, '1, "STATUS after writing reserved bits");
+    port_write(REG_STATUS, STATUS_FRAMING | STATUS_OVERFLOW | STATUS_NOSECTOR | STATUS_SATURATED);
+    port_check(REG_STATUS, STATUS_REJECTED, '1, "STATUS after clearing bits 0 to 3");
+    port_write(REG_STATUS, STATUS_REJECTED);
+    port_check(REG_STATUS, 32'h0, '1, "STATUS after clearing REJECTED");
+    port_write(REG_STATUS, STATUS_REJECTED);
+    port_check(REG_STATUS, 32'h0, '1, "STATUS after clearing REJECTED again");
+
+    // set again with FRAMING, then bits 0 to 3 apart from bit 4
+    port_read(REG_REJECTS, rejects);
+    queue_part_line(ZERO_DESCRIPTOR, 0, index);
+    expect_unchanged_row(2);
+    queue_line(ZERO_DESCRIPTOR, index);
+    wait_corrections(0);
+    port_check(REG_REJECTS, rejects + PAIRS, '1, "second processed zero line");
+    port_check(REG_STATUS, STATUS_FRAMING | STATUS_REJECTED, '1, "second processed zero line");
+    port_write(REG_STATUS, STATUS_REJECTED);
+    port_check(REG_STATUS, STATUS_FRAMING, '1, "STATUS after clearing REJECTED alone");
+    port_write(REG_STATUS, STATUS_FRAMING);
+    port_check(REG_STATUS, 32'h0, '1, "STATUS after clearing FRAMING");
+  endtask
+
+  // ------------------------------------------------------------------------
+  //  Trials on the counting edges, run regport
+  // ------------------------------------------------------------------------
+
+  // Each trial starts from rst_n, so the zero line and its REJECTS
+  // increments fall on the same clk edges after the release every time.
+  // rst_n is asserted lag clk cycles after a falling reg_clk edge and the
+  // access is raised a fixed number of reg_clk cycles after that edge, so
+  // one more lag serves the access one clk edge earlier in the line.
+
+  int reg_edges = 0;
+
+  always @(posedge reg_clk)
+    reg_edges++;
+
+  task automatic zero_line_after_reset(input int lag);
+    int index;
+    repeat (lag) @(negedge clk);
+    rst_n = 1'b0;
+    drop_expected();
+    #(reset_min_ns());
+    rst_n = 1'b1;
+    forget_table();
+
+    // A frame_start inside the two release stages would be lost with the
+    // reset, so it follows them.
+    wait_cycles(3);
+    pulse_frame_start();
+    expect_unchanged_row(0);
+    queue_line(ZERO_DESCRIPTOR, index);
+  endtask
+
+  // REJECTS is polled from the last beat. The result is the raise of the
+  // first read of at least count in reg_clk cycles, and the clk cycles back
+  // to the raise of the read before it.
+  task automatic edge_calibrate(input logic [31:0] count, output int reached, output int span);
+    logic [31:0] data;
+    bit          ok;
+    int          anchor, line, raise;
+    longint      raise_cycle, below_cycle;
+    reached     = -1;
+    span        = -1;
+    below_cycle = -1;
+    line        = lines_sent;
+    @(negedge reg_clk);
+    anchor = reg_edges;
+    fork
+      zero_line_after_reset(0);
+      begin
+        while (lines_sent <= line || !line_finished[line])
+          @(negedge reg_clk);
+        for (int poll = 0; poll < POLL_LIMIT && reached < 0; poll++) begin
+          @(negedge reg_clk);
+          raise       = reg_edges - anchor;
+          raise_cycle = cycle;
+          port_raise(1'b0, REG_REJECTS, 32'h0);
+          port_complete(data, ok);
+          if (!ok)
+            break;
+          if (!$isunknown(data) && data >= count) begin
+            reached = raise;
+            if (below_cycle >= 0)
+              span = int'(raise_cycle - below_cycle);
+          end
+          below_cycle = raise_cycle;
+        end
+      end
+    join
+    wait_corrections(0);
+  endtask
+
+  // A read returns the register given, a write STATUS after the line.
+  task automatic edge_trial(input int lag, input int raise, input logic [7:0] addr,
+                            input logic write, output logic [31:0] data);
+    bit ok;
+    @(negedge reg_clk);
+    fork
+      zero_line_after_reset(lag);
+      begin
+        repeat (raise) @(negedge reg_clk);
+        port_raise(write, addr, STATUS_REJECTED);
+        port_complete(data, ok);
+      end
+    join
+    wait_corrections(0);
+    if (write) begin
+      port_read(REG_STATUS, data);
+      port_check(REG_REJECTS, PAIRS, '1, $sformatf("clearing write at lag %0d", lag));
+    end
+  endtask
+
+  // A search over the lag finds the one at which a REJECTS read returns
+  // less than count while a read one lag earlier returns at least count.
+  // That read is served on the clk edge on which REJECTS reaches count,
+  // and so is any access raised the same way.
+  task automatic edge_search(input logic [31:0] count, input int reached, input int span,
+                             output int lag_on, output logic [31:0] count_on, output int trials);
+    logic [31:0] data;
+    int          low, high, middle;
+    bit          low_seen, high_seen;
+
+    low       = 0;
+    high      = span + EDGE_MARGIN;
+    low_seen  = 1'b0;
+    high_seen = 1'b0;
+    count_on  = 'x;
+    trials    = 0;
+    lag_on    = -1;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      edge_trial(middle, reached, REG_REJECTS, 1'b0, data);
+      trials++;
+      if (!$isunknown(data) && data >= count) begin
+        low      = middle;
+        low_seen = 1'b1;
+      end else begin
+        high      = middle;
+        high_seen = 1'b1;
+        count_on  = data;
+      end
+    end
+    if (!low_seen) begin
+      edge_trial(low, reached, REG_REJECTS, 1'b0, data);
+      trials++;
+      low_seen = !$isunknown(data) && data >= count;
+    end
+    if (!high_seen) begin
+      edge_trial(high, reached, REG_REJECTS, 1'b0, data);
+      trials++;
+      high_seen = $isunknown(data) || data < count;
+      count_on  = data;
+    end
+    if (!low_seen || !high_seen || $isunknown(count_on) || count_on >= count) begin
+      bench_fail($sformatf("the lag search over 0 to %0d did not find REJECTS reaching %0d",
+                           span + EDGE_MARGIN, count));
+      return;
+    end
+    lag_on = high;
+  endtask
+
+  // ------------------------------------------------------------------------
+  //  Clearing write on the last increment, run regport
+  // ------------------------------------------------------------------------
+
+  task automatic regport_rejected_edge();
+    logic [31:0] count_on, status_on, status_after;
+    int          reached, span, lag_on, trials;
+
+    make_zero_descriptor();
+    edge_calibrate(PAIRS, reached, span);
+    if (reached < 0 || span < 0) begin
+      bench_fail("REJECTS polling after rst_n never saw the count rise to 63");
+      return;
+    end
+    edge_search(PAIRS, reached, span, lag_on, count_on, trials);
+    if (lag_on < 0)
+      return;
+
+    // clearing writes on that edge and one edge later
+    edge_trial(lag_on,     reached, REG_STATUS, 1'b1, status_on);
+    edge_trial(lag_on - 1, reached, REG_STATUS, 1'b1, status_after);
+    $display("REJECTED edge: %0d reads over lags 0 to %0d, REJECTS read %0d at lag %0d and %0d at lag %0d",
+             trials, span + EDGE_MARGIN, count_on, lag_on, PAIRS, lag_on - 1);
+    $display("REJECTED edge: clearing write at lag %0d left STATUS %h, at lag %0d STATUS %h",
+             lag_on, status_on, lag_on - 1, status_after);
+    if (status_on !== STATUS_REJECTED)
+      bench_fail($sformatf("clearing write on the edge of the last REJECTS increment left STATUS %h, expected %h",
+                           status_on, STATUS_REJECTED));
+    if (status_after !== 32'h0)
+      bench_fail($sformatf("clearing write one edge after the last REJECTS increment left STATUS %h",
+                           status_after));
+  endtask
+
+  // ------------------------------------------------------------------------
+  //  Read on the first increment, run regport
+  // ------------------------------------------------------------------------
+
+  // REJECTED first sets on the edge of the first REJECTS increment after
+  // rst_n. A STATUS read served on that edge must return the bit as it was
+  // before the edge (Hearst-PAC Interface Specification, section 3.3).
+  task automatic regport_rejected_read_edge();
+    logic [31:0] count_on, status_on, status_after;
+    int          reached, span, lag_on, trials;
+
+    make_zero_descriptor();
+    edge_calibrate(32'h1, reached, span);
+    if (reached < 0 || span < 0) begin
+      bench_fail("REJECTS polling after rst_n never saw the count leave 0");
+      return;
+    end
+    edge_search(32'h1, reached, span, lag_on, count_on, trials);
+    if (lag_on < 0)
+      return;
+
+    // STATUS reads on that edge and one edge later
+    edge_trial(lag_on, reached, REG_STATUS, 1'b0, status_on);
+    port_check(REG_STATUS, STATUS_REJECTED, '1, "STATUS after a read on the first REJECTS increment");
+    edge_trial(lag_on - 1, reached, REG_STATUS, 1'b0, status_after);
+    $display("REJECTED read edge: %0d reads over lags 0 to %0d, REJECTS read %0d at lag %0d and more at lag %0d",
+             trials, span + EDGE_MARGIN, count_on, lag_on, lag_on - 1);
+    $display("REJECTED read edge: STATUS read %h at lag %0d and %h at lag %0d",
+             status_on, lag_on, status_after, lag_on - 1);
+    if (status_on !== 32'h0)
+      bench_fail($sformatf("STATUS read on the edge on which REJECTED first sets gave %h, expected 0",
+                           status_on));
+    if (status_after !== STATUS_REJECTED)
+      bench_fail($sformatf("STATUS read one edge after REJECTED first sets gave %h, expected %h",
+                           status_after, STATUS_REJECTED));
+  endtask
+
+  task automatic regport_rejected();
+    regport_rejected_set();
+    give_up_check();
+    regport_rejected_clear();
+    give_up_check();
+    regport_rejected_edge();
+    give_up_check();
+    regport_rejected_read_edge();
+  endtask
+
+  // ------------------------------------------------------------------------
+  //  Resets, run resets
+  // ------------------------------------------------------------------------
+
+  task automatic resets_rejected();
+    logic [31:0] data, counted;
+    bit          ok, started;
+    int          first, second;
+    string       state;
+
+    // registers, table and counters from rst_n alone
+    make_zero_descriptor();
+    @(negedge clk);
+    rst_n = 1'b0;
+    #(reset_min_ns());
+    rst_n = 1'b1;
+    forget_table();
+    while (release_cycles < CLEAR_SETTLE)
+      @(negedge clk);
+
+    // a zero line, then a line without rejected pairs in capture
+    pulse_frame_start();
+    expect_unchanged_row(0);
+    queue_line(ZERO_DESCRIPTOR, first);
+    expect_fresh_line(1, 1);
+    queue_line(1, second);
+    wait_corrections(16);
+    port_check(REG_STATUS,  STATUS_REJECTED, '1, "zero line after rst_n");
+    port_check(REG_REJECTS, PAIRS,           '1, "zero line after rst_n");
+
+    // reg_rst_n alone, a STATUS read raised while it is low
+    if (!line_started[second] || line_finished[second])
+      bench_fail("reg_rst_n was not asserted during the capture of a line");
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    @(negedge reg_clk);
+    port_raise(1'b0, REG_STATUS, 32'h0);
+    #(reset_min_ns());
+    reg_rst_n = 1'b1;
+    port_complete(data, ok);
+    if (ok && data !== STATUS_REJECTED)
+      bench_fail($sformatf("first STATUS read after reg_rst_n gave %h, expected %h", data, STATUS_REJECTED));
+    port_check(REG_REJECTS, PAIRS, '1, "first reads after reg_rst_n");
+    wait_corrections(0);
+    port_check(REG_STATUS,  STATUS_REJECTED, '1, "line across reg_rst_n");
+    port_check(REG_REJECTS, PAIRS,           '1, "line across reg_rst_n");
+    port_check(REG_LINES,   32'h0000_0002,   '1, "line across reg_rst_n");
+
+    // rst_n alone while REJECTS counts up, a STATUS read held across it
+    expect_unchanged_row(2);
+    queue_line(ZERO_DESCRIPTOR, first);
+    queue_line(ZERO_DESCRIPTOR, second);
+    wait_line(first);
+    poll_rejects(PAIRS, counted);
+    @(negedge reg_clk);
+    port_raise(1'b0, REG_STATUS, 32'h0);
+    wait_cycles(1);
+    if (reg_ack !== 1'b0)
+      bench_fail("STATUS read acknowledged before rst_n, so the held case is not reached");
+    started = line_started[second];
+    state   = "waiting";
+    if (started)
+      state = "in capture";
+    $display("rst_n asserted with REJECTS at %0d, the next zero line %s", counted, state);
+    rst_n = 1'b0;
+    drop_expected();
+    #(reset_min_ns());
+    rst_n = 1'b1;
+    forget_table();
+    port_complete(data, ok);
+    if (ok && data !== 32'h0)
+      bench_fail($sformatf("STATUS read held across rst_n gave %h", data));
+    port_check(REG_REJECTS, 32'h0, '1, "first reads after rst_n");
+
+    // the waiting zero line has no sector after the reset
+    wait_line(second);
+    check_first_beat("zero line across rst_n");
+    wait_cycles(20);
+    port_check(REG_STATUS,  STATUS_NOSECTOR | (started ? STATUS_FRAMING : 32'h0), '1,
+               "zero line without a sector after rst_n");
+    port_check(REG_REJECTS, 32'h0,         '1, "zero line without a sector after rst_n");
+    port_check(REG_LINES,   32'h0001_0000, '1, "zero line without a sector after rst_n");
+  endtask
