diff -ru a/rtl/ewa_part.sv b/rtl/ewa_part.sv
--- a/rtl/ewa_part.sv
+++ b/rtl/ewa_part.sv
@@ -51,6 +51,7 @@
   logic [31:0] rx_data1;
 
   logic                   strobe;
+  logic                   strobe_level;
   logic                   strobe_delay1;
   logic                   strobe_delay2;
   logic                   map_valid;
@@ -136,15 +137,17 @@
   logic [31:0] bin_write_data;
   logic [31:0] bin_read_data;
 
-  // input registers
+  // input registers; a strobe held high is taken in its first cycle only
   always_ff @(posedge sys_clk) begin
     if (!rst_n) begin
       rx_valid <= '0;
       strobe <= 1'b0;
+      strobe_level <= 1'b0;
       grant <= 1'b0;
     end else begin
       rx_valid <= {rx1_valid, rx0_valid};
-      strobe <= map_strobe;
+      strobe <= map_strobe && !strobe_level;
+      strobe_level <= map_strobe;
       grant <= mrg_grant;
     end
   end
