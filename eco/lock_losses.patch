--- a/rtl/top/cpr_pilot_estimator.sv
+++ b/rtl/top/cpr_pilot_estimator.sv
@@ -21,6 +21,7 @@
   output logic             window_frame,
   output logic             window_update,
   output logic             locked,
+  output logic             lock_lost,
   output logic             anchored,
   output logic [7:0]       ptr,
   output logic [3:0]       mst_update,
@@ -97,6 +98,7 @@
     .gen            (gen),
     .counted        (counted),
     .locked         (locked),
+    .lock_lost      (lock_lost),
     .anchored       (anchored),
     .anchored_after (anchored_after)
   );
--- a/rtl/top/cpr_pilot_search.sv
+++ b/rtl/top/cpr_pilot_search.sv
@@ -21,6 +21,7 @@
   output logic [2:0] gen,
   output logic       counted,
   output logic       locked,
+  output logic       lock_lost,
   output logic       anchored,
   output logic       anchored_after
 );
@@ -30,7 +31,6 @@
   logic       result_current;
   logic       result_miss;
   logic       lock_gained;
-  logic       lock_lost;
   logic       step_extra;
   logic       new_generation;
 
--- a/rtl/top/cpr_port_core.sv
+++ b/rtl/top/cpr_port_core.sv
@@ -32,6 +32,7 @@
   output logic        reload_enable,
   output logic [5:0]  plan_select,
   input  logic        locked,
+  input  logic        lock_lost,
   input  logic        anchored,
   input  logic [7:0]  ptr,
   input  logic [15:0] mismatch_count,
@@ -64,6 +65,7 @@
   logic        control_clk;
   logic [31:0] register_value;
   logic [15:0] update_count;
+  logic [15:0] lock_losses;
 
   cpr_sync2 u_request_sync (
     .clk      (clk),
@@ -157,6 +159,7 @@
       10'h202: register_value = {16'd0, mismatch_count};
       10'h203: register_value = {24'd0, master};
       10'h204: register_value = {16'd0, update_count};
+      10'h205: register_value = {16'd0, lock_losses};
       default: register_value = 32'd0;
     endcase
   end
@@ -204,4 +207,12 @@
       update_count <= update_count + 16'd1;
   end
 
+  // LOCK_LOSSES, saturating
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      lock_losses <= 16'd0;
+    else if (lock_lost && (lock_losses != 16'hffff))
+      lock_losses <= lock_losses + 16'd1;
+  end
+
 endmodule
--- a/rtl/top/cpr_top.sv
+++ b/rtl/top/cpr_top.sv
@@ -63,6 +63,7 @@
   logic [20:0]  neighbor_im;
   logic [15:0]  mismatch_count;
   logic         locked;
+  logic         lock_lost;
   logic         anchored;
   logic [7:0]   ptr;
 
@@ -270,6 +271,7 @@
     .window_frame  (window_frame),
     .window_update (window_update),
     .locked        (locked),
+    .lock_lost     (lock_lost),
     .anchored      (anchored),
     .ptr           (ptr),
     .mst_update    (mst_update),
@@ -353,6 +355,7 @@
     .reload_enable  (reload_enable),
     .plan_select    (plan_select),
     .locked         (locked),
+    .lock_lost      (lock_lost),
     .anchored       (anchored),
     .ptr            (ptr),
     .mismatch_count (mismatch_count),
