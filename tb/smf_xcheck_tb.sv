// Four-state reset check of the top

`timescale 1ns/1ps

module smf_xcheck_tb;

  // Clocks and reset lengths
  // Both resets are held for 120 ns, 12 APB cycles and about 127 core cycles.
  // The register crossing's count of core resets has no reset. The core
  // clears it while both resets are held, and the APB side takes it as seen
  // about three APB cycles later.
  real core_period_ns = 0.943;
  real apb_period_ns = 10.0;
  real reset_ns = 120.0;
  int core_cycles = 200;
  int apb_cycles = 20;

  `include "smf_tb_clocks.svh"

  logic [11:0] apb_addr = 12'd0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire desc_ready;
  wire [15:0] bar_phase;
  wire fill_ready;
  wire opa_valid;
  wire opa_last;
  wire [1023:0] opa_data;
  wire opb_valid;
  wire opb_last;
  wire [1023:0] opb_data;
  wire opa_ready;
  wire opb_ready;
  wire [9:0] scan_out;

  // Idle inputs but one APB read: no transfer, no credit, functional mode
  smf_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (1'b0),
    .apb_wdata    (32'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .desc_valid   (1'b0),
    .desc_data    (64'd0),
    .desc_ready   (desc_ready),
    .bar_phase    (bar_phase),
    .fill_valid   (1'b0),
    .fill_row     (10'd0),
    .fill_mask    (8'd0),
    .fill_barrier (4'd0),
    .fill_data    (1024'd0),
    .fill_ready   (fill_ready),
    .opa_valid    (opa_valid),
    .opa_last     (opa_last),
    .opa_data     (opa_data),
    .opa_credit   (1'b0),
    .opb_valid    (opb_valid),
    .opb_last     (opb_last),
    .opb_data     (opb_data),
    .opb_credit   (1'b0),
    .opa_ready    (opa_ready),
    .opb_ready    (opb_ready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (10'd0),
    .scan_out     (scan_out)
  );

  // Clocks
  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    run_core_clock(core_period_ns);
  end

  initial
    run_apb_clock(apb_period_ns);

  // Reset release
  // core_rst_n rises between two core edges, apb_rst_n half an APB cycle later.
  initial begin
    #(reset_ns + 0.3 * core_period_ns);
    core_rst_n = 1'b1;
    $display("core_rst_n released at %0.3f ns", $realtime);
    #(apb_period_ns / 2.0);
    apb_rst_n = 1'b1;
    $display("apb_rst_n released at %0.3f ns", $realtime);
  end

  // Control outputs
  function automatic string unknown_core();
    string found = "";
    if ($isunknown(fill_ready)) found = {found, " fill_ready"};
    if ($isunknown(desc_ready)) found = {found, " desc_ready"};
    if ($isunknown(opa_valid)) found = {found, " opa_valid"};
    if ($isunknown(opa_last)) found = {found, " opa_last"};
    if ($isunknown(opb_valid)) found = {found, " opb_valid"};
    if ($isunknown(opb_last)) found = {found, " opb_last"};
    if ($isunknown(opa_ready)) found = {found, " opa_ready"};
    if ($isunknown(opb_ready)) found = {found, " opb_ready"};
    if ($isunknown(bar_phase)) found = {found, $sformatf(" bar_phase=%b", bar_phase)};
    return found;
  endfunction

  function automatic string unknown_apb();
    string found = "";
    if ($isunknown(apb_ready)) found = {found, " apb_ready"};
    if ($isunknown(apb_slverr)) found = {found, " apb_slverr"};
    return found;
  endfunction

  // Count edges from each release: R0 is the cycle that starts at the
  // second rising edge after it
  int core_edges = 0;
  int apb_edges = 0;
  int core_failures = 0;
  int apb_failures = 0;
  string last_core = "";
  string last_apb = "";

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b1) begin
      apb_edges <= apb_edges + 1;
    end
  end

  // Sample in the middle of each cycle from R0 on
  always @(negedge core_clk) begin
    if (core_edges >= 3 && core_edges < 3 + core_cycles) begin
      last_core = unknown_core();
      if (core_edges == 3) begin
        $display("core R0 at %0.3f ns: fill_ready %b, desc_ready %b, opa_valid %b, opb_valid %b, opa_ready %b, opb_ready %b, bar_phase %h",
                 $realtime, fill_ready, desc_ready, opa_valid, opb_valid, opa_ready, opb_ready, bar_phase);
      end
      if (last_core != "") begin
        core_failures++;
        if (core_failures <= 5) begin
          $display("XCHECK FAIL core cycle R0+%0d (%0.3f ns): unknown%s", core_edges - 3, $realtime, last_core);
        end
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges >= 3 && apb_edges < 3 + apb_cycles && core_edges >= 3) begin
      last_apb = unknown_apb();
      if (apb_edges == 3) begin
        $display("APB R0 at %0.3f ns: apb_ready %b, apb_slverr %b", $realtime, apb_ready, apb_slverr);
      end
      if (last_apb != "") begin
        apb_failures++;
        if (apb_failures <= 5) begin
          $display("XCHECK FAIL APB cycle R0+%0d (%0.3f ns): unknown%s", apb_edges - 3, $realtime, last_apb);
        end
      end
    end
  end

  // Read STATUS once both sides are out of reset
  // The read crosses into the core domain and back through the register
  // crossing, so an unknown left in its handshake shows as an unknown
  // apb_ready or apb_slverr, or as an access that never ends.
  int read_cycles = -1;

  initial begin
    wait (apb_edges >= 5 && core_edges >= 3);
    @(posedge apb_clk);
    apb_addr <= 12'h004;
    apb_sel <= 1'b1;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    for (int cycle = 1; cycle <= 50; cycle++) begin
      @(posedge apb_clk);
      if (apb_ready === 1'b1) begin
        read_cycles = cycle;
        break;
      end
    end
    $display("APB read of STATUS: %s, apb_slverr %b, apb_rdata %h",
             read_cycles < 0 ? "no apb_ready in 50 cycles" : $sformatf("apb_ready after %0d cycles", read_cycles),
             apb_slverr, apb_rdata);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  end

  // Verdict
  initial begin
    wait (core_edges >= 3 + core_cycles && apb_edges >= 3 + apb_cycles);
    $display("checked %0d core cycles and %0d APB cycles from R0", core_cycles, apb_cycles);
    if (read_cycles < 0) begin
      $display("XCHECK FAIL: the APB read of STATUS did not end");
      apb_failures++;
    end
    if (last_core != "" || last_apb != "") begin
      $display("XCHECK FAIL: still unknown at the end of the run:%s%s", last_core, last_apb);
    end
    if (core_failures + apb_failures > 0) begin
      $display("XCHECK FAIL: %0d core and %0d APB cycles with an unknown control output", core_failures, apb_failures);
      $error("unknown control outputs after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(reset_ns + 10.0 * apb_period_ns * (apb_cycles + 10) + 2.0 * core_period_ns * core_cycles);
    $display("XCHECK FAIL: the clocks stopped before the check ended");
    $finish;
  end

endmodule
