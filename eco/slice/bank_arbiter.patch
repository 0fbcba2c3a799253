--- a/rtl/smf_bank_arbiter.sv
+++ b/rtl/smf_bank_arbiter.sv
@@ -37,6 +37,11 @@
   logic       a_request;
   logic       b_request;
   logic       collision;
+  logic [1:0] fill_denials;
+  logic       fill_due;
+  logic       fill_forced;
+  logic       a_blocked;
+  logic       b_blocked;
 
   // Hold a step while a transposed block drains into staging.
   // A drain writes staging in the 8 cycles after the block's last row, so
@@ -46,8 +51,16 @@
   // steps out of the window and this hold never acts.
   assign a_hold = (a_guard != 4'd0) && (!a_transpose || TRANSPOSE_SETS == 1);
   assign b_hold = (b_guard != 4'd0) && (!b_transpose || TRANSPOSE_SETS == 1);
-  assign a_request = a_valid && !a_hold;
-  assign b_request = b_valid && !b_hold;
+
+  // Give the fill its bank after four denials in a row.
+  // A read of that bank is then held for the cycle like a drain hold, so it
+  // neither takes the bank nor flips the A/B toggle. The fourth denial sets
+  // fill_due, so that the grant reads one flop and no count compare.
+  assign fill_forced = fill_valid && fill_due;
+  assign a_blocked = fill_forced && a_bank == fill_bank;
+  assign b_blocked = fill_forced && b_bank == fill_bank;
+  assign a_request = a_valid && !a_hold && !a_blocked;
+  assign b_request = b_valid && !b_hold && !b_blocked;
 
   // Alternate A and B on one bank
   assign collision = a_request && b_request && (a_bank == b_bank);
@@ -74,10 +87,12 @@
     assign bank_address[k] = a_owns ? a_address : (b_owns ? b_address : fill_address);
   end
 
-  // Keep the toggle, the drain guards and the reports
+  // Keep the toggle, the denial count, the drain guards and the reports
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       b_first <= 1'b0;
+      fill_denials <= 2'd0;
+      fill_due <= 1'b0;
       a_guard <= 4'd0;
       b_guard <= 4'd0;
       a_pop <= 1'b0;
@@ -87,6 +102,16 @@
       if (collision) begin
         b_first <= !b_first;
       end
+      if (fill_valid && !fill_grant) begin
+        if (fill_denials == 2'd3) begin
+          fill_due <= 1'b1;
+        end else begin
+          fill_denials <= fill_denials + 2'd1;
+        end
+      end else begin
+        fill_denials <= 2'd0;
+        fill_due <= 1'b0;
+      end
       if (a_grant && a_transpose && a_last) begin
         a_guard <= 4'd8;
       end else if (a_guard != 4'd0) begin
