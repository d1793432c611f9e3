diff --git a/rtl/deskew.sv b/rtl/deskew.sv
--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -19,9 +19,9 @@ module deskew (
   output logic            release_pulse,
   output logic            link_running,
   output logic            strobe_refused,
-  output logic [3:0]      lost,
-  output logic [3:0]      overflow_seen,
-  output logic [3:0]      underflow_seen,
+  output logic [3:0]      lost_recorded,
+  output logic [3:0]      overflow_recorded,
+  output logic [3:0]      underflow_recorded,
   output logic [1:0]      link_state
 );
 
@@ -146,6 +146,10 @@ module deskew (
   assign stop_overflow = (state == RUNNING) && !(|lane_lost) && |overflow;
   assign stop_underflow = (state == RUNNING) && !(|lane_lost) && !(|overflow);
 
+  logic [3:0] lost;
+  logic [3:0] overflow_seen;
+  logic [3:0] underflow_seen;
+
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       release_pulse <= 1'b0;
@@ -162,6 +166,26 @@ module deskew (
     end
   end
 
+  // The cause is recorded one cycle after the stop. Levels that a lane reset clears together can
+  // leave the synchronizers one cycle apart, so a lane seen empty may show its loss only then.
+  logic       stop_seen;
+  logic [3:0] lost_late;
+
+  assign stop_seen = |{lost, overflow_seen, underflow_seen};
+  assign lost_late = stop_seen ? lane_lost : 4'b0000;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      lost_recorded <= '0;
+      overflow_recorded <= '0;
+      underflow_recorded <= '0;
+    end else begin
+      lost_recorded <= lost | lost_late;
+      overflow_recorded <= (|lost_late) ? 4'b0000 : overflow_seen;
+      underflow_recorded <= (|lost_late) ? 4'b0000 : underflow_seen;
+    end
+  end
+
   // deskew register, sample path cycle 1
   logic [3:0][15:0] lane_word;
   logic             lane_valid;
diff --git a/rtl/iqi.sv b/rtl/iqi.sv
--- a/rtl/iqi.sv
+++ b/rtl/iqi.sv
@@ -184,9 +184,9 @@ module iqi #(
     .release_pulse   (release_pulse),
     .link_running    (link_running),
     .strobe_refused  (strobe_refused),
-    .lost            (lane_lost),
-    .overflow_seen   (overflow_seen),
-    .underflow_seen  (underflow_seen),
+    .lost_recorded      (lane_lost),
+    .overflow_recorded  (overflow_seen),
+    .underflow_recorded (underflow_seen),
     .link_state      (link_state)
   );
 
