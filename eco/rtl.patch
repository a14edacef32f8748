--- a/rtl/rbf_top.sv
+++ b/rtl/rbf_top.sv
@@ -61,6 +61,8 @@
   logic [LANES-1:0]   commit_lanes;
   logic               pending;
   logic               take;
+  logic               repeat_take;
+  logic [15:0]        line_number;
   logic               running;
   logic               generator_idle;
 
@@ -176,6 +178,8 @@
     .commit_lanes     (commit_lanes),
     .pending          (pending),
     .take             (take),
+    .repeat_take      (repeat_take),
+    .line_number      (line_number),
     .locked           (locked),
     .misplaced        (misplaced),
     .running          (running),
@@ -203,6 +207,8 @@
     .commit_count     (commit_count),
     .commit_lanes     (commit_lanes),
     .take             (take),
+    .repeat_take      (repeat_take),
+    .line_number      (line_number),
     .running          (running),
     .idle             (generator_idle),
     .table_request    (table_request),
--- a/rtl/refocus_gen.sv
+++ b/rtl/refocus_gen.sv
@@ -15,6 +15,8 @@
   input  logic [9:0]           commit_count,
   input  logic [LANES-1:0]     commit_lanes,
   output logic                 take,
+  output logic                 repeat_take,
+  output logic [15:0]          line_number,
   output logic                 running,
   output logic                 idle,
 
@@ -112,6 +114,7 @@
   assign next_take_zone = state == WAIT || next_zones_left == 10'd0;
   assign take_due = !stopping && next_take_zone;
   assign take = boundary && take_due && enable && pending;
+  assign repeat_take = boundary && take_due && enable && !pending;
   assign zone_tick = boundary;
 
   always_comb
@@ -175,6 +178,13 @@
       end
     end
 
+  // lines started since the generator left idle
+  // A stop clears the count at its zone tick, so that it reads zero from the first idle cycle on.
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n) line_number <= '0;
+    else if (boundary && stopping) line_number <= '0;
+    else if (boundary && running && take_zone) line_number <= line_number + 16'd1;
+
   // geometry read sequence, in order of global lane and then of phase
   // It is armed in zone cycle 3, so that the update of lane L and phase p reaches the partition's
   // port register in zone cycle 12L + p + 11.
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -19,6 +19,8 @@
   output logic [LANES-1:0]    commit_lanes,
   output logic                pending,
   input  logic                take,
+  input  logic                repeat_take,
+  input  logic [15:0]         line_number,
 
   input  logic                locked,
   input  logic                misplaced,
@@ -59,6 +61,7 @@
   logic             commit_error;
   logic             frame_error;
   logic             table_error;
+  logic             repeated;
 
   logic        geometry_word;
   logic        zone_word;
@@ -72,6 +75,11 @@
   logic [10:0] last_zone_end;
   logic [31:0] register_value;
 
+  // skews of lanes 8 and up sit above LINE
+  function automatic logic [15:0] skew_address(int lane);
+    return lane < 8 ? 16'(8 + lane) : 16'(16 + lane);
+  endfunction
+
   sync_bit u_request_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -136,14 +144,15 @@
     case (address)
       16'h0000: register_value = ID_VALUE;
       16'h0001: register_value[0] = enable;
-      16'h0002: register_value[5:0] = {running, locked, table_error, frame_error, commit_error, pending};
+      16'h0002: register_value[6:0] = {repeated, running, locked, table_error, frame_error, commit_error, pending};
       16'h0004: register_value[3:0] = next_set;
       16'h0005: register_value[8:0] = next_first;
       16'h0006: register_value[9:0] = next_count;
       16'h0007: register_value[LANES-1:0] = next_lanes;
+      16'h0010: register_value[15:0] = line_number;
       default:
         for (int lane = 0; lane < LANES; lane++)
-          if (address == 16'h0008 + 16'(lane)) register_value[8:0] = skew_lane[lane];
+          if (address == skew_address(lane)) register_value[8:0] = skew_lane[lane];
     endcase
     if (geometry_word || zone_word) register_value = high_half ? hold_high : '0;
   end
@@ -185,7 +194,7 @@
         16'h0007: next_lanes <= data[LANES-1:0];
         default:
           for (int lane = 0; lane < LANES; lane++)
-            if (address == 16'h0008 + 16'(lane)) skew_lane[lane] <= data[8:0];
+            if (address == skew_address(lane)) skew_lane[lane] <= data[8:0];
       endcase
     end
 
@@ -218,12 +227,16 @@
     if (!rst_n) begin
       commit_error <= 1'b0;
       frame_error <= 1'b0;
+      repeated <= 1'b0;
     end else begin
       if (commit_write && !settings_valid) commit_error <= 1'b1;
       else if (status_write && data[1]) commit_error <= 1'b0;
 
       if (misplaced) frame_error <= 1'b1;
       else if (status_write && data[2]) frame_error <= 1'b0;
+
+      if (repeat_take) repeated <= 1'b1;
+      else if (status_write && data[6]) repeated <= 1'b0;
     end
 
   // only at three lanes a group can a table access be refused
