--- a/rtl/smf_barriers.sv
+++ b/rtl/smf_barriers.sv
@@ -18,7 +18,8 @@
   // Errors
   output logic              arm_armed,
   output logic              arm_count_bad,
-  output logic              over_landing
+  output logic              over_landing,
+  output logic              over_arrival
 );
 
   // Counts are kept in 16-byte units. Every accepted count is a multiple of
@@ -101,5 +102,6 @@
   assign arm_armed = |rejected;
   assign arm_count_bad = arm_valid && !arm_count_valid;
   assign over_landing = |over;
+  assign over_arrival = |(landing_hit & ~armed) && landing_chunks != 4'd0;
 
 endmodule
--- a/rtl/smf_registers.sv
+++ b/rtl/smf_registers.sv
@@ -6,7 +6,7 @@
   input  logic              request,
   input  logic [4:0]        request_index,
   input  logic              request_write,
-  input  logic [5:0]        request_data,
+  input  logic [6:0]        request_data,
   output logic              acknowledge,
   output logic [21:0]       response,
   output logic [2:0]        reset_count,
@@ -27,7 +27,8 @@
   input  logic              bad_transpose,
   input  logic              arm_armed,
   input  logic              arm_count,
-  input  logic              over_landing
+  input  logic              over_landing,
+  input  logic              over_arrival
 );
 
   logic        request_sync;
@@ -39,9 +40,9 @@
   logic        pending;
   logic        request_seen_low;
   logic        take;
-  logic [5:0]  error_flags;
-  logic [5:0]  error_set;
-  logic [5:0]  error_clear;
+  logic [6:0]  error_flags;
+  logic [6:0]  error_set;
+  logic [6:0]  error_clear;
   logic [21:0] read_value;
   logic [3:0]  barrier;
 
@@ -130,7 +131,7 @@
     end else begin
       case (request_index[1:0])
         2'd1: read_value = {11'd0, fills_in_flight, 3'd0, walker_busy, descriptors_held};
-        2'd2: read_value = {16'd0, error_flags};
+        2'd2: read_value = {15'd0, error_flags};
         2'd3: read_value = {6'd0, credits_b, credits_a};
         default: read_value = 22'd0;
       endcase
@@ -144,12 +145,12 @@
   end
 
   // Update the sticky error flags, set winning over clear
-  assign error_set = {over_landing, arm_count, arm_armed, bad_transpose, bad_count, bad_kind};
-  assign error_clear = (take && request_write && request_index == 5'd2) ? request_data : 6'd0;
+  assign error_set = {over_arrival, over_landing, arm_count, arm_armed, bad_transpose, bad_count, bad_kind};
+  assign error_clear = (take && request_write && request_index == 5'd2) ? request_data : 7'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      error_flags <= 6'd0;
+      error_flags <= 7'd0;
     end else begin
       error_flags <= (error_flags & ~error_clear) | error_set;
     end
--- a/rtl/smf_apb_slave.sv
+++ b/rtl/smf_apb_slave.sv
@@ -18,7 +18,7 @@
   output logic        request,
   output logic [4:0]  request_index,
   output logic        request_write,
-  output logic [5:0]  request_data,
+  output logic [6:0]  request_data,
   input  logic        acknowledge,
   input  logic [21:0] response,
   input  logic [2:0]  reset_count,
@@ -137,7 +137,7 @@
     if (start) begin
       request_index <= index;
       request_write <= apb_write;
-      request_data <= apb_wdata[5:0];
+      request_data <= apb_wdata[6:0];
     end
   end
 
--- a/rtl/smf_top.sv
+++ b/rtl/smf_top.sv
@@ -61,7 +61,7 @@
   logic                request;
   logic [4:0]          request_index;
   logic                request_write;
-  logic [5:0]          request_data;
+  logic [6:0]          request_data;
   logic                acknowledge;
   logic [21:0]         response;
   logic [2:0]          reset_count;
@@ -91,6 +91,7 @@
   logic                arm_armed;
   logic                arm_count_bad;
   logic                over_landing;
+  logic                over_arrival;
 
   // Fills
   logic                fill_cmd_valid;
@@ -225,7 +226,8 @@
     .bad_transpose(bad_transpose),
     .arm_armed(arm_armed),
     .arm_count(arm_count_bad),
-    .over_landing(over_landing)
+    .over_landing(over_landing),
+    .over_arrival(over_arrival)
   );
 
   // Descriptor port and tile queue
@@ -273,7 +275,8 @@
     .phase(bar_phase),
     .arm_armed(arm_armed),
     .arm_count_bad(arm_count_bad),
-    .over_landing(over_landing)
+    .over_landing(over_landing),
+    .over_arrival(over_arrival)
   );
 
   // Row walker
