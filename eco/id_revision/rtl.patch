--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -49,7 +49,9 @@
   localparam logic [11:0] ADDRESS_NOISE_SHIFT = 12'h009;
   localparam logic [11:0] ADDRESS_NOISE_SEED = 12'h00A;
   localparam logic [11:0] ADDRESS_STAGE = 12'h010;
-  localparam logic [31:0] IDENTITY = 32'h49510100 | 32'(NOISE_STAGES);
+  // each metal-only change gives the revision field a value that no earlier release read
+  localparam logic [3:0] REVISION = 4'h8;
+  localparam logic [31:0] IDENTITY = {24'h495101, REVISION, 4'(NOISE_STAGES)};
 
   // register side
   logic        request;
