--- a/rtl/rbf_pkg.sv
+++ b/rtl/rbf_pkg.sv
@@ -17,7 +17,7 @@
   localparam int SETS = 512 / SLOTS;
 
   // major, minor and metal revision
-  localparam logic [23:0] REVISION = 24'h01_03_01;
+  localparam logic [23:0] REVISION = 24'h01_03_02;
 
   // frame state at the port registers
   typedef struct packed {
