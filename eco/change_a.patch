Change A: full-scale pairs skip the histogram while the pass's copy of MODE bit 2 is set

--- a/rtl/dsc_input.sv
+++ b/rtl/dsc_input.sv
@@ -91,6 +91,7 @@
   logic        close_pass;
   logic [1:0]  lane_enable_now;
   logic [1:0]  full_scale;
+  logic        skip_now;
 
   // full-scale count
   logic [1:0]  full_scale_step;
@@ -149,6 +150,7 @@
   assign lane_enable_now = open_pass ? mode_lane_west : lane_enable;
   assign full_scale[0] = (&port_ref0[7:2]) | (&port_test0[7:2]);
   assign full_scale[1] = (&port_ref1[7:2]) | (&port_test1[7:2]);
+  assign skip_now = open_pass ? mode_spare_west : spare_enable;
 
   // acceptance state
   always_ff @(posedge clk) begin
@@ -191,7 +193,7 @@
     end
   end
 
-  // MODE copies of the pass. The spare copy has no reader until the full-scale skip is added.
+  // MODE copies of the pass
   always_ff @(posedge clk) begin
     if (rst) begin
       lane_enable <= MODE_RESET[1:0];
@@ -207,7 +209,7 @@
     if (rst) begin
       upd_valid <= 2'b00;
     end else begin
-      upd_valid <= {2{accept}} & lane_enable_now;
+      upd_valid <= {2{accept}} & lane_enable_now & ~({2{skip_now}} & full_scale);
     end
   end
 
