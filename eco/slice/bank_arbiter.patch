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
@@ -49,15 +54,27 @@
   assign a_request = a_valid && !a_hold;
   assign b_request = b_valid && !b_hold;
 
+  // Give the fill its bank after four denials in a row
+  // A read of that bank is then held for the cycle, so it neither takes the
+  // bank nor flips the A/B toggle. The fourth denial sets fill_due, so that
+  // the grant reads one flop and no count compare. The hold is applied at the
+  // grants and not at the requests: the requests feed the collision check
+  // and every bank address, and the bank compare put in front of them missed
+  // setup at the bank addresses by 112 ps.
+  assign fill_forced = fill_valid && fill_due;
+  assign a_blocked = fill_forced && a_bank == fill_bank;
+  assign b_blocked = fill_forced && b_bank == fill_bank;
+
   // Alternate A and B on one bank
   assign collision = a_request && b_request && (a_bank == b_bank);
-  assign a_grant = a_request && !(collision && b_first);
-  assign b_grant = b_request && !(collision && !b_first);
+  assign a_grant = a_request && !(collision && b_first) && !a_blocked;
+  assign b_grant = b_request && !(collision && !b_first) && !b_blocked;
 
-  // Give the fill a bank that no read asks for
-  assign fill_grant = fill_valid
-                      && !(a_request && a_bank == fill_bank)
-                      && !(b_request && b_bank == fill_bank);
+  // Give the fill a bank that no read asks for, or its own when it is due
+  assign fill_grant = fill_forced
+                      || (fill_valid
+                          && !(a_request && a_bank == fill_bank)
+                          && !(b_request && b_bank == fill_bank));
 
   // Drive the bank inputs
   for (genvar k = 0; k < 4; k++) begin : g_bank
@@ -74,19 +91,31 @@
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
       b_pop <= 1'b0;
       fill_pop <= 1'b0;
     end else begin
-      if (collision) begin
+      if (collision && !a_blocked) begin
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
