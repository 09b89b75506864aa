diff -ru b/rtl/regfile.sv c/rtl/regfile.sv
--- b/rtl/regfile.sv
+++ c/rtl/regfile.sv
@@ -41,7 +41,7 @@
 
   logic [3:0] revision;
 
-  metal_revision u_revision (.revision(revision));
+  metal_revision #(.REVISION(4'd2)) u_revision (.revision(revision));
 
   logic                  counter_freeze;
   logic                  counter_clear;
diff -ru b/rtl/time_counter.sv c/rtl/time_counter.sv
--- b/rtl/time_counter.sv
+++ c/rtl/time_counter.sv
@@ -6,6 +6,8 @@
 );
 
   logic        sync_seen;
+  logic        sync_level;
+  logic        sync_rise;
   logic [13:0] count;
 
   // capture register beside the pad
@@ -17,8 +19,15 @@
     end
   end
 
-  // the cycle after time_sync is taken reads zero
-  assign time_now = sync_seen ? 14'd0 : count;
+  // the counter restarts once, in the cycle after time_sync rises; a level held
+  // high lets it run on
+  always_ff @(posedge sys_clk) begin
+    sync_level <= sync_seen;
+  end
+
+  assign sync_rise = sync_seen && !sync_level;
+
+  assign time_now = sync_rise ? 14'd0 : count;
 
   always_ff @(posedge sys_clk) begin
     if (!rst_n) begin
