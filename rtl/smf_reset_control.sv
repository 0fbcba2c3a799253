// Reset synchronizers and registered resets
module smf_reset_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  output logic       core_reset_n,
  output logic       core_port_enable,
  output logic [7:0] slice_reset_n,
  output logic       apb_reset_n,
  output logic       apb_port_enable
);

  logic core_sync_n;
  logic apb_sync_n;

  // Synchronize both resets
  smf_sync u_core_sync (
    .clk(core_clk),
    .clear_n(core_rst_n),
    .d(1'b1),
    .q(core_sync_n)
  );

  smf_sync u_apb_sync (
    .clk(apb_clk),
    .clear_n(apb_rst_n),
    .d(1'b1),
    .q(apb_sync_n)
  );

  // Register the core reset for the top and, separately, for each slice
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_sync_n;
    slice_reset_n <= {8{core_sync_n}};
  end

  // Register the APB reset
  always_ff @(posedge apb_clk) begin
    apb_reset_n <= apb_sync_n;
  end

  // Hold the ports closed from the moment a reset is asserted until the
  // registered reset is released, so they also close between clock edges
  assign core_port_enable = core_sync_n & core_reset_n;
  assign apb_port_enable = apb_sync_n & apb_reset_n;

endmodule
