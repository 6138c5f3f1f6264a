Change B: sticky STATUS bit 4, set when an update finds its count already at 65,535

--- a/rtl/dsc_config.sv
+++ b/rtl/dsc_config.sv
@@ -21,6 +21,7 @@
   input  logic        ev_drop_orphan,
   input  logic        ev_restart,
   input  logic        ev_unclassified,
+  input  logic        ev_saturated,
 
   // register read port
   output logic        reg_read,
@@ -93,6 +94,7 @@
   logic [29:0] min_count;
   logic [3:0]  status_low;
   logic        status_orphan;
+  logic        status_saturated;
   logic [31:0] status_value;
   logic [15:0] drop_count;
   logic [15:0] packet_drops;
@@ -321,16 +323,19 @@
     if (rst) begin
       status_low <= 4'd0;
       status_orphan <= 1'b0;
+      status_saturated <= 1'b0;
     end else if (reg_read & (request_index == REG_STATUS)) begin
       status_low <= {discard_open | discard_end, ev_restart, ev_unclassified, ev_drop_busy};
       status_orphan <= ev_drop_orphan;
+      status_saturated <= ev_saturated;
     end else begin
       status_low <= status_low | {discard_open | discard_end, ev_restart, ev_unclassified, ev_drop_busy};
       status_orphan <= status_orphan | ev_drop_orphan;
+      status_saturated <= status_saturated | ev_saturated;
     end
   end
 
-  assign status_value = {26'd0, status_orphan, 1'b0, status_low};
+  assign status_value = {26'd0, status_orphan, status_saturated, status_low};
 
   // counters
   always_ff @(posedge clk) begin
--- a/rtl/pembroke_dsc.sv
+++ b/rtl/pembroke_dsc.sv
@@ -92,6 +92,11 @@
   logic [3:0][16:0]  bin_lo;
   logic [3:0][16:0]  bin_hi;
 
+  // saturation events
+  logic [3:0]       row0_saturated;
+  logic [3:0]       row1_saturated;
+  logic             ev_saturated;
+
   // sweep, marginal and sequencer
   logic             sweep_clear;
   logic             sweep_read;
@@ -251,8 +256,8 @@
     .bank_half     (row1_half)
   );
 
-  // North row, copy 0. The saturation events stay inside the banks until the sticky flag is added,
-  // and the sweep tracks its own read timing, so only the read words leave a bank.
+  // North row, copy 0. The sweep tracks its own read timing, so only the read words and the
+  // saturation events leave a bank.
   dsc_hist_bank u_bank_r0_c0 (
     .clk         (core_clk),
     .rst         (rst_row0),
@@ -262,7 +267,7 @@
     .cmd_addr    (row0_addr[0]),
     .cmd_half    (row0_half[0]),
     .sweep_word  (row0_word[0]),
-    .sat_event   ()
+    .sat_event   (row0_saturated[0])
   );
 
   dsc_hist_bank u_bank_r0_c1 (
@@ -274,7 +279,7 @@
     .cmd_addr    (row0_addr[1]),
     .cmd_half    (row0_half[1]),
     .sweep_word  (row0_word[1]),
-    .sat_event   ()
+    .sat_event   (row0_saturated[1])
   );
 
   dsc_hist_bank u_bank_r0_c2 (
@@ -286,7 +291,7 @@
     .cmd_addr    (row0_addr[2]),
     .cmd_half    (row0_half[2]),
     .sweep_word  (row0_word[2]),
-    .sat_event   ()
+    .sat_event   (row0_saturated[2])
   );
 
   dsc_hist_bank u_bank_r0_c3 (
@@ -298,7 +303,7 @@
     .cmd_addr    (row0_addr[3]),
     .cmd_half    (row0_half[3]),
     .sweep_word  (row0_word[3]),
-    .sat_event   ()
+    .sat_event   (row0_saturated[3])
   );
 
   // south row, copy 1
@@ -311,7 +316,7 @@
     .cmd_addr    (row1_addr[0]),
     .cmd_half    (row1_half[0]),
     .sweep_word  (row1_word[0]),
-    .sat_event   ()
+    .sat_event   (row1_saturated[0])
   );
 
   dsc_hist_bank u_bank_r1_c1 (
@@ -323,7 +328,7 @@
     .cmd_addr    (row1_addr[1]),
     .cmd_half    (row1_half[1]),
     .sweep_word  (row1_word[1]),
-    .sat_event   ()
+    .sat_event   (row1_saturated[1])
   );
 
   dsc_hist_bank u_bank_r1_c2 (
@@ -335,7 +340,7 @@
     .cmd_addr    (row1_addr[2]),
     .cmd_half    (row1_half[2]),
     .sweep_word  (row1_word[2]),
-    .sat_event   ()
+    .sat_event   (row1_saturated[2])
   );
 
   dsc_hist_bank u_bank_r1_c3 (
@@ -347,9 +352,11 @@
     .cmd_addr    (row1_addr[3]),
     .cmd_half    (row1_half[3]),
     .sweep_word  (row1_word[3]),
-    .sat_event   ()
+    .sat_event   (row1_saturated[3])
   );
 
+  assign ev_saturated = (|row0_saturated) | (|row1_saturated);
+
   // column merges
   dsc_column_merge u_merge_c0 (
     .clk    (core_clk),
@@ -546,6 +553,7 @@
     .ev_drop_orphan     (ev_drop_orphan),
     .ev_restart         (ev_restart),
     .ev_unclassified    (ev_unclassified),
+    .ev_saturated       (ev_saturated),
     .reg_read           (reg_read),
     .reg_read_index     (reg_read_index),
     .thresh_read_data   (thresh_read_data),
