--- a/tb/sbec_tb_pkg.sv
+++ b/tb/sbec_tb_pkg.sv
@@ -25,7 +25,7 @@
   localparam int SET_REGS = 9;          // 0x020 to 0x040
 
   // ID[7:0] of the build under test, set by a metal change's test patch
-  localparam logic [7:0] EXPECTED_REVISION = 8'h03;
+  localparam logic [7:0] EXPECTED_REVISION = 8'h04;
 
   typedef logic [31:0] regs_t [SET_REGS];
 
