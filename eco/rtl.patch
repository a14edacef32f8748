diff --git a/rtl/rbf_pkg.sv b/rtl/rbf_pkg.sv
index f114714..6792849 100644
--- a/rtl/rbf_pkg.sv
+++ b/rtl/rbf_pkg.sv
@@ -17,7 +17,7 @@ package rbf_pkg;
   localparam int SETS = 512 / SLOTS;
 
   // major, minor and metal revision
-  localparam logic [23:0] REVISION = 24'h01_03_00;
+  localparam logic [23:0] REVISION = 24'h01_03_01;
 
   // frame state at the port registers
   typedef struct packed {
diff --git a/rtl/rbf_top.sv b/rtl/rbf_top.sv
index e1fdf42..622b494 100644
--- a/rtl/rbf_top.sv
+++ b/rtl/rbf_top.sv
@@ -183,6 +183,7 @@ module rbf_top
     .take             (take),
     .repeat_take      (repeat_take),
     .line_number      (line_number),
+    .realign          (realign),
     .locked           (locked),
     .misplaced        (misplaced),
     .running          (running),
diff --git a/rtl/reg_core.sv b/rtl/reg_core.sv
index 8a1d854..549ceb3 100644
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -22,6 +22,7 @@ module reg_core
   input  logic                repeat_take,
   input  logic [15:0]         line_number,
 
+  input  logic                realign,
   input  logic                locked,
   input  logic                misplaced,
   input  logic                running,
@@ -62,6 +63,7 @@ module reg_core
   logic             frame_error;
   logic             table_error;
   logic             repeated;
+  logic             realigned;
 
   logic        geometry_word;
   logic        zone_word;
@@ -154,7 +156,7 @@ module reg_core
     case (address)
       16'h0000: register_value = ID_VALUE;
       16'h0001: register_value[0] = enable;
-      16'h0002: register_value[6:0] = {repeated, running, locked, table_error, frame_error, commit_error, pending};
+      16'h0002: register_value[7:0] = {realigned, repeated, running, locked, table_error, frame_error, commit_error, pending};
       16'h0004: register_value[3:0] = next_set;
       16'h0005: register_value[8:0] = next_first;
       16'h0006: register_value[9:0] = next_count;
@@ -239,6 +241,7 @@ module reg_core
       commit_error <= 1'b0;
       frame_error <= 1'b0;
       repeated <= 1'b0;
+      realigned <= 1'b0;
     end else begin
       if (commit_write && !settings_valid) commit_error <= 1'b1;
       else if (status_write && data[1]) commit_error <= 1'b0;
@@ -248,6 +251,10 @@ module reg_core
 
       if (repeat_take) repeated <= 1'b1;
       else if (status_write && data[6]) repeated <= 1'b0;
+
+      // a marker taken while locked is a realignment, the first lock is not
+      if (realign && locked) realigned <= 1'b1;
+      else if (status_write && data[7]) realigned <= 1'b0;
     end
 
   // only at three lanes a group can a table access be refused
