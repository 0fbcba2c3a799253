// Reset synchronizers and registered resets
module smf_reset_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  output logic       core_sync_n,
  output logic       control_reset_n,
  output logic       fill_reset_n,
  output logic       port_reset_n,
  output logic [7:0] channel_reset_n,
  output logic       apb_sync_n,
  output logic       apb_reset_n
);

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

  // Register the core reset once for each place that it resets
  // The copies are equal registers, one beside each group of logic, so that
  // no reset net runs the length of the strip: the control strip, the fill
  // port at mid-strip, the operand ports at the south-west corner, and
  // channel k for u_slice<k> and the source registers there.
  always_ff @(posedge core_clk) begin
    control_reset_n <= core_sync_n;
    fill_reset_n <= core_sync_n;
    port_reset_n <= core_sync_n;
    channel_reset_n <= {8{core_sync_n}};
  end

  // Register the APB reset
  always_ff @(posedge apb_clk) begin
    apb_reset_n <= apb_sync_n;
  end

endmodule
