deliberate test bug: the status change without its fix, so that the new registers record
the stop cycle's cause one cycle later, exactly as release 1.1 records it

--- a/eco/lane_reset_status/rtl.patch
+++ b/eco/lane_reset_status/rtl.patch
@@ -44,7 +44,7 @@
 +      underflow_recorded <= '0;
 +    end else begin
-+      lost_recorded <= lost | lost_late;
-+      overflow_recorded <= (|lost_late) ? 4'b0000 : overflow_seen;
-+      underflow_recorded <= (|lost_late) ? 4'b0000 : underflow_seen;
++      lost_recorded <= lost;
++      overflow_recorded <= overflow_seen;
++      underflow_recorded <= underflow_seen;
 +    end
 +  end
