--- a/rtl/pac_regs.v
+++ b/rtl/pac_regs.v
@@ -48,7 +48,7 @@
     localparam [7:0] ADDR_REJECTS   = 8'h1C;
 
     localparam [15:0] ID_CODE    = 16'h5AC1;
-    localparam [7:0]  ID_VERSION = 8'h01;
+    localparam [7:0]  ID_VERSION = 8'h02;
     localparam [31:0] LANE_COUNT = LANES;
     localparam [3:0]  ID_LANES   = LANE_COUNT[3:0];
 
@@ -149,20 +149,21 @@
     // Status and counters
     // ========================================================================
 
-    // A bit that sets on the edge of a clearing write stays set.
-    reg  [3:0]  status_reg;
+    // A bit that sets on the edge of a clearing write stays set. Bit 4,
+    // REJECTED, sets with every count of REJECTS.
+    reg  [4:0]  status_reg;
     reg  [15:0] processed_count;
     reg  [15:0] discarded_count;
     reg  [31:0] reject_count;
-    wire [3:0]  status_set;
-    wire [3:0]  status_clear;
+    wire [4:0]  status_set;
+    wire [4:0]  status_clear;
 
-    assign status_set   = {saturated_set, nosector_set, overflow_set, framing_set};
-    assign status_clear = write_status ? acc_wdata[3:0] : 4'b0000;
+    assign status_set   = {reject_inc, saturated_set, nosector_set, overflow_set, framing_set};
+    assign status_clear = write_status ? acc_wdata[4:0] : 5'b00000;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            status_reg      <= 4'b0000;
+            status_reg      <= 5'b00000;
             processed_count <= 16'd0;
             discarded_count <= 16'd0;
             reject_count    <= 32'd0;
@@ -194,7 +195,7 @@
             ADDR_GAIN:      read_value = {23'd0, gain_reg};
             ADDR_THRESHOLD: read_value = {8'd0, threshold_reg};
             ADDR_WINDOW:    read_value = {1'b0, start3_reg, 1'b0, start2_reg, 1'b0, start1_reg, 1'b0, start0_reg};
-            ADDR_STATUS:    read_value = {28'd0, status_reg};
+            ADDR_STATUS:    read_value = {27'd0, status_reg};
             ADDR_LINES:     read_value = {discarded_count, processed_count};
             ADDR_REJECTS:   read_value = reject_count;
             default:        read_value = 32'd0;
