diff -ru a/tb/ewa_top_tb.sv b/tb/ewa_top_tb.sv
--- a/tb/ewa_top_tb.sv
+++ b/tb/ewa_top_tb.sv
@@ -391,7 +391,7 @@
     reg_write(SOFT_RESET, 16'h0200);
     out_expect_idle = 1;
     restart_stream();
-    reg_expect(ID, 16'hE3A1, 16'hFFFF);
+    reg_expect(ID, 16'hE3A2, 16'hFFFF);
     reg_expect(LOOP_STATUS, 16'hFF01, 16'hFFFF);
     reg_expect(SOFT_RESET, 16'h0200, 16'hFFFF);
     reg_expect(CLOSE_AGE, 16'(CLOSE_AGE_RESET), 16'hFFFF);
@@ -424,7 +424,7 @@
              header_at);
     reg_write(SOFT_RESET, 16'h0000);
     out_expect_idle = 0;
-    reg_expect(ID, 16'hE3A1, 16'hFFFF);
+    reg_expect(ID, 16'hE3A2, 16'hFFFF);
     reg_expect(LOOP_STATUS, 16'hFF01, 16'hFFFF);
     for (int link = 0; link < LINKS; link++) begin
       reg_read(FRAMES + 7'(link), data);
@@ -480,7 +480,7 @@
       fail($sformatf("CLOSE_AGE reads %0d in the first access after the reset, expected %0d (the write during reset must be lost)",
                      data, CLOSE_AGE_RESET));
     reg_write(LINK_ENABLE, 16'h00FF);
-    reg_expect(ID, 16'hE3A1, 16'hFFFF);
+    reg_expect(ID, 16'hE3A2, 16'hFFFF);
 
     // front ends and chip agree on the epoch again
     #500;
@@ -1619,7 +1619,7 @@
     start_chip();
 
     // reset values
-    reg_expect(ID, 16'hE3A1, 16'hFFFF);
+    reg_expect(ID, 16'hE3A2, 16'hFFFF);
     reg_expect(CONTROL, 16'h0001, 16'hFFFF);
     reg_expect(LINK_ENABLE, 16'h00FF, 16'hFFFF);
     reg_expect(SOFT_RESET, 16'h0000, 16'hFFFF);
@@ -1675,7 +1675,7 @@
 
     // read-only and unknown addresses
     reg_write(ID, 16'h1234);
-    reg_expect(ID, 16'hE3A1, 16'hFFFF);
+    reg_expect(ID, 16'hE3A2, 16'hFFFF);
     reg_write(LATE, 16'h1234);
     reg_expect(LATE, 16'h0000, 16'hFFFF);
     reg_write(7'h35, 16'hFFFF);
