--- a/rtl/sbec_pkg.sv
+++ b/rtl/sbec_pkg.sv
@@ -3,7 +3,7 @@
 
   // SIZES
   localparam int NUM_ENGINES = 3;       // slice engines, 2 to 4
-  localparam logic [7:0] REVISION = 8'h03;  // ID[7:0], set by tie cells
+  localparam logic [7:0] REVISION = 8'h04;  // ID[7:0], set by tie cells
   localparam int STORE_AW = 8;          // row store word address
   localparam int BEAT_W = 15;           // beat count, 0 to 16384
   localparam int ROW_W = 9;             // rows per slice, 1 to 256
