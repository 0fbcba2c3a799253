--- a/tb/smf_tb_pkg.sv
+++ b/tb/smf_tb_pkg.sv
@@ -14,6 +14,7 @@
   localparam int ARM_ARMED = 3;
   localparam int ARM_COUNT = 4;
   localparam int OVER_LANDING = 5;
+  localparam int OVER_ARRIVAL = 6;
 
   localparam logic [31:0] ID_VALUE = 32'h534D_4601;
   localparam logic [11:0] REG_ID = 12'h000;
@@ -159,7 +160,7 @@
     int count [BARRIERS];
     bit armed [BARRIERS];
     bit phase [BARRIERS];
-    logic [5:0] error;
+    logic [6:0] error;
 
     // Replay of the reference model's vectors
     tile_t queue [$];
@@ -195,7 +196,7 @@
       error[bit_index] = 1'b1;
     endfunction
 
-    function void write_error(logic [5:0] value);
+    function void write_error(logic [6:0] value);
       error = error & ~value;
     endfunction
 
@@ -215,8 +216,12 @@
 
     // Return 1 when the landing flips the phase
     function bit land(int barrier, int landed);
-      if (landed == 0 || !armed[barrier])
+      if (landed == 0)
         return 0;
+      if (!armed[barrier]) begin
+        flag(OVER_ARRIVAL);
+        return 0;
+      end
       if (landed > count[barrier])
         flag(OVER_LANDING);
       if (landed >= count[barrier]) begin
--- a/tb/smf_tb.sv
+++ b/tb/smf_tb.sv
@@ -1194,15 +1194,15 @@
         4'd2:
           if (!replay.descriptor(argument))
             fail($sformatf("model vectors: op %0d finds the tile queue full", number));
-        4'd3: replay.write_error(argument[5:0]);
+        4'd3: replay.write_error(argument[6:0]);
         4'd4: begin
           replay.reset();
           replay.walk();
         end
         4'd5:
-          if (replay.error !== argument[5:0])
+          if (replay.error !== argument[6:0])
             fail($sformatf("model vectors: op %0d ERROR %h, reference %h", number, replay.error,
-                           argument[5:0]));
+                           argument[6:0]));
         4'd6:
           if (replay.barrier_register(int'(argument[35:32])) !== argument[31:0])
             fail($sformatf("model vectors: op %0d BARRIER[%0d] %h, reference %h", number,
--- a/tb/smf_tb_tests.svh
+++ b/tb/smf_tb_tests.svh
@@ -32,6 +32,7 @@
         latency = 1;
         latency_jitter = 2;
       end
+      "eco_flag": apb_period_ns = 12.0 * period_ns;
       default: ;
     endcase
   endfunction
@@ -63,6 +64,8 @@
       "credit_release": case_credit_release();
       "apb_reset_write": case_apb_reset_write();
       "descriptors": test_descriptors();
+      "eco_arbiter": test_eco_arbiter();
+      "eco_flag": test_eco_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -988,7 +991,9 @@
     clear_errors(6'h01);
     check_registers(16'h0000);
 
-    // STATUS with two waiting tiles, a busy walker and fills held by reads
+    // STATUS with two waiting tiles, a busy walker and fills slowed by reads.
+    // Each fill takes its bank after four denials, so the queue stays full
+    // only while more fills wait behind it.
     $display("[%0d] STATUS under load", cycle);
     preload(0, 0, 128, parity);
     arm(3, 128);
@@ -996,14 +1001,20 @@
     void'(push_tile(make_tile(0, 8, 8, 0, 0, 0, 0, 3, model.phase[3])));
     void'(push_tile(make_tile(8, 16, 8, 0, 0, 0, 0, 3, model.phase[3])));
     wait_rows(0, 1);
-    arm(4, 10 * 128);
-    for (int row = 0; row < 10; row++)
+    arm(4, 40 * 128);
+    for (int row = 0; row < 40; row++)
       void'(push_fill(200 + row, 8'hFF, 4));
     wait_cycles(12);
 
-    // The read must sample STATUS while the one-bank tile still issues
-    if (4.0 * apb_period_ns / period_ns < 90.0)
-      expect_register(REG_STATUS, 32'h0000_0612, "STATUS under load");
+    // The read must sample STATUS while the one-bank tile still issues. A
+    // granted fill frees its place one cycle before the next one is taken,
+    // so the count of fills in flight reads 5 or 6.
+    if (4.0 * apb_period_ns / period_ns < 90.0) begin
+      apb_read(REG_STATUS, data, slverr);
+      if (slverr !== 1'b0 || (data !== 32'h0000_0612 && data !== 32'h0000_0512))
+        fail($sformatf("STATUS under load: read %h slverr %b, expected 00000612 or 00000512",
+                       data, slverr));
+    end
     else
       $display("[%0d] STATUS under load not checked: an APB access is too long at this period",
                cycle);
@@ -1478,3 +1489,5 @@
     wait_quiet();
     check_registers();
   endtask
+
+  `include "smf_tb_eco.svh"
--- /dev/null
+++ b/tb/smf_tb_eco.svh
@@ -0,0 +1,317 @@
+// Conversano-SMF testbench runs of the ECO revision
+
+  // Flip delay of a fill on an idle bank, from its acceptance to bar_phase
+  task automatic measure_idle_delay(int barrier, int row, output int delay);
+    int tag;
+    int seen;
+    arm(barrier, 16);
+    wait_quiet();
+    tag = push_fill(row, 8'h01, barrier, 0, cycle + 4);
+    wait_flip(barrier, seen);
+    delay = seen - fill_done[tag];
+    $display("[%0d] fill on an idle bank shows on bar_phase %0d cycles after it is accepted",
+             cycle, delay);
+    wait_quiet();
+  endtask
+
+  // Flip delay of one fill on an armed barrier
+  task automatic fill_delay(int barrier, int row, output int delay, output int seen);
+    int tag;
+    arm(barrier, 128);
+    tag = push_fill(row, 8'hFF, barrier);
+    wait_flip(barrier, seen);
+    delay = seen - fill_done[tag];
+  endtask
+
+  // Count the cycles in a window in which an operand delivered no row
+  function automatic int row_gaps(int operand, int first, int last);
+    int gaps;
+    int previous;
+    gaps = 0;
+    previous = -1;
+    foreach (row_cycles[operand][index]) begin
+      if (row_cycles[operand][index] < first || row_cycles[operand][index] > last)
+        continue;
+      if (previous >= 0)
+        gaps += row_cycles[operand][index] - previous - 1;
+      previous = row_cycles[operand][index];
+    end
+    return gaps;
+  endfunction
+
+  // Whether A and B took turns at the pins in a window
+  function automatic bit rows_alternate(int first, int last);
+    int a_index;
+    int b_index;
+    int a_cycle;
+    int b_cycle;
+    int previous;
+    int operand;
+    a_index = 0;
+    b_index = 0;
+    previous = -1;
+    forever begin
+      while (a_index < row_cycles[0].size() && row_cycles[0][a_index] < first)
+        a_index++;
+      while (b_index < row_cycles[1].size() && row_cycles[1][b_index] < first)
+        b_index++;
+      a_cycle = a_index < row_cycles[0].size() ? row_cycles[0][a_index] : last + 1;
+      b_cycle = b_index < row_cycles[1].size() ? row_cycles[1][b_index] : last + 1;
+      if (a_cycle > last && b_cycle > last)
+        return 1;
+      if (a_cycle == b_cycle)
+        return 0;
+      operand = a_cycle < b_cycle ? 0 : 1;
+      if (operand == previous)
+        return 0;
+      previous = operand;
+      if (operand == 0)
+        a_index++;
+      else
+        b_index++;
+    end
+  endfunction
+
+  // ==========================================================================
+  // eco_arbiter: a fill takes its busy bank after four denials (ECO 1)
+
+  task automatic test_eco_arbiter();
+    bit parity;
+    bit parity_b;
+    int idle_delay;
+    int delay;
+    int seen;
+    int start;
+    int first_tag;
+    int second_tag;
+    int first_seen;
+    int second_seen;
+    int denials;
+    int tile_tag;
+    bit interrupted [4];
+
+    $display("[%0d] preloading banks 0 and 1", cycle);
+    preload(0, 0, 256, parity);
+    preload(1, 256, 256, parity_b);
+    wait_quiet();
+    measure_idle_delay(15, 900, idle_delay);
+
+    // A streams bank 0 and B bank 1; a bank 0 fill waits four cycles and A one
+    $display("[%0d] fill on the bank that A streams", cycle);
+    log_rows = 1;
+    void'(push_tile(make_tile(0, 256, 64, 3, 0, 1, 0, 0, parity)));
+    void'(push_tile(make_tile(64, 320, 64, 2, 0, 0, 0, 0, parity)));
+    wait_streaming(0);
+    start = cycle;
+    fill_delay(2, 200, delay, seen);
+    wait_cycles(24);
+    $display("[%0d] fill shows %0d cycles after acceptance, A missed %0d cycles, B %0d", cycle,
+             delay, row_gaps(0, start, cycle), row_gaps(1, start, cycle));
+    if (delay != idle_delay + 4)
+      fail($sformatf("fill on A's bank showed %0d cycles after acceptance, expected %0d (four denials)",
+                     delay, idle_delay + 4));
+    if (row_gaps(0, start, cycle) != 1 || row_gaps(1, start, cycle) != 0)
+      fail($sformatf("A missed %0d cycles and B %0d while the fill took A's bank, expected 1 and 0",
+                     row_gaps(0, start, cycle), row_gaps(1, start, cycle)));
+    wait_quiet();
+
+    // A and B collide on bank 0; the fill leaves their turns in order
+    $display("[%0d] fill on the bank where A and B collide", cycle);
+    void'(push_tile(make_tile(0, 128, 64, 0, 0, 3, 0, 0, parity)));
+    void'(push_tile(make_tile(64, 160, 64, 1, 0, 2, 0, 0, parity)));
+    wait_rows(0, rows_delivered[0] + 4);
+    wait_cycles(8);
+    start = cycle;
+    fill_delay(3, 240, delay, seen);
+    wait_cycles(24);
+    $display("[%0d] fill shows %0d cycles after acceptance, A missed %0d cycles, B %0d", cycle,
+             delay, row_gaps(0, start, cycle), row_gaps(1, start, cycle));
+    if (delay != idle_delay + 4)
+      fail($sformatf("fill on the colliding bank showed %0d cycles after acceptance, expected %0d",
+                     delay, idle_delay + 4));
+    if (!rows_alternate(start, cycle))
+      fail("A and B did not take turns at the pins around the fill");
+    wait_quiet();
+
+    // A leaves bank 0 for bank 1 while the first fill waits on bank 0. The
+    // second fill, for bank 1, counts its own denials from zero.
+    $display("[%0d] denials cut short by a grant", cycle);
+    for (int offset = 0; offset < 20; offset++) begin
+      arm(4, 128);
+      arm(5, 128);
+      wait_quiet();
+      start = cycle + 4;
+      tile_tag = push_tile(make_tile(248, 768, 16, 0, 0, 0, 0, 0, parity), start);
+      first_tag = push_fill(202, 8'hFF, 4, 0, start + offset);
+      second_tag = push_fill(300, 8'hFF, 5, 0, start + offset + 1);
+      fork
+        wait_flip(4, first_seen);
+        wait_flip(5, second_seen);
+      join
+      wait_quiet();
+      denials = first_seen - fill_done[first_tag] - idle_delay;
+      if (desc_done[tile_tag] != start || fill_done[second_tag] != fill_done[first_tag] + 1)
+        fail($sformatf("offset %0d set-up: tile at %0d, fills at %0d and %0d", offset,
+                       desc_done[tile_tag], fill_done[first_tag], fill_done[second_tag]));
+      if (denials < 0 || denials > 4)
+        fail($sformatf("offset %0d: first fill granted after %0d denials", offset, denials));
+      if (denials >= 1 && denials <= 3) begin
+        interrupted[denials] = 1;
+        if (second_seen - first_seen != 5)
+          fail($sformatf("offset %0d: first fill granted after %0d denials, second fill %0d cycles after it, expected 5",
+                         offset, denials, second_seen - first_seen));
+      end
+    end
+    $display("[%0d] first fill granted by A leaving its bank after 1, 2 and 3 denials: %0d %0d %0d",
+             cycle, interrupted[1], interrupted[2], interrupted[3]);
+    if (!interrupted[1] || !interrupted[2] || !interrupted[3])
+      fail("the offsets did not cut the denials short after 1, 2 and 3 cycles");
+    log_rows = 0;
+    check_registers();
+  endtask
+
+  // ==========================================================================
+  // eco_flag: sticky over-arrival flag, ERROR bit 6 (ECO 2)
+
+  task automatic set_over_arrival(int row);
+    void'(push_fill(row, 8'h01, 12, 1));
+    wait_quiet();
+  endtask
+
+  task automatic clear_over_arrival();
+    write_expect_ok(REG_ERROR, 32'h40);
+    model.write_error(7'h40);
+  endtask
+
+  task automatic test_eco_flag();
+    bit parity;
+    int idle_delay;
+    int start;
+    int landing;
+    int tag;
+    int early;
+    int late;
+    logic [31:0] data;
+    logic slverr;
+    bit ended;
+    bit met;
+    bit left;
+    int last_early;
+    int first_late;
+
+    measure_idle_delay(15, 900, idle_delay);
+
+    // A landing of no bytes and a landing on an armed barrier leave it clear
+    $display("[%0d] landings that are not over-arrivals", cycle);
+    void'(push_fill(901, 8'h00, 12, 1));
+    arm(3, 32);
+    void'(push_fill(902, 8'h03, 3));
+    wait_quiet();
+    check_registers(16'h1008);
+
+    // Bytes on the completed stage of barrier 3
+    $display("[%0d] landing on the completed stage of barrier 3", cycle);
+    void'(push_fill(903, 8'h01, 3, 1));
+    wait_quiet();
+    check_registers(16'h1008);
+    if (model.error !== 7'h40)
+      fail($sformatf("bench model: ERROR %h after an over-arrival, expected 40", model.error));
+
+    // Held through traffic and through clears of the other flags
+    $display("[%0d] flag held", cycle);
+    preload(0, 0, 64, parity);
+    void'(push_tile(make_tile(0, 32, 32, 3, 0, 1, 0, 0, parity)));
+    void'(push_desc(64'h0000_0000_0000_0000));
+    wait_quiet();
+    clear_errors(6'h3F);
+    wait_cycles(300);
+    check_registers(16'h0001);
+
+    // Cleared by a write of bit 6
+    $display("[%0d] flag cleared over APB", cycle);
+    clear_over_arrival();
+    check_registers(16'h0000);
+
+    // A clear against a new over-arrival. The APB clock runs at 12 core
+    // cycles here, so every access reaches the core at the same cycle from its
+    // start. The write returns the flags that the clear met.
+    $display("[%0d] clear against a landing, APB at %0.3f ns", cycle, apb_period_ns);
+    last_early = -100;
+    first_late = 100;
+    early = 0;
+    late = 0;
+    for (int offset = -12; offset <= 12; offset++) begin
+      wait_quiet();
+      @(posedge apb_clk);
+      start = cycle;
+      landing = start + 42 + offset;
+      tag = push_fill(904, 8'h01, 12, 1, landing - idle_delay + 1);
+      apb_access(1, REG_ERROR, 32'h40, data, slverr, ended, 1);
+      wait_quiet();
+      met = data[6];
+      apb_read(REG_ERROR, data, slverr);
+      left = data[6];
+      if (fill_done[tag] != landing - idle_delay + 1)
+        fail($sformatf("offset %0d set-up: fill accepted at %0d, planned %0d", offset,
+                       fill_done[tag], landing - idle_delay + 1));
+      if (met && !left) begin
+        early++;
+        last_early = offset;
+      end
+      else if (!met && left) begin
+        late++;
+        if (first_late > offset)
+          first_late = offset;
+      end
+      else
+        fail($sformatf("offset %0d: the clear met bit 6 at %0b and left it at %0b", offset,
+                       met, left));
+      model.error[6] = left;
+      if (left)
+        clear_over_arrival();
+    end
+    $display("[%0d] landing before the clear in %0d offsets, with or after it in %0d", cycle,
+             early, late);
+    if (early == 0 || late == 0 || first_late != last_early + 1)
+      fail($sformatf("the offsets did not step across the clear: last early %0d, first late %0d",
+                     last_early, first_late));
+    check_registers(16'h0000);
+
+    // Core reset alone with the flag set, then a landing accepted in R0
+    $display("[%0d] core reset with the flag set", cycle);
+    set_over_arrival(905);
+    #(period_ns * 0.4);
+    core_reset_assert();
+    wait_cycles(3);
+    core_rst_n = 1'b1;
+    wait_r0();
+    expect_register(REG_ERROR, 32'h0, "ERROR after a core reset");
+    set_over_arrival(906);
+    #(period_ns * 0.6);
+    core_reset_assert();
+    tag = push_fill(907, 8'h01, 12, 1);
+    #(period_ns * 2.3);
+    core_rst_n = 1'b1;
+    wait_r0();
+    wait_quiet();
+    if (fill_done[tag] != r0_cycle)
+      fail($sformatf("fill offered through the reset accepted at %0d, R0 was %0d",
+                     fill_done[tag], r0_cycle));
+    expect_register(REG_ERROR, 32'h40, "ERROR after a landing accepted in R0");
+
+    // APB reset alone with the flag set, an access in its first cycle after
+    $display("[%0d] APB reset with the flag set", cycle);
+    @(posedge apb_clk);
+    #(apb_period_ns * 0.3);
+    apb_rst_n = 1'b0;
+    #(apb_period_ns * 3.0);
+    apb_rst_n = 1'b1;
+    @(posedge apb_clk);
+    apb_access(0, REG_ERROR, '0, data, slverr, ended, 1);
+    if (!ended || slverr !== 1'b0 || data !== 32'h40)
+      fail($sformatf("first access after APB reset: ERROR %h slverr %b, expected 40", data,
+                     slverr));
+    clear_over_arrival();
+    wait_quiet();
+    check_registers();
+  endtask
