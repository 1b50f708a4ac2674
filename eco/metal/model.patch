--- a/model/pac_model.py
+++ b/model/pac_model.py
@@ -31,8 +31,10 @@
 STATUS_OVERFLOW = 2
 STATUS_NOSECTOR = 4
 STATUS_SATURATED = 8
+STATUS_REJECTED = 16
 
 GAIN_RESET = 0x80
+ID_VERSION = 0x02
 WINDOW_RESET = 0x593E2308
 
 PULSE_ENTRIES = 2048
@@ -217,11 +219,11 @@
                 window |= start << (8 * w)
             self.window = window
         elif address == REG_STATUS:
-            self.status &= ~data & 0xF
+            self.status &= ~data & 0x1F
 
     def read(self, address):
         if address == REG_ID:
-            return 0x5AC10100 | self.lanes
+            return 0x5AC10000 | (ID_VERSION << 8) | self.lanes
         if address == REG_CONTROL:
             return 0
         if address == REG_GAIN:
@@ -274,6 +276,8 @@
         row, saturated = update_row(self.table[sector], residuals, self.gain)
         self.table[sector] = row
         self.rejects += rejects
+        if rejects:
+            self.status |= STATUS_REJECTED
         self.processed += 1
         if saturated:
             self.status |= STATUS_SATURATED
