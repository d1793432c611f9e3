--- a/tb/iqi_model_pkg.sv
+++ b/tb/iqi_model_pkg.sv
@@ -308,7 +308,7 @@
       decode(address, region, stage, index);
 
       case (region)
-        REGION_ID:          value = 32'h4951_0100 | stages;
+        REGION_ID:          value = 32'h4951_0180 | stages;
         REGION_CONTROL:     value = {30'b0, control};
         REGION_MATRIX_I:    value = matrix_i;
         REGION_MATRIX_Q:    value = matrix_q;
--- a/tb/iqi_tb.sv
+++ b/tb/iqi_tb.sv
@@ -15,6 +15,7 @@
   localparam int STROBE_NOMINAL = 11;
   localparam int MARKER_TO_OUTPUT = 20;
   localparam int CLEARING_CYCLES  = 256;
+  localparam bit [31:0] IDENTITY  = 32'h4951_0180 | STAGES;
 
   // clocks and resets
   longint     period     = 13020;
@@ -939,6 +940,29 @@
     wait_reg_cycles(40);
   endtask
 
+  // ID read presented as a reset ends, against the release's own value
+  task automatic identity_after(string kind);
+    transfer probe;
+    probe = new(0, ADDRESS_ID, 0, 300);
+    fork
+      if (kind == "core")
+        core_reset_pulse(16);
+      else
+        reg_reset_pulse(8);
+      begin
+        if (kind == "core")
+          @(posedge core_rst_n);
+        else
+          @(posedge reg_rst_n);
+        u_host.start(probe);
+      end
+    join
+    wait_done(probe);
+    if (probe.rdata != IDENTITY)
+      fail($sformatf("ID after a %s reset reads 0x%08h, expected 0x%08h", kind, probe.rdata, IDENTITY));
+    wait_reg_cycles(40);
+  endtask
+
   // The port accepts nothing before the 17th register edge after a reset. The request then
   // needs two core edges to cross and the offset stage is four edges ahead of the output, so
   // pairs that leave before the 7th core edge after that keep the old offset.
@@ -1092,6 +1116,7 @@
     if (!burst_active || bursts != count)
       fail("a register reset disturbed the sample stream");
     check_status_events("after a register reset", 0);
+    identity_after("reg");
 
     // write held through a register reset
     write_through_reg_reset();
@@ -1104,6 +1129,7 @@
     check_reg(history_address(STAGES - 1, 255), "history after a core reset");
     check_known("after a core reset");
     check_status_events("after a core reset", 0);
+    identity_after("core");
     u_engine.end_data(0);
     configure_datapath();
 
