diff --git a/tb/iqi_tb.sv b/tb/iqi_tb.sv
--- a/tb/iqi_tb.sv
+++ b/tb/iqi_tb.sv
@@ -726,8 +726,7 @@ module iqi_tb;
         wait_burst_end(40);
         wait_cycles(20);
         read_status(status);
-        if (status_lost(status) != (4'b1 << lane) || (status & 32'h0000_0F01) != 0 ||
-            (status_underflow(status) & ~(4'b1 << lane)) != 0)
+        if (status_lost(status) != (4'b1 << lane) || (status & 32'h0000_FF01) != 0)
           fail($sformatf("STATUS 0x%08h after a reset of lane %0d", status, lane));
         lane++;
       end else begin
@@ -1078,7 +1077,8 @@ module iqi_tb;
     join
     wait_burst_end(40);
     read_status(status);
-    if (status_lost(status) != (4'b1 << lane) || status_overflow(status) != 0 || status_refused(status))
+    if (status_lost(status) != (4'b1 << lane) || status_overflow(status) != 0 || status_underflow(status) != 0 ||
+        status_refused(status))
       fail($sformatf("STATUS 0x%08h after a reset of lane %0d alone", status, lane));
     clear_status();
     check_known("after a lane reset");
@@ -1176,7 +1176,7 @@ module iqi_tb;
       join
       wait_burst_end(40);
       read_status(status);
-      if (status_lost(status) != (4'b1 << lane) || status_overflow(status) != 0)
+      if (status_lost(status) != (4'b1 << lane) || status_overflow(status) != 0 || status_underflow(status) != 0)
         fail($sformatf("STATUS 0x%08h after a reset of lane %0d at word %0d", status, lane, 24 + position));
       clear_status();
     end
